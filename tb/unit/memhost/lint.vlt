`verilator_config
// Unit lint of shell blocks taken alone: the package serves the whole design
lint_off -rule UNUSEDPARAM -file "*/synproxy_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/synproxy_pkg.sv"
// The primitive models stand in for ECP5 cells and carry their own timescale
lint_off -rule TIMESCALEMOD
lint_off -rule UNUSEDPARAM -file "*/tb/models/*"
