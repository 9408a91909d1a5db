# Link controller joined to the hold manager: both variants against the flow model's hold buffer
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/linkhold
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/common/synproxy_pkg.sv $(RTL_DIR)/common/context_ecc.sv $(RTL_DIR)/common/register_slice.sv \
       $(RTL_DIR)/core/cookie_common_pkg.sv $(RTL_DIR)/core/siphash_core.sv $(RTL_DIR)/core/cookie_engine.sv \
       $(RTL_DIR)/core/pending_table.sv $(RTL_DIR)/core/neighbour_table.sv $(RTL_DIR)/core/frame_builder.sv \
       $(RTL_DIR)/core/link_controller.sv $(RTL_DIR)/core/hold_manager.sv $(RTL_DIR)/core/local_merge.sv
SOURCES := linkhold_unit_top.sv linkhold_tb.cpp ../link/reference.h ../hold/hold_sram.h ../hold/ipv6_segment_check.h
MODEL_LIBRARY := $(BUILD)/model/libflowmodel.a
CFLAGS := -O1 -std=c++17 -I$(CURDIR) -I$(CURDIR)/../link -I$(CURDIR)/../hold -I$(ROOT)/model/include -I$(ROOT)/model/src
VERILATOR := verilator --cc --exe --build --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module linkhold_unit_top \
             -LDFLAGS "$(MODEL_LIBRARY)"

.PHONY: test build planted model clean

test: build
	$(BUILD)/obj/linkhold_tb > $(BUILD)/run.log 2>&1; status=$$?; echo "IPv4 variant"; cat $(BUILD)/run.log; \
	  $(BUILD)/obj-dual/linkhold_tb > $(BUILD)/run-dual.log 2>&1; dual=$$?; echo "dual-stack variant"; \
	  cat $(BUILD)/run-dual.log; [ $$status -eq 0 ] && [ $$dual -eq 0 ]

build: $(BUILD)/obj/linkhold_tb $(BUILD)/obj-dual/linkhold_tb

# The model's own make decides whether the library is up to date.
$(MODEL_LIBRARY): model
model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

$(BUILD)/obj/linkhold_tb: $(RTL) $(SOURCES) $(MODEL_LIBRARY)
	mkdir -p $(BUILD)
	$(VERILATOR) -CFLAGS "$(CFLAGS)" -Mdir $(BUILD)/obj -o linkhold_tb $(RTL) linkhold_unit_top.sv linkhold_tb.cpp \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/obj-dual/linkhold_tb: $(RTL) $(SOURCES) $(MODEL_LIBRARY)
	mkdir -p $(BUILD)
	$(VERILATOR) -GIPV6_ENABLE=1 -CFLAGS "$(CFLAGS) -DDUAL_STACK" -Mdir $(BUILD)/obj-dual -o linkhold_tb $(RTL) \
	  linkhold_unit_top.sv linkhold_tb.cpp > $(BUILD)/build-dual.log 2>&1 || (tail -30 $(BUILD)/build-dual.log; exit 1)

planted:
	./planted_faults.sh $(BUILD)/planted

clean:
	rm -rf $(BUILD)
