# Aging sweep of the lookup engine over a full table of each variant, against the flow model's sweep
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/aging
RTL_DIR ?= $(ROOT)/rtl
SEED ?= 1
LOOKUP := $(ROOT)/tb/unit/lookup

RTL := $(RTL_DIR)/common/synproxy_pkg.sv $(RTL_DIR)/common/secded_72_64.sv \
       $(RTL_DIR)/core/splice_first_one.sv $(RTL_DIR)/core/splice_pointer_pick.sv \
       $(RTL_DIR)/core/splice_round_robin.sv $(RTL_DIR)/core/splice_stash.sv \
       $(RTL_DIR)/core/splice_insert.sv $(RTL_DIR)/core/splice_lookup.sv
SOURCES := aging_tb.cpp $(LOOKUP)/bench.cpp
MODEL_LIBRARY := $(BUILD)/model/libflowmodel.a
BINARY := $(BUILD)/obj/Vsplice_lookup
BINARY_DUAL := $(BUILD)/obj-dual/Vsplice_lookup
VERILATE = verilator --cc --exe --build -j 3 -O3 --assert -DASSERTIONS -Wno-fatal --top-module splice_lookup

.PHONY: test test-ipv4 test-dual build planted clean model

test: test-ipv4 test-dual

test-ipv4: $(BINARY)
	$(BINARY) --seed $(SEED)

test-dual: $(BINARY_DUAL)
	$(BINARY_DUAL) --seed $(SEED)

build: $(BINARY) $(BINARY_DUAL)

$(MODEL_LIBRARY): model
model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

$(BINARY): $(RTL) $(SOURCES) $(LOOKUP)/bench.h $(LOOKUP)/sram_model.h $(MODEL_LIBRARY)
	$(VERILATE) -Mdir $(BUILD)/obj -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/src -I$(LOOKUP)" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath $(SOURCES))

$(BINARY_DUAL): $(RTL) $(SOURCES) $(LOOKUP)/bench.h $(LOOKUP)/sram_model.h $(MODEL_LIBRARY)
	$(VERILATE) -GIPV6_ENABLE=1 -Mdir $(BUILD)/obj-dual \
	  -CFLAGS "-O2 -std=c++17 -DDUAL_STACK -I$(ROOT)/model/include -I$(ROOT)/model/src -I$(LOOKUP)" \
	  -LDFLAGS "$(MODEL_LIBRARY)" $(RTL) $(abspath $(SOURCES))

# The same run against a model whose idle class steps every second sweep instead of every third;
# it must fail.
planted: $(BINARY)
	if $(BINARY) --seed $(SEED) --plant > $(BUILD)/planted.log 2>&1; then \
	  echo "planted model fault not caught"; tail -5 $(BUILD)/planted.log; exit 1; \
	else echo "planted model fault caught:"; grep -m 3 "FAIL" $(BUILD)/planted.log; fi

clean:
	rm -rf $(BUILD)
