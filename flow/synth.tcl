# Synthesis of the whole design for the ECP5
yosys read_slang -D SYNTHESIS -v $::env(ECP5_CELLS) {*}$::env(RTL) --top synproxy_top -G IPV6_ENABLE=$::env(IPV6_ENABLE)
yosys hierarchy -check -top synproxy_top
yosys synth_ecp5 -nowidelut -top synproxy_top
yosys tee -q -o $::env(OUT)/utilization.txt stat
yosys write_json $::env(OUT)/synproxy.json
