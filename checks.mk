# Own sign-off checks: scan shift through every chain and reset from all-X on the final
# netlists, and the targets that the sign-off command does not measure. Include from the
# Makefile, or run from the project root with make -f checks.mk.

include tools/checks.mk

SHELL := /bin/bash

CHECKS := build/checks
CHECK_CELLS := $(CHECKS)/asap7_cells.v
CHECK_MODELS := $(addprefix sim/models/,fakeram7_128x64.v fakeram7_64x256.v fakeram_256x128.v fakeregfile_64x64.v)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Final netlists and the layout logs with the stitching reports. The tile's placed
# netlist stands in until it is routed.
CHECK_NETLIST_rt_part ?= build/part/6_final.v
CHECK_NETLIST_rt_tile ?= $(firstword $(wildcard build/tile/6_final.v) build/tile/2_place.v)
CHECK_BLOCKS_rt_part :=
CHECK_BLOCKS_rt_tile := $(CHECK_NETLIST_rt_part)
CHECK_STITCH_rt_part ?= build/part/3_place.log
CHECK_STITCH_rt_tile ?= build/tile/2_place.log
LEVELS := rt_part rt_tile

# $(call gate_files,DIR,NETLISTS,BENCH): the simulator's file list
gate_files = printf '%s\n' -I$(1) $(CHECK_CELLS) $(CHECK_MODELS) $(2) $(3) > $(1)/files.f

# $(call gate_verdict,LOG,PASS_LINE): prints the bench's verdict lines; fails unless the
# run ended with the pass line and printed no failure
gate_verdict = grep -hE '^(PASS|FAIL|unknown|STATUS|cycle|SCAN|XCHECK)' $(1); \
	grep -q '^$(2)' $(1) && ! grep -qE '^(FAIL|ERROR)|SCAN FAIL|XCHECK FAIL' $(1)

.PHONY: own-checks scan-sim xcheck targets scan-sim-spoilt xcheck-spoilt targets-spoilt \
	$(addprefix scan-sim-,$(LEVELS)) $(addprefix xcheck-,$(LEVELS))

own-checks: scan-sim xcheck targets

$(CHECK_CELLS): tests/gatelevel/cell_models.py
	@mkdir -p $(CHECKS)
	python3 tests/gatelevel/cell_models.py $@

# Scan shift
scan-sim: $(addprefix scan-sim-,$(LEVELS))

$(addprefix scan-sim-,$(LEVELS)): scan-sim-%: $(CHECK_CELLS)
	@rm -rf $(CHECKS)/scan/$* && mkdir -p $(CHECKS)/scan/$*
	set -o pipefail; python3 tests/scan/chains.py --netlist $(CHECK_NETLIST_$*) $(addprefix --block ,$(CHECK_BLOCKS_$*)) \
	    --stitch-log $(CHECK_STITCH_$*) --out $(CHECKS)/scan/$* | tee $(CHECKS)/scan/$*/chains.log
	@$(call gate_files,$(CHECKS)/scan/$*,$(CHECK_BLOCKS_$*) $(CHECK_NETLIST_$*),tests/scan/scan_tb.sv)
	-@$(call gate_sim,$(CHECKS)/scan/$*/files.f,scan_tb,$(CHECKS)/scan/$*/sim.log)
	@$(call gate_verdict,$(CHECKS)/scan/$*/sim.log,SCAN PASS)

# Reset from all-X
xcheck: $(addprefix xcheck-,$(LEVELS))

$(addprefix xcheck-,$(LEVELS)): xcheck-%: $(CHECK_CELLS)
	@rm -rf $(CHECKS)/xcheck/$* && mkdir -p $(CHECKS)/xcheck/$*
	python3 tests/gatelevel/bench.py $(CHECK_NETLIST_$*) $(CHECKS)/xcheck/$*/dut.svh
	@$(call gate_files,$(CHECKS)/xcheck/$*,$(CHECK_BLOCKS_$*) $(CHECK_NETLIST_$*),tests/xcheck/xcheck_tb.sv)
	-@$(call gate_sim,$(CHECKS)/xcheck/$*/files.f,xcheck_tb,$(CHECKS)/xcheck/$*/sim.log)
	@$(call gate_verdict,$(CHECKS)/xcheck/$*/sim.log,XCHECK PASS)

# Targets that the sign-off command does not measure
targets:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 flow/check_targets.py | tee $(CHECKS)/targets.log

