# Node cache unit bench in Verilator at both lane counts and three seeds; run from anywhere
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/cache/unit
SEEDS := 1 2 3
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_node_cache

.PHONY: all lanes3 lanes2

all: lanes3 lanes2

lanes3 lanes2: lanes%:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -GLANES=$* -f tests/unit/node_cache/files.f --Mdir $(BUILD)/lanes$* -o sim
	for seed in $(SEEDS); do \
	  $(BUILD)/lanes$*/sim +seed=$$seed > $(BUILD)/lanes$*_seed$$seed.log 2>&1; \
	  grep -h "^BENCH\|^FIGURE" $(BUILD)/lanes$*_seed$$seed.log; \
	  grep -q "BENCH PASS" $(BUILD)/lanes$*_seed$$seed.log || exit 1; \
	done
