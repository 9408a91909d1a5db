#!/usr/bin/env bash
# Plants bugs in copies of the datapath RTL and checks that the unit testbench catches each one.
set -u
out=$(realpath -m "${1:?usage: planted_bug.sh <build folder>}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

plant() {
  local name=$1 file=$2 before=$3 after=$4
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp -r "$root/rtl/common" "$root/rtl/core" "$copy/rtl/"
  if [ "$(grep -cF -- "$before" "$copy/rtl/$file")" != 1 ]; then
    echo "planted bug $name: pattern not found once in $file"
    return 1
  fi
  python3 - "$copy/rtl/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
PY
  if ! make -C "$here" build BUILD="$copy/build" RTL_DIR="$copy/rtl" > "$copy/build.log" 2>&1; then
    echo "planted bug $name: does not build (see $copy/build.log)"
    return 1
  fi
  if "$copy/build/client/Vclient" > "$copy/test.log" 2>&1; then
    echo "planted bug $name: not caught"
    return 1
  fi
  echo "planted bug $name: caught, $(tail -1 "$copy/test.log")"
  # A fault caught by an assertion stops the bench without a FAIL line.
  grep -m 2 -A1 -e '^FAIL' -e '%Error' "$copy/test.log" || true
}

status=0
# The acknowledgment is shifted the wrong way.
plant rewrite-sign core/splice_rewrite.sv \
  "field_after <= subtract ? field_old - offset : field_old + offset;" \
  "field_after <= subtract ? field_old - offset : field_old - offset;" || status=1
# The pseudo-header protocol is left out of the TCP checksum check.
plant checksum-protocol core/port_parser.sv \
  "checksum_sum <= 17'd6;" "checksum_sum <= 17'd0;" || status=1
# A reopen is taken on the client close bit alone.
plant reopen-close core/port_parser.sv \
  "if (reopen_candidate && splice_response.close == 2'b11) answer.reopen" \
  "if (reopen_candidate && splice_response.close[0]) answer.reopen" || status=1
# The read pointer is wound back one word too far after an eof.
plant rewind core/parser_egress.sv \
  "read_pointer <= rewrite_address_next;" "read_pointer <= rewrite_address_next - 11'd1;" || status=1
# A FIN or RST hit sends its close update after a bad end or checksum too.
plant close-bad-end core/port_parser.sv \
  "(close_decided || close_armed) && end_known && segment_good;" \
  "(close_decided || close_armed) && end_known;" || status=1
# A server SYN-ACK that hits is spliced toward the client again.
plant synack-hit-spliced core/port_parser.sv \
  "assign synack = SERVER && back_synack;" \
  "assign synack = 1'b0;" || status=1
# TCP in IPv4 fragments is parsed as a segment instead of being unchecked.
plant fragment-checked core/port_parser.sv \
  "if (rx_word.data[7:0] != 8'd6 || front_fragment || front_stacked) begin" \
  "if (rx_word.data[7:0] != 8'd6 || front_stacked) begin" || status=1
# The policy bit is ignored, so unchecked TCP is always dropped.
plant policy-ignored core/port_parser.sv \
  "decide_forward = (case_unchecked && back_pass_unchecked)" "decide_forward = (case_unchecked && 1'b0)" || status=1
# An ICMP error's quoted tuple is read in the port's own direction.
plant icmp-direction core/port_parser.sv \
  "assign source_is_server = SERVER != parse_quote;" "assign source_is_server = SERVER;" || status=1
# The ICMP checksum is patched even when the quoted TCP checksum is quoted.
plant icmp-checksum core/port_parser.sv \
  "= !back_is_icmp || back_checksum_quoted ? checksum_word_at : tcp_start;" "= !back_is_icmp ? checksum_word_at : tcp_start;" || status=1
# Local frames wait behind nine forwarded frames.
plant local-share core/egress_arbiter.sv \
  "localparam logic [3:0] FORWARD_SHARE = 4'd8;" "localparam logic [3:0] FORWARD_SHARE = 4'd9;" || status=1
# The dual-stack walk follows a header that starts at byte 128.
plant walk-limit core/port_parser.sv \
  "9'(extension_units) + extension_header_units >= 9'd16" "9'(extension_units) + extension_header_units >= 9'd17" \
  || status=1
# A routing header's segments left are read from its routing type.
plant routing-segments core/port_parser.sv \
  "extension_type == 8'd43 && rx_word.data[7:0] != 8'd0;" "extension_type == 8'd43 && rx_word.data[15:8] != 8'd0;" \
  || status=1
# The extension headers' length is taken off the IPv6 pseudo-header in 4-byte units.
plant extension-length core/port_parser.sv \
  "SUM_EXTENSION: checksum_word = ~{4'd0, 9'({1'b0, taken_word[7:0]} + 9'd1), 3'd0};" \
  "SUM_EXTENSION: checksum_word = ~{5'd0, 9'({1'b0, taken_word[7:0]} + 9'd1), 2'd0};" \
  || status=1
# An IPv6 tuple whose client address comes second on the wire is hashed in wire order.
plant address-order core/port_parser.sv \
  "hash_address_index <= {word_in(header_word, 0, 11) == source_is_server," \
  "hash_address_index <= {!word_in(header_word, 0, 11)," || status=1
# ICMPv6 parameter problem (type 4) is taken as an error that quotes a segment.
plant icmpv6-type core/port_parser.sv \
  "rx_word.data[15:8] == 8'd0 || rx_word.data[15:8] > 8'd3" "rx_word.data[15:8] == 8'd0 || rx_word.data[15:8] > 8'd4" \
  || status=1
# An ICMPv6 error's quoted IPv6 header is not checked for TCP.
plant icmpv6-quoted-next core/port_parser.sv \
  "|| (parse_quote && header_word == 5'd3 && rx_word.data[15:8] != 8'd6)) begin" ") begin" || status=1
# A frame is decided while the rewrite still reads the descriptor of the one before.
plant descriptor-early core/port_parser.sv \
  "assign decide_ready = back_valid && !descriptor_valid &&" \
  "assign decide_ready = back_valid && (!descriptor_valid || descriptor_ready) &&" || status=1
# The low word of the rewritten field carries the high word.
plant substitute-swapped core/splice_rewrite.sv \
  "if (substitute == SUBSTITUTE_HIGH) substitute <= SUBSTITUTE_LOW;" \
  "if (substitute == SUBSTITUTE_HIGH) substitute <= SUBSTITUTE_HIGH;" || status=1
# The summary's words are copied before the segment's window is written.
plant copy-before-window core/port_parser.sv "back_quote_done && !prefilled" "!prefilled" || status=1
# A summary whose words are copied after its send is never raised.
plant late-summary-lost core/port_parser.sv \
  "if (fill_sent || send_summary) segment_valid <= 1'b1;" "if (send_summary) segment_valid <= 1'b1;" || status=1
exit $status
