# Own sign-off checks: scan shift through every chain, reset from all-X and the off/on
# run on the final netlists, flat timing across both levels, and the targets that the
# sign-off command does not measure. Include from the Makefile, or run from the project
# root with make -f checks.mk.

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
	$(addprefix scan-sim-,$(LEVELS)) $(addprefix xcheck-,$(LEVELS)) \
	offon offon-spoilt flat-timing flat-timing-rt_tile flat-timing-rt_part flat-timing-estimate flat-timing-spoilt \
	isolation isolation-spoilt check-scope check-scope-spoilt

own-checks: scan-sim xcheck targets offon flat-timing isolation m4-tips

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

# Off/on run: the bench's offon run on the final netlists, with the partitions' supply
# modelled by tests/offon. The tile's newest netlist stands in until it is routed.
OFFON := $(CHECKS)/offon
OFFON_TILE_NETLIST ?= $(firstword $(wildcard build/tile/6_final.v build/tile/4_cts.v build/tile/2_place.v))

# $(call offon_files,DIR,TILE_NETLIST): the simulator's file list
offon_files = { printf '%s\n' -Itb $(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_NETLIST_rt_part) $(2); \
	cat tb/bench.f; printf '%s\n' tests/offon/offon_watch.sv $(1)/rt_part_power.sv; } > $(1)/files.f

# $(call offon_verdict,LOG): the run's verdict lines; fails unless the bench and the
# supply watch both passed
offon_verdict = grep -hE '^(OFFON|BENCH (PASS|FAIL)|FIGURE|rays )' $(1) | tail -n 12; cat $(1).time; \
	grep -q '^BENCH PASS$$' $(1) && grep -q '^OFFON PASS$$' $(1) && ! grep -qE '^(BENCH|OFFON) FAIL' $(1)

offon: $(CHECK_CELLS)
	@rm -rf $(OFFON) && mkdir -p $(OFFON)
	@echo "offon: tile netlist $(OFFON_TILE_NETLIST)"
	python3 tests/offon/power_model.py $(CHECK_NETLIST_rt_part) $(OFFON)/rt_part_power.sv
	@$(call offon_files,$(OFFON),$(OFFON_TILE_NETLIST))
	-@$(call offon_sim,$(OFFON)/files.f,$(OFFON)/sim.log)
	@$(call offon_verdict,$(OFFON)/sim.log)

# Flat timing: both levels' netlists and parasitics in one session a mode and corner
FLAT := $(CHECKS)/flat
FLAT_MODES := func shift off
FLAT_CORNERS := SS TT FF
FLAT_PARTITIONS := 0 1 2 3 4 5 6 7
FLAT_PART_NETLIST ?= build/part/6_final.v
FLAT_PART_SPEF ?= build/part/6_final.spef
FLAT_TILE_NETLIST ?= $(firstword $(wildcard build/tile/6_final.v build/tile/4_cts.v build/tile/2_place.v))
FLAT_TILE_SPEF ?= build/tile/6_final.spef
FLAT_SRAM_LIBS ?= build/flow/lib

FLAT_TOP_rt_tile := rt_tile
FLAT_NETLISTS_rt_tile = $(FLAT_PART_NETLIST) $(FLAT_TILE_NETLIST)
FLAT_SPEFS_rt_tile = . $(FLAT_TILE_SPEF) $(foreach index,$(FLAT_PARTITIONS),u_part_$(index) $(FLAT_PART_SPEF))
FLAT_TOP_rt_part := rt_part
FLAT_NETLISTS_rt_part = $(FLAT_PART_NETLIST)
FLAT_SPEFS_rt_part = . $(FLAT_PART_SPEF)

# $(call flat_env,TOP,NETLISTS,SPEFS,MODE,CORNER,OUT_DIR[,SDC]): one session's settings
flat_env = FLAT_TOP=$(1) FLAT_NETLISTS="$(2)" FLAT_SPEFS="$(3)" FLAT_MODE=$(4) FLAT_CORNER=$(5) \
	FLAT_SDC=$(or $(7),constraints/$(1)/$(4).sdc) FLAT_SRAM_LIBS=$(FLAT_SRAM_LIBS) FLAT_OUT=$(6)

