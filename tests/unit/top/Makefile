# Unit testbench of the tile's top: make -C tests/unit/top [verilator|four_state] [TEST=name] [SEED=n]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top
TEST ?=
SEED ?= 1
PLUSARGS := $(if $(TEST),+test=$(TEST))

.PHONY: all verilator four_state

all: verilator four_state

# the four-state simulator's command (four_state_sim) comes from the tools' make include
-include $(ROOT)/tools/sim.mk

# Large coroutines from the test tasks compile slowly, so the C++ is built without optimization
$(BUILD)/verilator/tb_rt_tile: files.f $(wildcard *.sv) $(wildcard $(ROOT)/rtl/top/*.v)
	cd $(ROOT) && verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-LATCH -Wno-TIMESCALEMOD \
	  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY --top-module tb -f tests/unit/top/files.f \
	  --Mdir $(BUILD)/verilator -o tb_rt_tile -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

verilator: $(BUILD)/verilator/tb_rt_tile
	cd $(BUILD) && ./verilator/tb_rt_tile +verilator+seed+$(SEED) $(PLUSARGS) | tee verilator_run.log
	grep -q "ALL TESTS PASSED" $(BUILD)/verilator_run.log

four_state:
	cd $(ROOT) && $(call four_state_sim,tests/unit/top/files.f,tb,$(SEED),$(PLUSARGS)) | tee $(BUILD)/four_state_run.log
	grep -q "ALL TESTS PASSED" $(BUILD)/four_state_run.log
