# Link controller unit tests: make test runs them and the planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/link/unit
RTL := $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/common/context_ecc.sv \
       $(ROOT)/rtl/core/cookie_common_pkg.sv $(ROOT)/rtl/core/siphash_core.sv $(ROOT)/rtl/core/cookie_engine.sv \
       $(ROOT)/rtl/core/pending_table.sv $(ROOT)/rtl/core/neighbour_table.sv $(ROOT)/rtl/core/frame_builder.sv \
       $(ROOT)/rtl/core/link_controller.sv
VERILATOR := verilator --cc --exe --build --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-O1 -I$(CURDIR)" --top-module link_unit_top

.PHONY: test planted unit faults

test: unit

planted: faults

unit:
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj -o link_tb $(RTL) link_unit_top.sv link_tb.cpp > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)
	$(BUILD)/obj/link_tb > $(BUILD)/run.log 2>&1; status=$$?; cat $(BUILD)/run.log; exit $$status

# Each planted fault in a copy of the RTL must make the unit tests fail
faults:
	./planted_faults.sh $(BUILD)/faults $(RTL)
