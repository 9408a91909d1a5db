# Hold-buffer manager unit testbench: Verilator with a C++ harness and the flow model's hold buffer
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/hold
RTL_DIR ?= $(ROOT)/rtl
HOLD_RTL ?= $(RTL_DIR)/core/hold_manager.sv
SEED ?= 1

RTL := $(RTL_DIR)/common/synproxy_pkg.sv $(HOLD_RTL)
MODEL_LIBRARY := $(BUILD)/model/libflowmodel.a
BINARY := $(BUILD)/obj/Vhold_manager
BINARY_IPV4 := $(BUILD)/obj-ipv4/Vhold_manager

.PHONY: test build planted clean model

# The dual-stack manager, then the IPv4 variant's, which holds no IPv6 frame
test: $(BINARY) $(BINARY_IPV4)
	echo "dual-stack variant"; $(BINARY) --seed $(SEED); dual=$$?; \
	  echo "IPv4 variant"; $(BINARY_IPV4) --seed $(SEED); ipv4=$$?; [ $$dual -eq 0 ] && [ $$ipv4 -eq 0 ]

build: $(BINARY) $(BINARY_IPV4)

# The model's own make decides whether the library is up to date.
$(MODEL_LIBRARY): model
model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

$(BINARY): $(RTL) hold_tb.cpp hold_sram.h ipv6_segment_check.h $(MODEL_LIBRARY)
	verilator --cc --exe --build -j 3 -O3 --assert -Wno-fatal --top-module hold_manager -GIPV6_ENABLE=1 \
	  -Mdir $(BUILD)/obj -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/src" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath hold_tb.cpp)

$(BINARY_IPV4): $(RTL) hold_tb.cpp hold_sram.h ipv6_segment_check.h $(MODEL_LIBRARY)
	verilator --cc --exe --build -j 3 -O3 --assert -Wno-fatal --top-module hold_manager -GIPV6_ENABLE=0 \
	  -Mdir $(BUILD)/obj-ipv4 -CFLAGS "-O2 -std=c++17 -DIPV4_VARIANT -I$(ROOT)/model/include -I$(ROOT)/model/src" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath hold_tb.cpp)

# Faults planted in copies of the RTL; each must be caught
planted:
	./planted_faults.sh $(BUILD)/planted

clean:
	rm -rf $(BUILD)
