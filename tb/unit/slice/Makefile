# Register slice unit testbench, both rates: Verilator with a C++ harness
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/slice
SLICE_RTL ?= $(ROOT)/rtl/common/register_slice.sv
HERE := $(abspath .)
OUT := $(abspath $(BUILD))

FLAGS := --cc --build -O2 --assert -Wno-fatal -CFLAGS "-O1" -j 3 --top-module register_slice -GWIDTH=40
BINARY := $(OUT)/full/Vfull

.PHONY: test build lint planted clean

test: lint $(BINARY)
	$(BINARY)

build: $(BINARY)

# Both variants alone, in Verilator and read_slang
lint:
	mkdir -p $(OUT)/lint
	verilator --lint-only -Wall --top-module register_slice -GWIDTH=40 -GFULL_RATE=1 $(SLICE_RTL)
	verilator --lint-only -Wall --top-module register_slice -GWIDTH=40 -GFULL_RATE=0 $(SLICE_RTL)
	yosys -q -l $(OUT)/lint/full.log -p "read_slang $(SLICE_RTL) --top register_slice -G WIDTH=40 -G FULL_RATE=1; \
	  hierarchy -check -top register_slice"
	yosys -q -l $(OUT)/lint/half.log -p "read_slang $(SLICE_RTL) --top register_slice -G WIDTH=40 -G FULL_RATE=0; \
	  hierarchy -check -top register_slice"

# The half-rate model is built on its own with a prefix, and the full-rate build links it.
$(OUT)/half/Vhalf__ALL.a: $(SLICE_RTL)
	mkdir -p $(OUT)
	verilator $(FLAGS) --prefix Vhalf -GFULL_RATE=0 -Mdir $(OUT)/half $(SLICE_RTL)

$(BINARY): $(SLICE_RTL) slice_tb.cpp $(OUT)/half/Vhalf__ALL.a
	verilator $(FLAGS) --exe --prefix Vfull -GFULL_RATE=1 -CFLAGS "-I$(OUT)/half" \
	  -LDFLAGS "$(OUT)/half/Vhalf__ALL.a" -Mdir $(OUT)/full $(SLICE_RTL) $(HERE)/slice_tb.cpp

# Faults planted in copies of the RTL; each must be caught
planted:
	./planted_faults.sh $(OUT)/planted

clean:
	rm -rf $(OUT)
