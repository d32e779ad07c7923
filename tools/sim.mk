# Tile testbench in Verilator (two-state, as sign-off runs it) and in poppy (four-state).
# Include from the project's Makefile, or run from the project root with make -f tools/sim.mk.

SIM_RTL_FILES ?= $(wildcard rtl/common/*.v) $(wildcard rtl/part/*.v) $(wildcard rtl/top/*.v) $(wildcard sim/models/*.v)
SIM_BENCH_FILES ?= $(shell cat tb/bench.f)
SIM_BENCH_DEPS = $(SIM_BENCH_FILES) tb/rt_tb_runs.svh tb/bench.f
SIM_DIR ?= build/bench
SIM_PERIOD_NS ?= 0.909
SIM_SEED ?= 1
SIM_THREADS ?= 3
SIM_RUNS ?= workload offon core_reset fabric_reset backpressure misses updates deep power power_faults refit

SIM_VERILATOR_DIR = $(SIM_DIR)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/Vrt_tile_tb
SIM_4STATE_DIR = $(SIM_DIR)/4state

.PHONY: bench bench-build bench-4state $(addprefix bench-,$(SIM_RUNS)) $(addprefix bench-4state-,$(SIM_RUNS))

bench-build: $(SIM_VERILATOR_BIN)

$(SIM_VERILATOR_BIN): $(SIM_RTL_FILES) $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rt_tile_tb -Itb -Mdir $(SIM_VERILATOR_DIR) --output-split 20000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  $(SIM_RTL_FILES) $(SIM_BENCH_FILES)

# every run, a log each, then a line of verdicts
bench: $(addprefix bench-,$(SIM_RUNS))
	@for run in $(SIM_RUNS); do printf '%-14s %s\n' $$run "$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/logs/$$run.log | tail -n 1)"; done

$(addprefix bench-,$(SIM_RUNS)): bench-%: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	-@/usr/bin/time -f '%e s' -o $(SIM_DIR)/logs/$*.time \
	  $(SIM_VERILATOR_BIN) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1
	@grep -h '^FIGURE' $(SIM_DIR)/logs/$*.log || true

# four-state runs; poppy compiles and runs in one step
$(SIM_4STATE_DIR)/files.f: $(SIM_RTL_FILES) $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_4STATE_DIR)
	@printf '%s\n' $(SIM_RTL_FILES) $(SIM_BENCH_FILES) > $@

bench-4state: $(addprefix bench-4state-,$(SIM_RUNS))
	@for run in $(SIM_RUNS); do printf '%-14s %s\n' $$run "$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_4STATE_DIR)/$$run.log | tail -n 1)"; done

$(addprefix bench-4state-,$(SIM_RUNS)): bench-4state-%: $(SIM_4STATE_DIR)/files.f
	-@poppy sim -f $(SIM_4STATE_DIR)/files.f -Itb --top rt_tile_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_4STATE_DIR)/$*.log 2>&1
	@grep -h '^FIGURE' $(SIM_4STATE_DIR)/$*.log || true
