# erhu-synproxy build and test
BUILD ?= build
export BUILD
IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
ECP5_CELLS ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v
export ECP5_CELLS
VARIANT ?= ipv4
SEED ?= 1

ifeq ($(VARIANT),ipv4)
IPV6_ENABLE := 0
else
IPV6_ENABLE := 1
endif

RTL := rtl/common/synproxy_pkg.sv $(filter-out rtl/common/synproxy_pkg.sv,$(wildcard rtl/common/*.sv)) \
       $(wildcard rtl/shell/*.sv) $(wildcard rtl/core/*.sv) rtl/top/synproxy_top.sv
LPF := constraints/synproxy_pins.lpf
SYNTH_DIR := $(BUILD)/synth-$(VARIANT)
NETLIST := $(SYNTH_DIR)/synproxy.json
PNR_TAG ?=
PNR_DIR := $(BUILD)/pnr-$(VARIANT)$(PNR_TAG)-seed$(SEED)
PRE_PLACE ?= flow/regions.py flow/anchors.py

.PHONY: ci lint test model-test unit-test unit-planted testbench testbench-dual testbench-dual-full pins-test mutation synth pack synth-dual pack-dual pnr pnr-seeds ooc area model clean

# Everything CI runs: both variants are linted, synthesized and packed.
ci: lint model-test pins-test unit-test testbench testbench-dual synth pack synth-dual pack-dual mutation

# Lint of both variants
LINT_VERILATOR := verilator --lint-only --timing --timescale 1ps/1fs -Wall -Wno-MULTITOP -Irtl/common flow/lint.vlt \
                  --top-module synproxy_top
lint:
	mkdir -p $(BUILD)/lint
	$(LINT_VERILATOR) -GIPV6_ENABLE=0 $(RTL) $(wildcard tb/models/*.sv)
	$(LINT_VERILATOR) -GIPV6_ENABLE=1 $(RTL) $(wildcard tb/models/*.sv)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(RTL) --top synproxy_top -G IPV6_ENABLE=0; hierarchy -check -top synproxy_top; write_json $(BUILD)/lint/ports.json"
	yosys -q -l $(BUILD)/lint/slang-dual.log -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(RTL) --top synproxy_top -G IPV6_ENABLE=1; hierarchy -check -top synproxy_top"

# Flow model unit tests
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# Unit testbenches, and their planted-fault checks outside CI
unit-test:
	flow/run_unit_tests.sh

unit-planted:
	TARGET=planted flow/run_unit_tests.sh

# Top-level testbench against the flow model
TESTBENCH_JOBS ?= 4
testbench:
	$(MAKE) -C tb/top run BUILD=$(abspath $(BUILD))/testbench JOBS=$(TESTBENCH_JOBS)

# The dual-stack variant's top-level testbench: in CI the cases whose sizes or IPv6 handling differ
# from the IPv4 variant's, and every case outside CI
TESTBENCH_DUAL_CASES := host_registers handshake_all_links splice_data_64_1518 cookie_replay_slots \
  ipv6_bridged_as_built unchecked_tcp_forms context_takeover_pairs client_rst_meets_insert \
  fin_close_retransmitted line_rate_all_ports reset_sram_domain sram_reset_keeps_idle_flows hold_replay_all_links \
  ipv6_handshake_all_links ipv6_splice_data_78_1518 ipv6_client_rst ipv6_server_rst icmpv6_errors_spliced \
  ipv6_extension_headers ipv6_unchecked_forms ipv4_ipv6_mixed_all_links ipv6_hold_replay stacked_ipv6_version_unchecked \
  ipv6_hold_payload_after_140_refused latency_64_behind_ipv6_replay
testbench-dual:
	$(MAKE) -C tb/top run VARIANT=dual BUILD=$(abspath $(BUILD))/testbench-dual JOBS=$(TESTBENCH_JOBS) \
	  CASES="$(TESTBENCH_DUAL_CASES)"

testbench-dual-full:
	$(MAKE) -C tb/top run VARIANT=dual BUILD=$(abspath $(BUILD))/testbench-dual JOBS=$(TESTBENCH_JOBS)

# Pin plan check, with its planted faults
pins-test: lint
	flow/test_check_pins.sh $(IODB) $(BUILD)/lint/ports.json $(BUILD)/lint

# Planted-bug check of the testbench, lint and flow
mutation:
	python3 flow/mutation.py run --build $(BUILD)/mutation

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL) flow/synth.tcl
	mkdir -p $(SYNTH_DIR)
	flow/stage.py synth-$(VARIANT) --inputs $(RTL) flow/synth.tcl $(ECP5_CELLS) --outputs $(NETLIST) -- \
	  env RTL="$(RTL)" IPV6_ENABLE=$(IPV6_ENABLE) OUT=$(SYNTH_DIR) flow/retry_on_crash.sh yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

# The dual-stack variant, which CI synthesizes and packs beside the IPv4 one
synth-dual:
	$(MAKE) synth VARIANT=dual

pack-dual: synth-dual
	$(MAKE) pack VARIANT=dual

# Packing only, with the pin plan
pack: $(NETLIST)
	mkdir -p $(BUILD)/pack-$(VARIANT)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(NETLIST) --lpf $(LPF) \
	  --pack-only --log $(BUILD)/pack-$(VARIANT)/pack.log
	python3 flow/check_copies.py $(NETLIST) $(COPY_CHECK_OPTIONS)
	python3 flow/check_pack.py $(BUILD)/pack-$(VARIANT)/pack.log $(PACK_CHECK_OPTIONS)

# Full place and route, outside CI
pnr: $(NETLIST)
	mkdir -p $(PNR_DIR)
	flow/stage.py pnr-$(VARIANT)$(PNR_TAG)-seed$(SEED) --inputs $(NETLIST) $(LPF) $(PRE_PLACE) flow/placement_map.py flow/placement_paths.py flow/placement_congestion.py --outputs $(PNR_DIR)/routed.config -- \
	  env PLACEMENT_PNG=$(PNR_DIR)/placement.png PLACEMENT_PATHS=$(PNR_DIR)/placement_paths.txt \
	    PLACEMENT_CONGESTION=$(PNR_DIR)/placement_congestion.txt PLACEMENT_CONGESTION_PNG=$(PNR_DIR)/placement_congestion.png PLACEMENT_DUMP=$(PNR_DIR)/placement_sites.txt \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	    --json $(NETLIST) --lpf $(LPF) $(addprefix --pre-place ,$(PRE_PLACE)) \
	    --pre-route flow/placement_map.py --pre-route flow/placement_paths.py --pre-route flow/placement_congestion.py \
	    --placer static --router router1 --seed $(SEED) \
	    --report $(PNR_DIR)/report.json --detailed-timing-report \
	    --textcfg $(PNR_DIR)/routed.config --log $(PNR_DIR)/pnr.log
	python3 flow/timing_report.py $(PNR_DIR)/report.json --log $(PNR_DIR)/pnr.log --plan doc/clocks.rst
	ecppack --compress $(PNR_DIR)/routed.config $(PNR_DIR)/synproxy.bit

pnr-seeds: $(NETLIST)
	for seed in 1 2 3 4; do $(MAKE) pnr SEED=$$seed > $(BUILD)/pnr-$(VARIANT)-seed$$seed.out 2>&1 & done; wait

# Per-unit area of both variants against the requirements' estimate, outside CI
# A variant whose synthesis fails is reported as failed by the script, and the target fails.
area:
	$(MAKE) synth VARIANT=ipv4
	rm -f $(BUILD)/synth-dual/synproxy.json
	-$(MAKE) synth VARIANT=dual
	python3 flow/area.py ipv4=$(BUILD)/synth-ipv4/synproxy.json dual=$(BUILD)/synth-dual/synproxy.json \
	  > $(BUILD)/area.txt; status=$$?; cat $(BUILD)/area.txt; exit $$status

# Unit timing out of context
ooc:
	flow/ooc.sh splice_lookup_channels 90 && OOC_VARIANT=dual flow/ooc.sh splice_lookup_channels 90
	flow/ooc.sh link_controller 90 && flow/ooc.sh port_parser 90
	OOC_IO=standins flow/ooc.sh rgmii_port rgmii_rxc=125 tx_clk=125 tx_clk_90=125 core_clk=90
	OOC_IO=standins flow/ooc.sh zbt_controller sram_clk=133.33 sram_capture_clk=133.33 core_clk=90

# RGMII pin timing of a probe with ports 0 and 4 on their pins, outside CI
IO_TIMING_DIR := $(BUILD)/io-timing
IO_TIMING_CELLS ?= $(dir $(IODB))../timing/speed_8/cells.json
IO_PROBE_RTL := rtl/common/synproxy_pkg.sv $(filter-out rtl/common/synproxy_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(wildcard rtl/shell/*.sv) flow/io_probe.sv

.PHONY: io-timing
io-timing:
	mkdir -p $(IO_TIMING_DIR)
	grep -E '"(clk25_|rgmii_|system_reset_n|led_n)' $(LPF) > $(IO_TIMING_DIR)/io_probe.lpf
	yosys -q -l $(IO_TIMING_DIR)/synth.log -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(IO_PROBE_RTL) --top io_probe; \
	  synth_ecp5 -nowidelut -top io_probe; write_json $(IO_TIMING_DIR)/io_probe.json"
	env IO_TIMING_PORTS="0 4" IO_TIMING_OUT=$(IO_TIMING_DIR)/io_timing.json \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(IO_TIMING_DIR)/io_probe.json \
	    --lpf $(IO_TIMING_DIR)/io_probe.lpf --placer static --router router1 --seed $(SEED) --threads 3 \
	    --post-route flow/io_timing.py --log $(IO_TIMING_DIR)/pnr.log
	python3 flow/io_timing.py check $(IO_TIMING_DIR)/io_timing.json --log $(IO_TIMING_DIR)/pnr.log \
	  --cells $(IO_TIMING_CELLS) --ports "0 4" > $(IO_TIMING_DIR)/io_timing.txt
	cat $(IO_TIMING_DIR)/io_timing.txt

# Protocol models, outside CI
model:
	$(MAKE) -C formal/murphi model BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/*
