# Synthesis for the ECP5, of the whole design or, from flow/ooc.sh, of one unit
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set top [setting TOP synproxy_top]
set cells [setting CELLS "-v $::env(ECP5_CELLS)"]
set parameters [setting PARAMETERS "-G IPV6_ENABLE=$::env(IPV6_ENABLE)"]

yosys read_slang -D SYNTHESIS {*}$cells {*}$::env(RTL) --top $top {*}$parameters
yosys hierarchy -check -top $top
yosys proc

# Every unit has its own reset bridge so that reset release stays local, and a bridge may repeat its
# last stage for each group of registers. The bridges and copies are alike and share their input,
# so opt_merge would fold them into one register that drives the whole device. Registers named
# *_select_copies are copies of one register for separate groups of loads, kept apart in the same way.
# The copies are first split into single-bit flip-flops, because wreduce folds the equal bits of a
# multi-bit register into one even when the register is marked keep.
yosys simplemap */w:*reset*.copies */w:*_select_copies %u %ci1
yosys setattr -set keep 1 */w:*reset*.chain */w:*reset*.copies */w:*_select_copies %u %u %ci1

# A unit timed alone reads plain-logic stand-ins for its I/O cells, and its tristate pins become
# plain outputs.
if {[setting TRISTATE 0]} { yosys tribuf -formal }

# A clock enable or sync reset that drives one flip-flop alone takes a control set of its own and
# leaves the other flip-flop of its slice unused. Such enables and resets are moved into the LUT in
# front of the flip-flop, which cost 56 LUT4 on the whole design.
yosys synth_ecp5 -nowidelut -top $top -run begin:map_ffs
yosys opt_clean
yosys dfflegalize -minsrst 2 -mince 2 -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
  -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r -cell {$_DLATCH_?_} x
yosys synth_ecp5 -nowidelut -top $top -run map_ffs:
yosys tee -q -o $::env(OUT)/utilization.txt stat
yosys write_json [setting NETLIST $::env(OUT)/synproxy.json]
