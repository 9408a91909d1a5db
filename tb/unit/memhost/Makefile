# Unit tests of the SRAM controller, host interface and link monitor
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/memhost/unit
COMMON := $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/async_fifo.sv \
          $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_tree.sv
MODELS := $(ROOT)/tb/models
VERILATOR_JOBS ?= 3
VERILATOR_TB := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j $(VERILATOR_JOBS) \
                -Wno-lint -Wno-style -Wno-INITIALDLY

ZBT_CONTROLLER_RTL ?= $(ROOT)/rtl/shell/zbt_controller.sv
SPI_SLAVE_RTL ?= $(ROOT)/rtl/shell/spi_slave.sv
COUNTER_BANK_RTL ?= $(ROOT)/rtl/shell/counter_bank.sv
HOST_INTERFACE_RTL ?= $(ROOT)/rtl/shell/host_interface.sv
HOST := $(COMMON) $(SPI_SLAVE_RTL) $(COUNTER_BANK_RTL) $(HOST_INTERFACE_RTL) transport_delay.sv host_interface_tb.sv

MDIO_MASTER_RTL ?= $(ROOT)/rtl/shell/mdio_master.sv
MDIO_SEQUENCER_RTL ?= $(ROOT)/rtl/shell/mdio_sequencer.sv
LINK_MONITOR_RTL ?= $(ROOT)/rtl/shell/link_monitor.sv
LINK := $(COMMON) $(MDIO_MASTER_RTL) $(MDIO_SEQUENCER_RTL) $(LINK_MONITOR_RTL) phy_model.sv link_monitor_tb.sv

ZBT := $(COMMON) $(ZBT_CONTROLLER_RTL) $(MODELS)/ODDRX1F.sv transport_delay.sv zbt_sram_model.sv zbt_controller_tb.sv

.PHONY: test planted lint zbt zbt72 zbt36 zbt-faults host host-faults link link-faults

test: lint zbt host link

planted: zbt-faults host-faults link-faults

# Each unit alone: Verilator lint, and elaboration by read_slang with the ECP5 cell library
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module zbt_controller lint.vlt $(COMMON) \
	  $(ROOT)/rtl/shell/zbt_controller.sv $(MODELS)/ODDRX1F.sv
	verilator --lint-only -Wall --top-module host_interface lint.vlt $(COMMON) \
	  $(ROOT)/rtl/shell/spi_slave.sv $(ROOT)/rtl/shell/counter_bank.sv $(ROOT)/rtl/shell/host_interface.sv
	yosys -q -l $(BUILD)/lint/host_interface.log -p "read_slang -D SYNTHESIS $(COMMON) \
	  $(ROOT)/rtl/shell/spi_slave.sv $(ROOT)/rtl/shell/counter_bank.sv $(ROOT)/rtl/shell/host_interface.sv \
	  --top host_interface; hierarchy -check -top host_interface"
	verilator --lint-only -Wall --top-module link_monitor lint.vlt $(COMMON) \
	  $(ROOT)/rtl/shell/mdio_master.sv $(ROOT)/rtl/shell/mdio_sequencer.sv $(ROOT)/rtl/shell/link_monitor.sv
	yosys -q -l $(BUILD)/lint/link_monitor.log -p "read_slang -D SYNTHESIS $(COMMON) \
	  $(ROOT)/rtl/shell/mdio_master.sv $(ROOT)/rtl/shell/mdio_sequencer.sv $(ROOT)/rtl/shell/link_monitor.sv \
	  --top link_monitor; hierarchy -check -top link_monitor"
	yosys -q -l $(BUILD)/lint/zbt_controller.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang -D SYNTHESIS $(COMMON) $(ROOT)/rtl/shell/zbt_controller.sv --top zbt_controller; \
	  hierarchy -check -top zbt_controller"

zbt: zbt72 zbt36

# Splice pair and hold device widths
zbt72 zbt36: zbt%:
	mkdir -p $(BUILD)/$@
	$(VERILATOR_TB) --top-module zbt_controller_tb -GDATA_W=$* -Mdir $(BUILD)/$@/obj -o tb $(ZBT) \
	  > $(BUILD)/$@/build.log 2>&1 || (tail -20 $(BUILD)/$@/build.log; exit 1)
	$(BUILD)/$@/obj/tb $(PLUSARGS) > $(BUILD)/$@/run.log 2>&1 || (tail -20 $(BUILD)/$@/run.log; exit 1)
	grep "^zbt_controller_tb\|ERROR\|PASS\|FAIL" $(BUILD)/$@/run.log | head -40
	grep -q "^PASS zbt_controller" $(BUILD)/$@/run.log

# SPI host at 10 MHz against the register file and counters
host:
	mkdir -p $(BUILD)/$@
	$(VERILATOR_TB) --top-module host_interface_tb -Mdir $(BUILD)/$@/obj -o tb $(HOST) \
	  > $(BUILD)/$@/build.log 2>&1 || (tail -20 $(BUILD)/$@/build.log; exit 1)
	$(BUILD)/$@/obj/tb $(PLUSARGS) > $(BUILD)/$@/run.log 2>&1 || (tail -20 $(BUILD)/$@/run.log; exit 1)
	grep "^host_interface_tb\|ERROR\|PASS\|FAIL\|Error" $(BUILD)/$@/run.log | head -40
	grep -q "^PASS host_interface" $(BUILD)/$@/run.log

# PHY models on both MDIO buses: cable pulls, RX clock loss and the bring-up rule
link:
	mkdir -p $(BUILD)/$@
	$(VERILATOR_TB) --top-module link_monitor_tb -Mdir $(BUILD)/$@/obj -o tb $(LINK) \
	  > $(BUILD)/$@/build.log 2>&1 || (tail -20 $(BUILD)/$@/build.log; exit 1)
	$(BUILD)/$@/obj/tb $(PLUSARGS) > $(BUILD)/$@/run.log 2>&1 || (tail -20 $(BUILD)/$@/run.log; exit 1)
	grep "^link_monitor_tb\|ERROR\|PASS\|FAIL\|Error" $(BUILD)/$@/run.log | head -60
	grep -q "^PASS link_monitor" $(BUILD)/$@/run.log

# Each planted fault must make its test fail
zbt-faults:
	./planted_faults.sh zbt_faults.tsv $(BUILD)/zbt-faults

host-faults:
	./planted_faults.sh host_faults.tsv $(BUILD)/host-faults

link-faults:
	./planted_faults.sh link_faults.tsv $(BUILD)/link-faults
