# Link controller unit tests: make test runs them and the planted faults
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/link/unit
RTL := $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/common/context_ecc.sv \
       $(ROOT)/rtl/core/cookie_common_pkg.sv $(ROOT)/rtl/core/siphash_core.sv $(ROOT)/rtl/core/cookie_engine.sv \
       $(ROOT)/rtl/core/pending_table.sv $(ROOT)/rtl/core/neighbour_table.sv $(ROOT)/rtl/core/frame_builder.sv \
       $(ROOT)/rtl/core/link_controller.sv
VERILATOR := verilator --cc --exe --build --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module link_unit_top
IPV4_OPTIONS := -CFLAGS "-O1 -I$(CURDIR)"
DUAL_OPTIONS := -GIPV6_ENABLE=1 -CFLAGS "-O1 -I$(CURDIR) -DDUAL_STACK"

.PHONY: test planted unit faults

test: unit

planted: faults

# Both variants, the IPv4 one first
unit:
	mkdir -p $(BUILD)
	$(VERILATOR) $(IPV4_OPTIONS) -Mdir $(BUILD)/obj -o link_tb $(RTL) link_unit_top.sv link_tb.cpp > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)
	$(VERILATOR) $(DUAL_OPTIONS) -Mdir $(BUILD)/obj-dual -o link_tb $(RTL) link_unit_top.sv link_tb.cpp \
	  > $(BUILD)/build-dual.log 2>&1 || (tail -30 $(BUILD)/build-dual.log; exit 1)
	$(BUILD)/obj/link_tb > $(BUILD)/run.log 2>&1; status=$$?; echo "IPv4 variant"; cat $(BUILD)/run.log; \
	  $(BUILD)/obj-dual/link_tb > $(BUILD)/run-dual.log 2>&1; dual=$$?; echo "dual-stack variant"; \
	  cat $(BUILD)/run-dual.log; [ $$status -eq 0 ] && [ $$dual -eq 0 ]

# Each planted fault in a copy of the RTL must make the unit tests fail
faults:
	./planted_faults.sh $(BUILD)/faults $(RTL)
