# Tile testbench in Verilator (two-state, as sign-off runs it) and in poppy (four-state),
# and the unit benches in poppy. Include from the project's Makefile, or run from the
# project root with make -f tools/sim.mk.

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SIM_RTL_FILES ?= $(wildcard rtl/common/*.v) $(wildcard rtl/part/*.v) $(wildcard rtl/top/*.v) $(wildcard sim/models/*.v)
SIM_BENCH_FILES ?= $(shell cat $(SIM_ROOT)/tb/bench.f)
SIM_BENCH_DEPS = $(SIM_BENCH_FILES) tb/rt_tb_runs.svh tb/rt_tb_cover.svh tb/bench.f
SIM_DIR ?= build/bench
SIM_PERIOD_NS ?= 0.909
SIM_SEED ?= 1
SIM_THREADS ?= 3
SIM_RUNS ?= workload offon core_reset fabric_reset backpressure misses updates deep power power_faults refit special_inputs

SIM_VERILATOR_DIR = $(SIM_DIR)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/Vrt_tile_tb
SIM_4STATE_DIR = $(SIM_DIR)/4state
SIM_UNIT_DIR = $(abspath $(SIM_DIR))/unit

# $(call four_state_sim,FILELIST,TOP,SEED,PLUSARGS): compile and run in one step, from the
# project root; exits 1 on $error or a failed assertion
four_state_sim = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)

# $(call sim_verdict,LOG,PASS_PATTERN): one line of verdict for a finished run, from the
# run's exit code (LOG.rc), its pass line and its error and assertion reports
define sim_verdict
rc=$$(cat $(1).rc 2>/dev/null || echo none); \
errors=$$(grep -cE '^(ERROR|%Error|\[[0-9]+\] %Error)|[Aa]ssertion failed' $(1) 2>/dev/null); \
passed=$$(grep -cE '$(2)' $(1) 2>/dev/null); \
failed=$$(grep -cE '^BENCH FAIL' $(1) 2>/dev/null); \
if [ "$$rc" = 0 ] && [ $$errors = 0 ] && [ $$passed != 0 ] && [ $$failed = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
printf '%-22s %s (exit %s, %s error reports, %s)\n' $(notdir $(1)) $$verdict "$$rc" $$errors \
  "$$(grep -hE '^BENCH (PASS|FAIL)|ALL TESTS PASSED|[0-9]+ passed' $(1) 2>/dev/null | tail -n 1)"
endef

.PHONY: bench bench-build bench-4state unit-4state \
  $(addprefix bench-,$(SIM_RUNS)) $(addprefix bench-4state-,$(SIM_RUNS))

# tile bench in Verilator, with the RTL's assertions
bench-build: $(SIM_VERILATOR_BIN)

$(SIM_VERILATOR_BIN): $(SIM_RTL_FILES) $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rt_tile_tb -Itb -Mdir $(SIM_VERILATOR_DIR) --output-split 20000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  $(SIM_RTL_FILES) $(SIM_BENCH_FILES)

bench: $(addprefix bench-,$(SIM_RUNS))
	@for run in $(SIM_RUNS); do $(call sim_verdict,$(SIM_DIR)/logs/$$run.log,^BENCH PASS$$); done

$(addprefix bench-,$(SIM_RUNS)): bench-%: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	-@/usr/bin/time -f '%e s' -o $(SIM_DIR)/logs/$*.time \
	  $(SIM_VERILATOR_BIN) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1; \
	  echo $$? > $(SIM_DIR)/logs/$*.log.rc
	@grep -h '^FIGURE' $(SIM_DIR)/logs/$*.log || true

# tile bench in four states
$(SIM_4STATE_DIR)/files.f: $(SIM_RTL_FILES) $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_4STATE_DIR)
	@printf '%s\n' -Itb $(SIM_RTL_FILES) $(SIM_BENCH_FILES) > $@

bench-4state: $(addprefix bench-4state-,$(SIM_RUNS))
	@for run in $(SIM_RUNS); do $(call sim_verdict,$(SIM_4STATE_DIR)/$$run.log,^BENCH PASS$$); done

$(addprefix bench-4state-,$(SIM_RUNS)): bench-4state-%: $(SIM_4STATE_DIR)/files.f
	-@/usr/bin/time -f '%e s' -o $(SIM_4STATE_DIR)/$*.time \
	  $(call four_state_sim,$(SIM_4STATE_DIR)/files.f,rt_tile_tb,$(SIM_SEED),+test=$* +period_ns=$(SIM_PERIOD_NS)) \
	  > $(SIM_4STATE_DIR)/$*.log 2>&1; \
	  echo $$? > $(SIM_4STATE_DIR)/$*.log.rc
	@grep -h '^FIGURE' $(SIM_4STATE_DIR)/$*.log || true

# unit benches in four states
SIM_UNIT_SEEDS ?= 1 2 3
SIM_UNIT_RUNS = box_lanes3 box_lanes2 \
  $(foreach lanes,3 2,$(foreach seed,$(SIM_UNIT_SEEDS),cache_lanes$(lanes)_seed$(seed))) \
  $(foreach seed,$(SIM_UNIT_SEEDS),part_seed$(seed)) top

.PHONY: $(addprefix unit-4state-,$(SIM_UNIT_RUNS))

unit-4state: $(addprefix unit-4state-,$(SIM_UNIT_RUNS))
	@for run in box_lanes3 box_lanes2; do $(call sim_verdict,$(SIM_UNIT_DIR)/$$run.log,^BENCH PASS$$); done
	@for run in $(filter cache_%,$(SIM_UNIT_RUNS)); do $(call sim_verdict,$(SIM_UNIT_DIR)/$$run.log,^BENCH PASS node cache); done
	@for run in $(filter part_%,$(SIM_UNIT_RUNS)); do $(call sim_verdict,$(SIM_UNIT_DIR)/$$run.log, 0 failed); done
	@$(call sim_verdict,$(SIM_UNIT_DIR)/top.log,^ALL TESTS PASSED)

$(addprefix unit-4state-,$(filter box_%,$(SIM_UNIT_RUNS))): unit-4state-box_lanes%:
	@mkdir -p $(SIM_UNIT_DIR)
	-cd $(SIM_ROOT) && $(call four_state_sim,tests/unit/box_tester/files.f,tb_box_tester,1,-G LANES=$*) \
	  > $(SIM_UNIT_DIR)/box_lanes$*.log 2>&1; echo $$? > $(SIM_UNIT_DIR)/box_lanes$*.log.rc

$(addprefix unit-4state-,$(filter cache_%,$(SIM_UNIT_RUNS))): unit-4state-cache_lanes%:
	@mkdir -p $(SIM_UNIT_DIR)
	-cd $(SIM_ROOT) && lanes=$(word 1,$(subst _seed, ,$*)) seed=$(word 2,$(subst _seed, ,$*)); \
	  $(call four_state_sim,tests/unit/node_cache/files.f,tb_node_cache,$$seed,-G LANES=$$lanes +seed=$$seed) \
	  > $(SIM_UNIT_DIR)/cache_lanes$*.log 2>&1; echo $$? > $(SIM_UNIT_DIR)/cache_lanes$*.log.rc

$(addprefix unit-4state-,$(filter part_%,$(SIM_UNIT_RUNS))): unit-4state-part_seed%:
	@mkdir -p $(SIM_UNIT_DIR)
	-cd $(SIM_ROOT) && $(call four_state_sim,tests/unit/part/files.f,tb_part,$*,+seed=$*) \
	  > $(SIM_UNIT_DIR)/part_seed$*.log 2>&1; echo $$? > $(SIM_UNIT_DIR)/part_seed$*.log.rc

unit-4state-top:
	@mkdir -p $(SIM_UNIT_DIR)
	-cd $(SIM_ROOT) && $(call four_state_sim,tests/unit/top/files.f,tb,$(SIM_SEED),) \
	  > $(SIM_UNIT_DIR)/top.log 2>&1; echo $$? > $(SIM_UNIT_DIR)/top.log.rc
