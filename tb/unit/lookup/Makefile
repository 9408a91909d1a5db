# Lookup engine unit testbench: Verilator with a C++ harness and the flow model's splice table
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lookup
RTL_DIR ?= $(ROOT)/rtl
SEED ?= 1

RTL := $(RTL_DIR)/common/synproxy_pkg.sv $(RTL_DIR)/common/secded_72_64.sv \
       $(RTL_DIR)/core/splice_first_one.sv $(RTL_DIR)/core/splice_pointer_pick.sv \
       $(RTL_DIR)/core/splice_round_robin.sv $(RTL_DIR)/core/splice_stash.sv \
       $(RTL_DIR)/core/splice_insert.sv $(RTL_DIR)/core/splice_lookup.sv
SOURCES := lookup_tb.cpp bench.cpp
MODEL_LIBRARY := $(BUILD)/model/libflowmodel.a
BINARY := $(BUILD)/obj/Vsplice_lookup
BINARY_DUAL := $(BUILD)/obj-dual/Vsplice_lookup
VERILATE = verilator --cc --exe --build -j 3 -O3 --assert -DASSERTIONS -Wno-fatal --top-module splice_lookup

.PHONY: test test-ipv4 test-dual build build-ipv4 build-dual planted clean model

# Both variants of the engine, each against the flow model's table of its own layout
test: test-ipv4 test-dual

test-ipv4: $(BINARY)
	$(BINARY) --seed $(SEED)

test-dual: $(BINARY_DUAL)
	$(BINARY_DUAL) --seed $(SEED)

build: build-ipv4 build-dual
build-ipv4: $(BINARY)
build-dual: $(BINARY_DUAL)

# The model's own make decides whether the library is up to date.
$(MODEL_LIBRARY): model
model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

$(BINARY): $(RTL) $(SOURCES) bench.h sram_model.h $(MODEL_LIBRARY)
	$(VERILATE) -Mdir $(BUILD)/obj -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/src" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath $(SOURCES))

$(BINARY_DUAL): $(RTL) $(SOURCES) bench.h sram_model.h $(MODEL_LIBRARY)
	$(VERILATE) -GIPV6_ENABLE=1 -Mdir $(BUILD)/obj-dual \
	  -CFLAGS "-O2 -std=c++17 -DDUAL_STACK -I$(ROOT)/model/include -I$(ROOT)/model/src" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath $(SOURCES))

# The same test on a copy of the RTL with a planted bug; it must fail.
planted:
	./planted_bug.sh $(BUILD)/planted

clean:
	rm -rf $(BUILD)
