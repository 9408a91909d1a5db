`verilator_config
// The primitive models are simulation code, linted only for their ports.
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
// The package holds the shared constants, not all of which a given variant uses.
lint_off -rule UNUSEDPARAM -file "*rtl/common/synproxy_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/synproxy_pkg.sv"