flat-timing: flat-timing-rt_tile

# Every mode and corner of one level; the partition alone is compared with its own
# sign-off run
flat-timing-rt_tile flat-timing-rt_part: flat-timing-%:
	@rm -rf $(FLAT)/$* && mkdir -p $(FLAT)/$*
	@echo "flat timing of $*: $(FLAT_NETLISTS_$*)"
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call flat_timing,$(call flat_env,$(FLAT_TOP_$*),$(FLAT_NETLISTS_$*),$(FLAT_SPEFS_$*),$$mode,$$corner,$(FLAT)/$*),$(FLAT)/$*/$${mode}_$$corner.log) \
	        || status=1; \
	done; done; exit $$status

# The unrouted top with stand-in parasitics from a global route of its database. Its
# figures are estimates, never a pass of flat-timing.
FLAT_ESTIMATE := $(CHECKS)/flat_estimate
FLAT_ESTIMATE_DB ?= $(basename $(FLAT_TILE_NETLIST)).odb

flat-timing-estimate:
	@rm -rf $(FLAT_ESTIMATE) && mkdir -p $(FLAT_ESTIMATE)
	@$(call flat_estimate,DB=$(FLAT_ESTIMATE_DB) SPEF=$(FLAT_ESTIMATE)/rt_tile.spef PART_VIEWS=build/part/views,$(FLAT_ESTIMATE)/spef.log)
	$(MAKE) --no-print-directory -f checks.mk flat-timing-rt_tile FLAT=$(FLAT_ESTIMATE) FLAT_TILE_SPEF=$(FLAT_ESTIMATE)/rt_tile.spef

# Each check must fail on a spoilt copy of its input: a scan link left open (the
# chain trace), a scan flop with its enable tied low, a chain one flop longer than
# the netlist's and a tile whose regulator enable test mode no longer holds high (the
# simulation), a control flop cut off from its reset, and a
# partition with every RVT cell made SLVT. tests/cases/ir_over holds two reports in the
# sign-off command's format with 0.49% and 1.95% on VSS, so the top's share and the sum
# are over.
SPOILT := $(CHECKS)/spoilt

# $(call must_fail,WHAT,COMMAND)
must_fail = if $(2); then echo "$(1): not caught"; exit 1; else echo "$(1): caught"; fi

scan-sim-spoilt: $(CHECK_CELLS)
	@rm -rf $(SPOILT)/scan && mkdir -p $(SPOILT)/scan/link $(SPOILT)/scan/enable $(SPOILT)/scan/length $(SPOILT)/scan/power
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
	python3 tests/gatelevel/spoil.py $(CHECK_NETLIST_rt_tile) $(SPOILT)/scan/power.v test-low rt_pwr_en
	python3 tests/scan/chains.py --netlist $(SPOILT)/scan/power.v $(addprefix --block ,$(CHECK_BLOCKS_rt_tile)) \
	    --stitch-log $(CHECK_STITCH_rt_tile) --out $(SPOILT)/scan/power > /dev/null
	@$(call gate_files,$(SPOILT)/scan/power,$(CHECK_BLOCKS_rt_tile) $(SPOILT)/scan/power.v,tests/scan/scan_tb.sv)
	-@$(call gate_sim,$(SPOILT)/scan/power/files.f,scan_tb,$(SPOILT)/scan/power/sim.log)
	@$(call must_fail,regulator enable not held by test mode,$(call gate_verdict,$(SPOILT)/scan/power/sim.log,SCAN PASS))
	@grep '^FAIL rt_pwr_en' $(SPOILT)/scan/power/sim.log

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

# The off/on run with the clamp on u_part_0's nreq_valid held open
offon-spoilt: $(CHECK_CELLS)
	@rm -rf $(SPOILT)/offon && mkdir -p $(SPOILT)/offon
	python3 tests/offon/open_clamp.py $(OFFON_TILE_NETLIST) $(SPOILT)/offon/open_clamp.v 0 nreq_valid
	python3 tests/offon/power_model.py $(CHECK_NETLIST_rt_part) $(SPOILT)/offon/rt_part_power.sv
	@$(call offon_files,$(SPOILT)/offon,$(SPOILT)/offon/open_clamp.v)
	-@$(call offon_sim,$(SPOILT)/offon/files.f,$(SPOILT)/offon/sim.log)
	@$(call must_fail,clamp held open,$(call offon_verdict,$(SPOILT)/offon/sim.log))

