`verilator_config
// The primitive models are testbench code and are not held to the RTL lint rules.
lint_off -file "*/ecp5_models.sv"
// A single unit uses a few of the shared package's definitions.
lint_off -rule UNUSEDPARAM -file "*/synproxy_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/synproxy_pkg.sv"
