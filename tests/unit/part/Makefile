# Partition unit bench in Verilator: the real units at both lane counts, then the
# behavioural stand-ins; three seeds each. Run from anywhere.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/part/unit
SEEDS := 1 2 3
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_part

.PHONY: all lanes3 lanes2 standin

all: lanes3 lanes2 standin

lanes3 lanes2: lanes%:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -GLANES=$* -f tests/unit/part/files.f --Mdir $(BUILD)/lanes$* -o sim
	for seed in $(SEEDS); do \
	  $(BUILD)/lanes$*/sim +seed=$$seed > $(BUILD)/lanes$*_seed$$seed.log 2>&1; \
	  tail -n 3 $(BUILD)/lanes$*_seed$$seed.log | grep "passed"; \
	  grep -q " 0 failed" $(BUILD)/lanes$*_seed$$seed.log || exit 1; \
	done

standin:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f tests/unit/part/files_standin.f --Mdir $(BUILD)/standin -o sim
	for seed in $(SEEDS); do \
	  $(BUILD)/standin/sim +standin +seed=$$seed > $(BUILD)/standin_seed$$seed.log 2>&1; \
	  tail -n 3 $(BUILD)/standin_seed$$seed.log | grep "passed"; \
	  grep -q " 0 failed" $(BUILD)/standin_seed$$seed.log || exit 1; \
	done