# Flat timing on spoilt inputs, each in one session of the partition alone (func, SS),
# and the tile without the top's SPEF
FLAT_SPOILT := $(SPOILT)/flat
flat_spoilt_part = $(call flat_timing,$(call flat_env,rt_part,$(1),$(2),func,SS,$(FLAT_SPOILT)/$(4),$(3)),$(FLAT_SPOILT)/$(4).log)

flat-timing-spoilt:
	@rm -rf $(FLAT_SPOILT) && mkdir -p $(FLAT_SPOILT)
	@$(call must_fail,top SPEF missing,$(call flat_timing,$(call flat_env,rt_tile,$(FLAT_NETLISTS_rt_tile),. $(FLAT_SPOILT)/none.spef $(wordlist 3,99,$(FLAT_SPEFS_rt_tile)),func,SS,$(FLAT_SPOILT)/no_top_spef),$(FLAT_SPOILT)/no_top_spef.log))
	awk '/^\*D_NET/ && !done { skip = 1; done = 1 } !skip; skip && /^\*END/ { skip = 0 }' $(FLAT_PART_SPEF) > $(FLAT_SPOILT)/net_left_out.spef
	@$(call must_fail,one net left out of the SPEF,$(call flat_spoilt_part,$(FLAT_PART_NETLIST),. $(FLAT_SPOILT)/net_left_out.spef,,net_left_out))
	awk '/^\*RES/ && !done { print "1 *1:1 this line is not SPEF"; done = 1 } 1' $(FLAT_PART_SPEF) > $(FLAT_SPOILT)/bad_line.spef
	@$(call must_fail,a line that is not SPEF,$(call flat_spoilt_part,$(FLAT_PART_NETLIST),. $(FLAT_SPOILT)/bad_line.spef,,bad_line))
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(FLAT_PART_NETLIST) > $(FLAT_SPOILT)/unknown_cell.v
	@$(call must_fail,a cell in no Liberty file,$(call flat_spoilt_part,$(FLAT_SPOILT)/unknown_cell.v,. $(FLAT_PART_SPEF),,unknown_cell))
	sed 's/-period 909/-period 850/' constraints/rt_part/func.sdc > $(FLAT_SPOILT)/fast_clock.sdc
	@$(call must_fail,clk at 850 ps,$(call flat_spoilt_part,$(FLAT_PART_NETLIST),. $(FLAT_PART_SPEF),$(FLAT_SPOILT)/fast_clock.sdc,fast_clock))
	grep -v 'idle ev_\*' constraints/rt_part/interface.sdc > $(FLAT_SPOILT)/open_outputs_interface.sdc
	sed 's|constraints/rt_part/interface.sdc|$(FLAT_SPOILT)/open_outputs_interface.sdc|' constraints/rt_part/func.sdc > $(FLAT_SPOILT)/open_outputs.sdc
	@$(call must_fail,status outputs without a delay,$(call flat_spoilt_part,$(FLAT_PART_NETLIST),. $(FLAT_PART_SPEF),$(FLAT_SPOILT)/open_outputs.sdc,open_outputs))

# Isolation of the partitions in the final tile: clamps first on every partition output,
# driven by the partition's own isolation flop, on the always-on rails
ISOLATION := $(CHECKS)/isolation
ISOLATION_NETLIST ?= $(CHECK_NETLIST_rt_tile)
ISOLATION_DEF ?= $(basename $(ISOLATION_NETLIST)).def
ISOLATION_PART_LEF ?= build/part/views/rt_part.lef

# $(call isolation_check,NETLIST,DEF,LOG)
isolation_check = python3 flow/check_isolation.py --netlist $(1) --def $(2) --part-lef $(ISOLATION_PART_LEF) \
	--upf constraints/rt_tile.upf > $(3) 2>&1

