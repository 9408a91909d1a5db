`verilator_config
// The primitive models are simulation code, linted only for their ports.
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
// The package holds the shared constants, not all of which a given variant uses.
lint_off -rule UNUSEDPARAM -file "*rtl/common/synproxy_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/synproxy_pkg.sv"
// The hold manager names a lost chain by an 11-bit context index, of which the 512 contexts of the
// dual-stack link controller use bits [8:0].
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/link_controller.sv" -match "*'lost_index'*"
