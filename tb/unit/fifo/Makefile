# Synchronous FIFO unit test: make test runs it, make planted its planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/fifo
FIFO_RTL ?= $(ROOT)/rtl/common/sync_fifo.sv
OUT := $(abspath $(BUILD))

.PHONY: test build lint planted

test: lint build
	$(OUT)/obj/tb > $(OUT)/run.log 2>&1; status=$$?; cat $(OUT)/run.log; exit $$status

build:
	mkdir -p $(OUT)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sync_fifo_tb \
	  -Mdir $(OUT)/obj -o tb $(FIFO_RTL) sync_fifo_tb.sv > $(OUT)/build.log 2>&1 || (tail -20 $(OUT)/build.log; exit 1)

lint:
	mkdir -p $(OUT)/lint
	verilator --lint-only -Wall --top-module sync_fifo -GWIDTH=24 -GDEPTH_LOG2=3 $(FIFO_RTL)
	yosys -q -l $(OUT)/lint/slang.log -p "read_slang $(FIFO_RTL) --top sync_fifo -G WIDTH=24 -G DEPTH_LOG2=3; \
	  hierarchy -check -top sync_fifo"

# Faults planted in copies of the FIFO; each must be caught
planted:
	./planted_faults.sh $(OUT)/planted
