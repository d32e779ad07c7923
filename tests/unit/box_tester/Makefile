# Box tester unit bench in Verilator at both lane counts; run from anywhere
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/box/unit
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-LATCH --top-module tb_box_tester

.PHONY: all vectors lanes3 lanes2 check

all: lanes3 lanes2

vectors:
	cd $(ROOT) && python3 tests/unit/box_tester/gen_vectors.py

check:
	cd $(ROOT) && python3 model/check_boxtest.py

lanes3 lanes2: lanes%:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -GLANES=$* -f tests/unit/box_tester/files.f --Mdir $(BUILD)/lanes$* -o sim
	cd $(ROOT) && $(BUILD)/lanes$*/sim | tee $(BUILD)/lanes$*.log
	grep -q "BENCH PASS" $(BUILD)/lanes$*.log
