# Shell unit tests: make test runs every test and its planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/shell/unit
RTL_COMMON := $(ROOT)/rtl/common
VERILATOR_TB := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j 3 \
                -Wno-lint -Wno-style -Wno-INITIALDLY

.PHONY: test fifo fifo-faults

test: fifo fifo-faults

# async_fifo across unrelated clocks with single-side resets
fifo:
	mkdir -p $(BUILD)/fifo
	$(VERILATOR_TB) --top-module async_fifo_tb -Mdir $(BUILD)/fifo/obj -o async_fifo_tb \
	  $(RTL_COMMON)/async_fifo.sv async_fifo_tb.sv > $(BUILD)/fifo/build.log 2>&1
	$(BUILD)/fifo/obj/async_fifo_tb > $(BUILD)/fifo/run.log 2>&1 || (tail -20 $(BUILD)/fifo/run.log; exit 1)
	grep -q "^PASS async_fifo" $(BUILD)/fifo/run.log
	grep "async_fifo_tb\.\|PASS" $(BUILD)/fifo/run.log

# Each planted fault in a copy of async_fifo must make the test fail
fifo-faults:
	./planted_faults.sh $(RTL_COMMON)/async_fifo.sv async_fifo_tb.sv $(BUILD)/fifo-faults
