# Unit testbench of the port parser, splice rewrite and egress arbiter (Verilator, C++ harness)
BUILD ?= ../../../build/unit/datapath
ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/common/crc32c_update.sv $(ROOT)/rtl/common/checksum_fold.sv \
       $(ROOT)/rtl/core/parser_frame_buffer.sv $(ROOT)/rtl/core/parser_option_scan.sv \
       $(ROOT)/rtl/core/splice_rewrite.sv $(ROOT)/rtl/core/parser_egress.sv $(ROOT)/rtl/core/port_parser.sv
VERILATOR_FLAGS := --cc --build -O2 -Wno-fatal --assert -CFLAGS "-O1" -j 3
HERE := $(abspath .)

.PHONY: test clean

test: $(BUILD)/client/Vclient
	$(BUILD)/client/Vclient

$(BUILD)/server/Vserver__ALL.a: $(RTL) parser_flat.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --prefix Vserver --top-module parser_flat -GPORT=4 -GIPV6_ENABLE=0 \
	  -Mdir $(BUILD)/server $(RTL) parser_flat.sv

$(BUILD)/dual/Vdual__ALL.a: $(RTL) parser_flat.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --prefix Vdual --top-module parser_flat -GPORT=1 -GIPV6_ENABLE=1 \
	  -Mdir $(BUILD)/dual $(RTL) parser_flat.sv

$(BUILD)/arbiter/Varbiter__ALL.a: $(ROOT)/rtl/common/synproxy_pkg.sv $(ROOT)/rtl/core/egress_arbiter.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --prefix Varbiter --top-module egress_arbiter \
	  -Mdir $(BUILD)/arbiter $^

$(BUILD)/client/Vclient: $(RTL) parser_flat.sv datapath_test.cpp frames.h \
                         $(BUILD)/server/Vserver__ALL.a $(BUILD)/dual/Vdual__ALL.a $(BUILD)/arbiter/Varbiter__ALL.a
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --exe --prefix Vclient --top-module parser_flat -GPORT=0 -GIPV6_ENABLE=0 \
	  -CFLAGS "-I$(abspath $(BUILD))/server -I$(abspath $(BUILD))/dual -I$(abspath $(BUILD))/arbiter -I$(HERE)" \
	  -LDFLAGS "$(abspath $(BUILD))/server/Vserver__ALL.a $(abspath $(BUILD))/dual/Vdual__ALL.a \
	            $(abspath $(BUILD))/arbiter/Varbiter__ALL.a" \
	  -Mdir $(BUILD)/client $(RTL) parser_flat.sv $(HERE)/datapath_test.cpp

clean:
	rm -rf $(BUILD)
