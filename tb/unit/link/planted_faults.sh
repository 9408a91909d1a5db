#!/bin/sh
# Plants each fault in a copy of the link controller RTL and expects the unit tests to fail.
set -eu
build=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

# plant NAME FILE ORIGINAL REPLACEMENT [ORIGINAL REPLACEMENT]..., in the IPv4 variant, or in the
# dual-stack one after plant_dual
variant_options=""
cflags="-O1 -I$here"

plant_dual() {
  variant_options="-GIPV6_ENABLE=1"
  cflags="-O1 -I$here -DDUAL_STACK"
  plant "$@"
  variant_options=""
  cflags="-O1 -I$here"
}

plant() {
  name=$1
  file=$2
  shift 2
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  sources=""
  found=0
  for source in $RTL_FILES; do
    target="$copy/rtl/$(basename "$source")"
    if [ "$(basename "$source")" = "$file" ]; then
      python3 - "$source" "$target" "$@" <<'PLANT' || { echo "FAIL fault $name: line not found in $file"; exit 1; }
import sys
text = open(sys.argv[1]).read()
pairs = sys.argv[3:]
for original, replacement in zip(pairs[0::2], pairs[1::2]):
    if original not in text:
        sys.exit(1)
    text = text.replace(original, replacement, 1)
open(sys.argv[2], "w").write(text)
PLANT
      found=1
    else
      cp "$source" "$target"
    fi
    sources="$sources $target"
  done
  [ "$found" -eq 1 ] || { echo "FAIL fault $name: no file $file"; exit 1; }
  verilator --cc --exe --build --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS "$cflags" $variant_options \
    --top-module link_unit_top -Mdir "$copy/obj" -o link_tb $sources "$here/link_unit_top.sv" "$here/link_tb.cpp" \
    > "$copy/build.log" 2>&1 || { echo "FAIL fault $name: build failed"; exit 1; }
  if "$copy/obj/link_tb" > "$copy/run.log" 2>&1; then
    echo "FAIL fault $name: the unit tests passed"
    exit 1
  fi
  echo "caught fault $name: $(grep -E '^[0-9]+ passed' "$copy/run.log"), first miss: $(grep -m1 'FAIL:' "$copy/run.log" | sed 's/^ *//')"
}

RTL_FILES="$*"

plant cancel_misses_write_stage pending_table.sv \
  " ||
                          (w_write.valid && w_write.index == a_op.index);" \
  ";"
plant cancel_misses_update_stage pending_table.sv \
  "                          (u_op.valid && !u_op.cancel && u_op.index == a_op.index) ||" \
  ""
plant slot_counter_low_bits cookie_engine.sv \
  "    counter = slot_counter - 32'(slot_distance);" \
  "    counter = 32'(slot_bits);"
plant checksum_carry frame_builder.sv \
  "    return partial[15:0] + 16'(partial[16]);" \
  "    return partial[15:0];"
plant retry_delay link_controller.sv \
  "      2'd1: retry_delay = FIRST_RETRY_UNITS * 12'd4;" \
  "      2'd1: retry_delay = FIRST_RETRY_UNITS * 12'd2;"
plant cancelled_op_acts pending_table.sv \
  "    u_retry <= c_corrected || c_discard || c_op.cancel;" \
  "    u_retry <= c_corrected || c_discard;"
plant ecc_double_detect context_ecc.sv \
  "    decode_uncorrectable = syndrome != '0 && !(^syndrome);" \
  "    decode_uncorrectable = 1'b0;"
plant ack_at_commit link_controller.sv \
  "server_rst_hit ||
                          insert_done_own;" \
  "server_rst_hit ||
                          insert_done_own || commit_ok;" \
  "    if (insert_done_own && !operand.refused) begin" \
  "    if (commit_ok) begin"
plant takeover_one_tick link_controller.sv \
  "    recent_tick = update_side.opened == tick_count || update_side.opened == tick_count_previous;" \
  "    recent_tick = update_side.opened == tick_count;"
plant takeover_without_unit_age link_controller.sv \
  "update_side.retries != 2'd0 || !recent_unit ||" \
  "update_side.retries != 2'd0 ||"
plant no_delete_after_freed_insert link_controller.sv \
  "    insert_done_orphaned = is_insert_done && !establishing && !operand.refused;" \
  "    insert_done_orphaned = 1'b0;"
plant cookie_grant_in_result_cycle link_controller.sv \
  "    else if (cookie_grant_client || cookie_grant_server || cookie_grant_action) cookie_outstanding <= 1'b1;" \
  "    else if (1'b0) cookie_outstanding <= 1'b1;"
plant discard_keeps_value link_controller.sv \
  "    if (is_clear || update_discard) begin" \
  "    if (is_clear) begin"