isolation:
	@rm -rf $(ISOLATION) && mkdir -p $(ISOLATION)
	@echo "isolation: $(ISOLATION_NETLIST) $(ISOLATION_DEF)"
	-@$(call isolation_check,$(ISOLATION_NETLIST),$(ISOLATION_DEF),$(ISOLATION)/check.log)
	@cat $(ISOLATION)/check.log
	@grep -q '^check_isolation: all passed$$' $(ISOLATION)/check.log

# The clamp gate on u_part_0's nreq_valid taken out of the netlist, the same gate held
# open, and the same gate flipped in its row in the DEF; each must fail for its own reason.
ISOLATION_SPOILT := $(SPOILT)/isolation
isolation_caught = ! { grep -q '^check_isolation: [0-9]* failed$$' $(1) && grep -q $(2) $(1); }

isolation-spoilt:
	@rm -rf $(ISOLATION_SPOILT) && mkdir -p $(ISOLATION_SPOILT)
	python3 flow/spoil_isolation.py remove $(ISOLATION_NETLIST) $(ISOLATION_SPOILT)/removed.v 0 nreq_valid
	-@$(call isolation_check,$(ISOLATION_SPOILT)/removed.v,$(ISOLATION_DEF),$(ISOLATION_SPOILT)/removed.log)
	@grep -h '^FAIL' $(ISOLATION_SPOILT)/removed.log
	@$(call must_fail,clamp removed,$(call isolation_caught,$(ISOLATION_SPOILT)/removed.log,'FAIL  u_part_0: .* u_part_0/nreq_valid: reaches .* before a clamp'))
	python3 tests/offon/open_clamp.py $(ISOLATION_NETLIST) $(ISOLATION_SPOILT)/open.v 0 nreq_valid
	-@$(call isolation_check,$(ISOLATION_SPOILT)/open.v,$(ISOLATION_DEF),$(ISOLATION_SPOILT)/open.log)
	@grep -h '^FAIL' $(ISOLATION_SPOILT)/open.log
	@$(call must_fail,clamp held open,$(call isolation_caught,$(ISOLATION_SPOILT)/open.log,'FAIL  u_part_0: .* u_part_0/nreq_valid: clamp .* is driven from'))
	python3 flow/spoil_isolation.py flip $(ISOLATION_NETLIST) $(ISOLATION_DEF) $(ISOLATION_SPOILT)/flipped.def 0 nreq_valid
	-@$(call isolation_check,$(ISOLATION_NETLIST),$(ISOLATION_SPOILT)/flipped.def,$(ISOLATION_SPOILT)/flipped.log)
	@rm -f $(ISOLATION_SPOILT)/flipped.def
	@grep -h '^FAIL' $(ISOLATION_SPOILT)/flipped.log
	@$(call must_fail,clamp on the ground rail,$(call isolation_caught,$(ISOLATION_SPOILT)/flipped.log,'FAIL  DEF: .* sits on VSS rail'))

# M4 tips over the whole merged tile GDS, beside the sign-off DRC's sampled windows
M4_TIPS := $(CHECKS)/m4_tips
M4_TIPS_GDS ?= build/tile/6_final.gds
M4_TIPS_DEFS ?= build/tile/6_final.def build/part/6_final.def

m4-tips:
	@rm -rf $(M4_TIPS) && mkdir -p $(M4_TIPS)
	set -o pipefail; python3 flow/tile/check_m4_tips.py $(M4_TIPS_GDS) $(M4_TIPS_DEFS) | tee $(M4_TIPS)/check.log

# A top M4 stub 30 nm past a wire's end, and one partition moved 12 nm off its tracks
M4_TIPS_SPOILT := $(SPOILT)/m4_tips