# Each check must fail on a spoilt copy of its input: a scan link left open (the
# chain trace), a scan flop with its enable tied low and a chain one flop longer than
# the netlist's (the simulation), a control flop cut off from its reset, and a
# partition with every RVT cell made SLVT. tests/cases/ir_over holds two reports in the
# sign-off command's format with 0.49% and 1.95% on VSS, so the top's share and the sum
# are over.
SPOILT := $(CHECKS)/spoilt

# $(call must_fail,WHAT,COMMAND)
must_fail = if $(2); then echo "$(1): not caught"; exit 1; else echo "$(1): caught"; fi

scan-sim-spoilt: $(CHECK_CELLS)
	@rm -rf $(SPOILT)/scan && mkdir -p $(SPOILT)/scan/link $(SPOILT)/scan/enable $(SPOILT)/scan/length
	python3 tests/gatelevel/spoil.py $(CHECK_NETLIST_rt_part) $(SPOILT)/scan/link.v open-link
	@$(call must_fail,open scan link,python3 tests/scan/chains.py --netlist $(SPOILT)/scan/link.v \
	    --stitch-log $(CHECK_STITCH_rt_part) --out $(SPOILT)/scan/link > $(SPOILT)/scan/link/chains.log; \
	    grep FAIL $(SPOILT)/scan/link/chains.log; false)
	python3 tests/gatelevel/spoil.py $(CHECK_NETLIST_rt_part) $(SPOILT)/scan/enable.v enable-low
	python3 tests/scan/chains.py --netlist $(SPOILT)/scan/enable.v --out $(SPOILT)/scan/enable > /dev/null
	@$(call gate_files,$(SPOILT)/scan/enable,$(SPOILT)/scan/enable.v,tests/scan/scan_tb.sv)
	-@$(call gate_sim,$(SPOILT)/scan/enable/files.f,scan_tb,$(SPOILT)/scan/enable/sim.log)
	@$(call must_fail,scan enable tied low,$(call gate_verdict,$(SPOILT)/scan/enable/sim.log,SCAN PASS))
	python3 tests/scan/chains.py --netlist $(CHECK_NETLIST_rt_part) --out $(SPOILT)/scan/length > /dev/null
	sed -i '/LENGTH/s/{\([0-9]*\),/{\1 + 1,/' $(SPOILT)/scan/length/chains.svh
	@$(call gate_files,$(SPOILT)/scan/length,$(CHECK_NETLIST_rt_part),tests/scan/scan_tb.sv)
	-@$(call gate_sim,$(SPOILT)/scan/length/files.f,scan_tb,$(SPOILT)/scan/length/sim.log)
	@$(call must_fail,chain 0 one flop longer,$(call gate_verdict,$(SPOILT)/scan/length/sim.log,SCAN PASS))

xcheck-spoilt: $(CHECK_CELLS)
	@rm -rf $(SPOILT)/xcheck && mkdir -p $(SPOILT)/xcheck
	python3 tests/gatelevel/spoil.py $(CHECK_NETLIST_rt_part) $(SPOILT)/xcheck/unreset.v unreset idle
	python3 tests/gatelevel/bench.py $(SPOILT)/xcheck/unreset.v $(SPOILT)/xcheck/dut.svh
	@$(call gate_files,$(SPOILT)/xcheck,$(SPOILT)/xcheck/unreset.v,tests/xcheck/xcheck_tb.sv)
	-@$(call gate_sim,$(SPOILT)/xcheck/files.f,xcheck_tb,$(SPOILT)/xcheck/sim.log)
	@$(call must_fail,control flop without reset,$(call gate_verdict,$(SPOILT)/xcheck/sim.log,XCHECK PASS))

targets-spoilt:
	@rm -rf $(SPOILT)/targets && mkdir -p $(SPOILT)/targets
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/part/6_final.def > $(SPOILT)/targets/6_final.def
	python3 flow/check_targets.py --part-def $(SPOILT)/targets/6_final.def > $(SPOILT)/targets/check.log || true
	@$(call must_fail,SLVT cells,! grep 'FAIL  rt_part: SLVT' $(SPOILT)/targets/check.log)
	python3 flow/check_targets.py --signoff tests/cases/ir_over > $(SPOILT)/targets/ir.log || true
	@grep 'IR drop on' $(SPOILT)/targets/ir.log
	@$(call must_fail,IR drop over 2.4% on VSS,! grep -q 'FAIL  IR drop on VSS.*0.490 + 1.950' $(SPOILT)/targets/ir.log)