plant sweep_skips_cancelled_visit link_controller.sv \
  "  assign sweep_rewind = update_valid && update_retry && update_op == TABLE_TIMER && update_tag[4] == sweep_epoch;" \
  "  assign sweep_rewind = 1'b0;"
plant sweep_rewind_any_epoch link_controller.sv \
  " && update_tag[4] == sweep_epoch;" \
  ";"
plant cancelled_op_writes pending_table.sv \
  "    w_write <= '{valid: u_op.valid && !u_op.cancel," \
  "    w_write <= '{valid: u_op.valid,"
plant repeat_never_overwrites link_controller.sv \
  "    tracker_skip = repeat_ok && !server_delta_changed;" \
  "    tracker_skip = repeat_ok;"
plant neighbour_share_high_nibble link_controller.sv \
  "    share_high <= nibble_memory[{neighbour_step, 1'b1, neighbour_byte[7:4]}];" \
  "    share_high <= nibble_memory[{neighbour_step, 1'b1, neighbour_byte[3:0]}];"
plant shared_isn_adder link_controller.sv \
  "  assign isn_next = (synack_turn ? client_isn : action.isn) + 32'd1;" \
  "  assign isn_next = action.isn + 32'd1;"
plant synack_turn_kept_after_drop link_controller.sv \
  "            client_events[LC_SYNACK_DROPS] <= 1'b1;
            client_state <= CLIENT_IDLE;
            synack_turn <= 1'b0;" \
  "            client_events[LC_SYNACK_DROPS] <= 1'b1;
            client_state <= CLIENT_IDLE;"
plant action_server_turn_kept link_controller.sv \
  "            action_client_turn <= action.kind == ACTION_RST_BOTH;
            action_server_turn <= 1'b0;" \
  "            action_client_turn <= action.kind == ACTION_RST_BOTH;"
plant siphash_shift_in_first_half siphash_core.sv \
  "    else if (second_half && inject_a) pending_blocks <= pending_blocks >> 64;" \
  "    else if (!second_half && inject_a) pending_blocks <= pending_blocks >> 64;"
plant address_half_selected frame_builder.sv \
  "  assign generated_word = generated_from_address ? generated_address_word : generated_other_word;" \
  "  assign generated_word = generated_from_address ? generated_other_word : generated_address_word;"
plant action_flow_read_without_pop link_controller.sv \
  "    if (action_pop) action_flow <= action_flow_memory[action_read_pointer];" \
  "    action_flow <= action_flow_memory[action_read_pointer];"
plant last_word_without_vlan frame_builder.sv \
  "    case ({ipv6, with_mss, vlan_valid})" \
  "    case ({ipv6, with_mss, 1'b0})"

# IPv6 handshake of the dual-stack variant
plant_dual ipv6_payload_length frame_builder.sv \
  "      FIELD_IPV6_LENGTH:   other_word = with_mss ? 16'd24 : 16'd20;" \
  "      FIELD_IPV6_LENGTH:   other_word = 16'd24;"
plant_dual ipv6_pseudo_header_addresses frame_builder.sv \
  "    in_tcp_sum = field >= FIELD_ADDRESS && field < FIELD_VLAN_TYPE;" \
  "    in_tcp_sum = field >= (IPV6_ENABLE && ipv6 ? FIELD_ADDRESS + 6'd2 : FIELD_ADDRESS) && field < FIELD_VLAN_TYPE;"
plant_dual action_kind_of_last_segment link_controller.sv \
  "                      ipv6: client_open ? operand.ipv6 : update_context.ipv6," \
  "                      ipv6: operand.ipv6,"
plant_dual server_cookie_fields_only link_controller.sv \
  "              server_delta <= server.sequence_number - 32'(result_cookie);" \
  "              server_delta <= server.sequence_number - {result_cookie[31:27], 27'd0};"
plant_dual client_rst_cookie_from_tracker link_controller.sv \
  "      if (IPV6_ENABLE) update_action.other = 32'(update_context.cookie);" \
  "      if (IPV6_ENABLE) update_action.other = tracker_cookie;"
plant_dual ipv6_data_refused link_controller.sv \
  "    candidate_refused = client_candidate && candidate_too_long;" \
  "    candidate_refused = client_candidate && (operand.ipv6 || candidate_too_long);"
plant_dual weight_three_correction_ignores_bit_zero context_ecc.sv \
  "        decode_data[i] = decode_word[i] ^ (&(syndrome | ~COLUMNS[CHECK_W * i +: CHECK_W]));" \
  "        decode_data[i] = decode_word[i] ^ (&(syndrome | ~COLUMNS[CHECK_W * i +: CHECK_W] | CHECK_W'(1)));"