m4-tips-spoilt:
	@rm -rf $(M4_TIPS_SPOILT) && mkdir -p $(M4_TIPS_SPOILT)
	python3 flow/tile/spoil_m4_tips.py tip $(M4_TIPS_GDS) $(M4_TIPS_SPOILT)/tip.gds
	-python3 flow/tile/check_m4_tips.py $(M4_TIPS_SPOILT)/tip.gds $(M4_TIPS_DEFS) > $(M4_TIPS_SPOILT)/tip.log 2>&1
	@grep -h '^FAIL' $(M4_TIPS_SPOILT)/tip.log
	@$(call must_fail,M4 stub 30 nm from a wire end,! grep -q '^FAIL  1 M4 pairs under 40 nm' $(M4_TIPS_SPOILT)/tip.log)
	python3 flow/tile/spoil_m4_tips.py shift $(M4_TIPS_GDS) $(M4_TIPS_SPOILT)/shift.gds
	-python3 flow/tile/check_m4_tips.py $(M4_TIPS_SPOILT)/shift.gds $(M4_TIPS_DEFS) > $(M4_TIPS_SPOILT)/shift.log 2>&1
	@grep -h '^FAIL' $(M4_TIPS_SPOILT)/shift.log
	@$(call must_fail,partition 12 nm off its tracks,! grep -q '^FAIL  .*M4 [0-9]* off its 48 step' $(M4_TIPS_SPOILT)/shift.log)
	@rm -f $(M4_TIPS_SPOILT)/*.gds

.PHONY: m4-tips m4-tips-spoilt

# Scope of the partition's checks in RTL: live from a reset until scan_en rises, and
# again from the next reset on. check-scope raises cache_inv with a ray in the node
# cache during and after a shift, where no check may fire, then runs rays after a reset.
# check-scope-spoilt raises it in functional operation and after the reset that ends a
# shift, where the node cache's check must stop the run as its first error.
SCOPE := $(CHECKS)/scope
SCOPE_SOURCES := $(shell cat tests/unit/scope/files.f 2>/dev/null)
SCOPE_SPOILT_ARGS ?=

$(SCOPE)/obj/sim: tests/unit/scope/files.f $(SCOPE_SOURCES)
	@mkdir -p $(SCOPE)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_check_scope \
	    -f tests/unit/scope/files.f --Mdir $(SCOPE)/obj -o sim > $(SCOPE)/build.log 2>&1 \
	    || { tail -n 20 $(SCOPE)/build.log; exit 1; }

# $(call scope_run,CASE,LOG,PLUSARGS): one case of the harness, at most 10 s; its exit
# status goes to LOG.rc and its wall time to LOG.time
scope_run = /usr/bin/time -f '%e s' -o $(2).time timeout 10 $(SCOPE)/obj/sim +case=$(1) $(3) > $(2) 2>&1; \
	echo $$? > $(2).rc; grep -hE '^(cycle|rays|BENCH|ERROR)|%(Error|Fatal)' $(2); echo "$(1): exit $$(cat $(2).rc), $$(tail -n 1 $(2).time)"

# Line of the node cache's invalidation check, and whether LOG is a failed run whose
# first error is that check, at the edge of the harness's own cache_inv
SCOPE_CHECK_LINE = $(shell grep -n 'assert (entry_used == 8.d0 && !t_valid && !c_valid);' rtl/part/rt_node_cache.v | cut -d: -f1)
scope_caught = [ "$$(cat $(1).rc)" != 0 ] && grep -m 1 -B 1 -E '%(Error|Fatal)|^ERROR|BENCH (PASS|FAIL)' $(1) | tr '\n' ' ' \
	| grep -qE '^cycle [0-9]+: cache_inv .* \[[0-9]+\] %Error: rt_node_cache.v:$(SCOPE_CHECK_LINE): Assertion failed in tb_check_scope.dut.u_node_cache:'

check-scope: $(SCOPE)/obj/sim
	@$(call scope_run,inv_in_shift,$(SCOPE)/inv_in_shift.log)
	@[ "$$(cat $(SCOPE)/inv_in_shift.log.rc)" = 0 ] \
	    && [ "$$(grep -v '^- ' $(SCOPE)/inv_in_shift.log | tail -n 1)" = 'BENCH PASS' ] \
	    && ! grep -qE '%(Error|Fatal)|Assertion failed|^ERROR|BENCH FAIL' $(SCOPE)/inv_in_shift.log

check-scope-spoilt: $(SCOPE)/obj/sim
	@rm -rf $(SCOPE)/spoilt && mkdir -p $(SCOPE)/spoilt
	@[ "$(words $(SCOPE_CHECK_LINE))" = 1 ] || { echo "node cache invalidation check not found in rt_node_cache.v"; exit 1; }
	@$(call scope_run,inv_busy,$(SCOPE)/spoilt/inv_busy.log,$(SCOPE_SPOILT_ARGS))
	@$(call must_fail,cache_inv with a ray in the node cache,! { $(call scope_caught,$(SCOPE)/spoilt/inv_busy.log); })
	@$(call scope_run,inv_after_shift,$(SCOPE)/spoilt/inv_after_shift.log,$(SCOPE_SPOILT_ARGS))
	@$(call must_fail,the same after a shift and a reset,! { $(call scope_caught,$(SCOPE)/spoilt/inv_after_shift.log); })

# Bench faults: one RTL line changed in a copy of rtl/, and the run must end with BENCH
# FAIL and the check's message as its first error
BUILD ?= build
FAULTS := $(BUILD)/faults
FAULT_RTL_FILES := $(wildcard rtl/common/*.v) $(wildcard rtl/part/*.v) $(wildcard rtl/top/*.v)

FAULT_FILE_held := rtl/top/rt_reg_bridge.v
FAULT_LINE_held := 101
FAULT_SED_held := s/held_q <= {HELD_BITS{1.b0}};/;/
FAULT_RUN_held := core_reset
FAULT_MESSAGE_held := RAYS reads [0-9]+ [0-9.]+ ns after rst_n rose, above the [0-9]+ counted since the core reset

FAULT_FILE_settle := rtl/top/rt_dispatch_start.v
FAULT_LINE_settle := 54
FAULT_SED_settle := s/settle_q <= 2.d0;/;/
FAULT_RUN_settle := fabric_reset
FAULT_MESSAGE_settle := dispatch start took [0-9]+ clk cycles from the CTRL write to the first ray

# $(call fault_caught,LOG,MESSAGE)
fault_caught = grep -q '^BENCH FAIL' $(1) && grep -m 1 '^BENCH ERROR' $(1) | grep -qE '$(2)'

.PHONY: bench-faults bench-fault-held bench-fault-settle

bench-faults: bench-fault-held bench-fault-settle

bench-fault-held bench-fault-settle: bench-fault-%:
	@rm -rf $(FAULTS)/$* && mkdir -p $(FAULTS)/$*
	cp -r rtl $(FAULTS)/$*/rtl
	sed -i '$(FAULT_LINE_$*)$(FAULT_SED_$*)' $(FAULTS)/$*/$(FAULT_FILE_$*)
	@diff $(FAULT_FILE_$*) $(FAULTS)/$*/$(FAULT_FILE_$*) > $(FAULTS)/$*/fault.diff; cat $(FAULTS)/$*/fault.diff; \
	    [ "$$(head -n 1 $(FAULTS)/$*/fault.diff)" = "$(FAULT_LINE_$*)c$(FAULT_LINE_$*)" ] && [ "$$(grep -c '^[<>]' $(FAULTS)/$*/fault.diff)" = 2 ] \
	    || { echo "$*: sed did not change exactly line $(FAULT_LINE_$*) of $(FAULT_FILE_$*)"; exit 1; }
	$(MAKE) --no-print-directory -f tools/sim.mk bench-$(FAULT_RUN_$*) SIM_DIR=$(FAULTS)/$* \
	    SIM_RTL_FILES="$(addprefix $(FAULTS)/$*/,$(FAULT_RTL_FILES)) $(wildcard sim/models/*.v)" > $(FAULTS)/$*/build.log 2>&1 \
	    || { tail -n 20 $(FAULTS)/$*/build.log; exit 1; }
	@grep -hE '^BENCH (ERROR|PASS|FAIL)' $(FAULTS)/$*/logs/$(FAULT_RUN_$*).log | head -n 3; \
	    echo "$(FAULT_RUN_$*): exit $$(cat $(FAULTS)/$*/logs/$(FAULT_RUN_$*).log.rc), $$(cat $(FAULTS)/$*/logs/$(FAULT_RUN_$*).time)"
	@$(call must_fail,$* fault in $(FAULT_RUN_$*),! { $(call fault_caught,$(FAULTS)/$*/logs/$(FAULT_RUN_$*).log,$(FAULT_MESSAGE_$*)); })
