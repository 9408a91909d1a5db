# Shell unit tests: make test runs every test and its planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/shell/unit
VERILATOR_TB := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j 3 \
                -Wno-lint -Wno-style -Wno-INITIALDLY

# A planted fault replaces one source by its mutant
OVERRIDE_FILE ?=
OVERRIDE_WITH ?=
sources = $(if $(OVERRIDE_FILE),$(patsubst $(OVERRIDE_FILE),$(OVERRIDE_WITH),$(1)),$(1))

FIFO_SOURCES := $(ROOT)/rtl/common/async_fifo.sv
CLOCK_SOURCES := $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_tree.sv $(ROOT)/rtl/shell/clock_reset.sv
PORT_SOURCES := $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/common/async_fifo.sv \
                $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_sync.sv \
                $(ROOT)/rtl/shell/mac_crc32.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/reset_tree.sv \
                $(ROOT)/rtl/shell/mac_clock_check.sv $(ROOT)/rtl/shell/mac_rx.sv \
                $(ROOT)/rtl/shell/mac_tx.sv $(ROOT)/rtl/shell/rgmii_port.sv $(ROOT)/tb/models/DELAYG.sv
LINT := verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: test planted lint fifo clock port xcheck faults

test: lint fifo clock port xcheck

planted: faults

# Lint of the shell units, with the primitive models standing in for the device
lint:
	$(LINT) --top-module async_fifo $(ROOT)/rtl/common/async_fifo.sv
	$(LINT) --top-module pulse_sync $(ROOT)/rtl/common/pulse_sync.sv
	$(LINT) --top-module sync_bit $(ROOT)/rtl/common/sync_bit.sv
	$(LINT) --top-module clock_reset lint.vlt $(CLOCK_SOURCES) $(CURDIR)/ecp5_models.sv
	$(LINT) --top-module rgmii_port lint.vlt $(PORT_SOURCES) $(CURDIR)/ecp5_models.sv

# async_fifo across unrelated clocks with single-side resets
fifo:
	mkdir -p $(BUILD)/fifo
	$(VERILATOR_TB) --top-module async_fifo_tb -Mdir $(BUILD)/fifo/obj -o tb \
	  $(call sources,$(FIFO_SOURCES)) async_fifo_tb.sv > $(BUILD)/fifo/build.log 2>&1
	$(BUILD)/fifo/obj/tb > $(BUILD)/fifo/run.log 2>&1 || (grep -m5 "ERROR\|FAIL" $(BUILD)/fifo/run.log; exit 1)
	grep "^async_fifo_tb\.\|^PASS" $(BUILD)/fifo/run.log

# PLL outputs and domain resets
clock:
	mkdir -p $(BUILD)/clock
	$(VERILATOR_TB) --top-module clock_reset_tb -Mdir $(BUILD)/clock/obj -o tb \
	  $(call sources,$(CLOCK_SOURCES)) ecp5_models.sv clock_reset_tb.sv > $(BUILD)/clock/build.log 2>&1
	$(BUILD)/clock/obj/tb > $(BUILD)/clock/run.log 2>&1 || (grep -m5 "ERROR\|FAIL" $(BUILD)/clock/run.log; exit 1)
	grep "^PASS" $(BUILD)/clock/run.log

# RGMII MAC: frames through the pins, lane words, events and resets
port:
	mkdir -p $(BUILD)/port
	$(VERILATOR_TB) --top-module rgmii_port_tb -Mdir $(BUILD)/port/obj -o tb \
	  $(call sources,$(PORT_SOURCES)) ecp5_models.sv rgmii_port_tb.sv > $(BUILD)/port/build.log 2>&1
	$(BUILD)/port/obj/tb > $(BUILD)/port/run.log 2>&1 || (grep -m5 "ERROR\|FAIL" $(BUILD)/port/run.log; exit 1)
	grep "^PASS\|^rgmii_port_tb:" $(BUILD)/port/run.log

# Four-state run (Icarus): no unknown control output after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/tb.vvp -s rgmii_port_xcheck_tb \
	  $(call sources,$(PORT_SOURCES)) ecp5_models.sv rgmii_port_xcheck_tb.sv > $(BUILD)/xcheck/build.log 2>&1
	vvp -n $(BUILD)/xcheck/tb.vvp > $(BUILD)/xcheck/run.log 2>&1 || (grep -m5 "ERROR\|FAIL" $(BUILD)/xcheck/run.log; exit 1)
	grep "^PASS" $(BUILD)/xcheck/run.log

# Every planted fault must make its test fail
faults:
	./planted_faults.sh planted_faults.tsv $(BUILD)/faults
