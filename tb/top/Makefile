# Top-level testbench: Verilator model of synproxy_top with the C++ harness and the flow model
REPO := $(abspath ../..)
VARIANT ?= ipv4
ifeq ($(VARIANT),ipv4)
IPV6_ENABLE := 0
BUILD ?= $(REPO)/build/testbench
else ifeq ($(VARIANT),dual)
IPV6_ENABLE := 1
BUILD ?= $(REPO)/build/testbench-dual
else
$(error VARIANT must be ipv4 or dual)
endif
RTL_ROOT ?= $(REPO)/rtl
MODEL ?= $(REPO)/model
MODEL_BUILD ?= $(BUILD)/model
MODEL_LIB ?= $(MODEL_BUILD)/libflowmodel.a
MODEL_INCLUDE ?= $(MODEL)/include
JOBS ?= 1
VERILATOR_JOBS ?= 3
CASE ?=
CASES ?=
SEED ?= 1
TRACES ?= $(REPO)/tests/cases/murphi
RUN_SKIPPED ?=
ALL_RULES ?=

RTL := $(RTL_ROOT)/common/synproxy_pkg.sv \
       $(filter-out $(RTL_ROOT)/common/synproxy_pkg.sv,$(wildcard $(RTL_ROOT)/common/*.sv)) \
       $(wildcard $(RTL_ROOT)/shell/*.sv) $(wildcard $(RTL_ROOT)/core/*.sv) $(RTL_ROOT)/top/synproxy_top.sv
MODELS := $(wildcard $(REPO)/tb/models/*.sv)
HARNESS := $(filter-out $(REPO)/tb/top/selftest.cpp,$(wildcard $(REPO)/tb/top/*.cpp)) \
           $(wildcard $(REPO)/tests/cases/top/*.cpp)
HEADERS := $(wildcard $(REPO)/tb/top/*.h)
BINARY := $(BUILD)/obj/Vsynproxy_top
SELFTEST := $(BUILD)/selftest
PIN_MODELS := $(addprefix $(REPO)/tb/top/,packet.cpp rgmii.cpp zbt_sram.cpp mdio_phy.cpp)

# The PLL model makes its clocks with delays, so the model is built with timing support.
VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ps/1fs --pins-inout-enables \
  --top-module synproxy_top -GIPV6_ENABLE=$(IPV6_ENABLE) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -I$(RTL_ROOT)/common -O3 --x-assign fast --x-initial fast \
  -CFLAGS "-O2 -std=c++17 -DTB_IPV6_ENABLE=$(IPV6_ENABLE) -I$(REPO)/tb/top -I$(MODEL_INCLUDE) -I$(MODEL)/src" \
  -LDFLAGS "$(MODEL_LIB)" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: build run list clean

build: $(BINARY) $(SELFTEST)

# The harness's own pin models, checked before any case runs
$(SELFTEST): selftest.cpp $(PIN_MODELS) $(HEADERS)
	mkdir -p $(BUILD)
	g++ -O2 -std=c++17 -Wall -Wextra -o $@ selftest.cpp $(PIN_MODELS)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(MODEL) lib BUILD=$(MODEL_BUILD)

$(BINARY): $(RTL) $(MODELS) $(HARNESS) $(HEADERS) synproxy_tb.vlt $(MODEL_LIB)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) -j $(VERILATOR_JOBS) --Mdir $(BUILD)/obj -o Vsynproxy_top \
	  synproxy_tb.vlt $(RTL) $(MODELS) $(HARNESS) > $(BUILD)/verilator.log 2>&1 || \
	  { tail -40 $(BUILD)/verilator.log; exit 1; }

# All cases, or one with CASE=name or a list with CASES="a b"; the run fails on any failing or
# unfinished case. A trace marked as not run is reported as skipped, or run anyway with RUN_SKIPPED=1.
# VARIANT=dual builds and runs the dual-stack variant in its own folder.
run: $(BINARY) $(SELFTEST)
	python3 $(REPO)/tb/top/run_cases.py --binary $(BINARY) --selftest $(SELFTEST) --log-dir $(BUILD)/logs \
	  --traces $(TRACES) --jobs $(JOBS) --seed $(SEED) $(if $(CASE),--case $(CASE)) $(foreach c,$(CASES),--case $(c)) \
	  $(if $(RUN_SKIPPED),--run-skipped) $(if $(ALL_RULES),--all-rules)

list: $(BINARY)
	$(BINARY) --traces $(TRACES) --list

clean:
	rm -rf $(BUILD)/obj $(BUILD)/logs

FORCE:
