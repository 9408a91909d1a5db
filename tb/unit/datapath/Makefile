# Unit testbench of the port parser, splice rewrite and egress arbiter: Verilator with a C++ harness
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/datapath
RTL_DIR ?= $(ROOT)/rtl
HERE := $(abspath .)
OUT := $(abspath $(BUILD))

RTL := $(RTL_DIR)/common/synproxy_pkg.sv $(RTL_DIR)/common/crc32c_update.sv \
       $(RTL_DIR)/core/parser_frame_buffer.sv $(RTL_DIR)/core/parser_option_scan.sv \
       $(RTL_DIR)/core/splice_rewrite.sv $(RTL_DIR)/core/parser_egress.sv $(RTL_DIR)/core/port_parser.sv
FLAGS := --cc --build -O2 -Wno-fatal --assert -CFLAGS "-O1" -j 3
BINARY := $(OUT)/client/Vclient

.PHONY: test build planted clean

test: $(BINARY)
	$(BINARY)

build: $(BINARY)

# Each model is built on its own with a prefix, and the client model's build links them all.
$(OUT)/server/Vserver__ALL.a: $(RTL) parser_flat.sv
	mkdir -p $(OUT)
	verilator $(FLAGS) --prefix Vserver --top-module parser_flat -GPORT=4 -GIPV6_ENABLE=0 \
	  -Mdir $(OUT)/server $(RTL) $(HERE)/parser_flat.sv

$(OUT)/dual/Vdual__ALL.a: $(RTL) parser_flat.sv
	mkdir -p $(OUT)
	verilator $(FLAGS) --prefix Vdual --top-module parser_flat -GPORT=1 -GIPV6_ENABLE=1 \
	  -Mdir $(OUT)/dual $(RTL) $(HERE)/parser_flat.sv

$(OUT)/dualserver/Vdualserver__ALL.a: $(RTL) parser_flat.sv
	mkdir -p $(OUT)
	verilator $(FLAGS) --prefix Vdualserver --top-module parser_flat -GPORT=5 -GIPV6_ENABLE=1 \
	  -Mdir $(OUT)/dualserver $(RTL) $(HERE)/parser_flat.sv

$(OUT)/arbiter/Varbiter__ALL.a: $(RTL_DIR)/common/synproxy_pkg.sv $(RTL_DIR)/core/egress_arbiter.sv
	mkdir -p $(OUT)
	verilator $(FLAGS) --prefix Varbiter --top-module egress_arbiter -Mdir $(OUT)/arbiter $^

$(BINARY): $(RTL) parser_flat.sv datapath_test.cpp frames.h \
           $(OUT)/server/Vserver__ALL.a $(OUT)/dual/Vdual__ALL.a $(OUT)/dualserver/Vdualserver__ALL.a \
           $(OUT)/arbiter/Varbiter__ALL.a
	verilator $(FLAGS) --exe --prefix Vclient --top-module parser_flat -GPORT=0 -GIPV6_ENABLE=0 \
	  -CFLAGS "-I$(OUT)/server -I$(OUT)/dual -I$(OUT)/dualserver -I$(OUT)/arbiter -I$(HERE)" \
	  -LDFLAGS "$(OUT)/server/Vserver__ALL.a $(OUT)/dual/Vdual__ALL.a $(OUT)/dualserver/Vdualserver__ALL.a $(OUT)/arbiter/Varbiter__ALL.a" \
	  -Mdir $(OUT)/client $(RTL) $(HERE)/parser_flat.sv $(HERE)/datapath_test.cpp

# Bugs planted in copies of the RTL; each must be caught
planted:
	./planted_bug.sh $(OUT)/planted

clean:
	rm -rf $(OUT)
