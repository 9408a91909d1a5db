`verilator_config
// Top-level signals the testbench watches: the tick count for the flow model, the domain resets
// and the core-side handshakes
public_flat_rd -module "synproxy_top" -var "time_ticks"
public_flat_rd -module "synproxy_top" -var "slot_counter"
public_flat_rd -module "synproxy_top" -var "core_clk"
public_flat_rd -module "synproxy_top" -var "core_reset"
public_flat_rd -module "synproxy_top" -var "tx_reset"
public_flat_rd -module "synproxy_top" -var "sram_reset"
public_flat_rd -module "synproxy_top" -var "splice_sram_in_reset"
public_flat_rd -module "synproxy_top" -var "hold_sram_in_reset"
public_flat_rd -module "synproxy_top" -var "rx_valid"
public_flat_rd -module "synproxy_top" -var "rx_ready"
public_flat_rd -module "synproxy_top" -var "tx_valid"
public_flat_rd -module "synproxy_top" -var "tx_ready"
public_flat_rd -module "synproxy_top" -var "forward_valid"
public_flat_rd -module "synproxy_top" -var "forward_ready"
public_flat_rd -module "synproxy_top" -var "local_valid"
public_flat_rd -module "synproxy_top" -var "local_ready"
public_flat_rd -module "synproxy_top" -var "segment_valid"
public_flat_rd -module "synproxy_top" -var "segment_ready"
public_flat_rd -module "synproxy_top" -var "lookup_request_valid"
public_flat_rd -module "synproxy_top" -var "lookup_request_ready"
public_flat_rd -module "synproxy_top" -var "splice_request_valid"
public_flat_rd -module "synproxy_top" -var "splice_request_ready"
public_flat_rd -module "synproxy_top" -var "hold_request_valid"
public_flat_rd -module "synproxy_top" -var "hold_request_ready"
public_flat_rd -module "synproxy_top" -var "rx_clock_ok"
