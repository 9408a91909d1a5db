# Synthesis of the whole design for the ECP5
yosys read_slang -D SYNTHESIS -v $::env(ECP5_CELLS) {*}$::env(RTL) --top synproxy_top -G IPV6_ENABLE=$::env(IPV6_ENABLE)
yosys hierarchy -check -top synproxy_top
yosys proc

# Every unit has its own reset bridge so that reset release stays local, and a bridge may repeat its
# last stage for each group of registers. The bridges and copies are alike and share their input,
# so opt_merge would fold them into one register that drives the whole device. Registers named
# *_select_copies are copies of one register for separate groups of loads, kept apart in the same way.
yosys setattr -set keep 1 */w:*reset*.chain */w:*reset*.copies */w:*_select_copies %u %u %ci1

yosys synth_ecp5 -nowidelut -top synproxy_top
yosys tee -q -o $::env(OUT)/utilization.txt stat
yosys write_json $::env(OUT)/synproxy.json
