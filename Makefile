# Ray traversal tile: synthesis, partition floorplan and placement, sign-off runs
#
# Each stage restarts only when the content of its inputs changes: a stamp file holds
# the hashes of the inputs and is rewritten only when they differ, so its date moves
# with the content and make's date rule does the rest.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk
-include tools/sim.mk

LANES ?= 3
BUILD := build
PART := $(BUILD)/part
TILE := $(BUILD)/tile
SIGNOFF_OUT := $(BUILD)/signoff

PART_RTL := rtl/common/rt_clock_gate.v rtl/common/rt_rf_64x64.v $(wildcard rtl/common/rt_sram_*.v) $(wildcard rtl/part/*.v)
TILE_RTL := $(wildcard rtl/common/*.v) rtl/part/rt_part.v $(wildcard rtl/top/*.v)
SRAM_LIBS := $(foreach sram,fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
PART_FLOW := flow/part/settings.tcl flow/common/design.tcl flow/common/scan.tcl tools/layout_hooks.tcl

# $(call stamp,STAMP,FILES,WORDS): the hashes of FILES and the WORDS, rewritten on change
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage inputs changed: $(1)"; fi
endef

.PHONY: help FORCE
help:
	@echo "make part-place    partition: synthesis, floorplan, scan swap, global placement"
	@echo "make part-equiv    partition: placed netlist against the RTL"
	@echo "make part-check    partition: floorplan and scan targets on the placed design"
	@echo "make part-early    partition: sign-off constraint and tap checks on the placed DEF"
	@echo "make tile-synth    top: synthesis with the partition as a black box"
	@echo "make tile-place    top: partition views, floorplan, grid, scan, global placement"
	@echo "make tile-timing   top: timing at placement in the implementation and functional views"
	@echo "make tile-check    top: floorplan targets, pin order and bump map on the placed tile"
	@echo "make tile-early    top: sign-off constraint checks on the synthesized netlist"
	@echo "make design        both levels: sign-off lock, design and bench"
	@echo "make ci            all of the above, as CI runs it"
	@echo "make signoff       both levels to GDS, the sign-off command on each, own checks,"
	@echo "                   hand-off package; fails unless both verdicts are SIGNOFF PASS"
	@echo "make model         Murphi models of the miss, fill and credit rules (not in CI)"
	@echo "make versions      versions of the implementation tools"

FORCE:

versions:
	@$(tool_versions)

# SRAM Liberty without internal power, for the power and drop runs
$(BUILD)/flow/stamps/sram_libs: FORCE
	$(call stamp,$@,$(SRAM_LIBS) flow/common/sram_power_views.tcl)
$(BUILD)/flow/lib/.done: $(BUILD)/flow/stamps/sram_libs
	tclsh flow/common/sram_power_views.tcl $(BUILD)/flow/lib $(SRAM_LIBS)
	@touch $@
sram-libs: $(BUILD)/flow/lib/.done

# Partition synthesis
$(PART)/stamps/synth: FORCE
	$(call stamp,$@,$(PART_RTL) $(wildcard constraints/rt_part/*.sdc) tools/synth.tcl,LANES=$(LANES))
$(PART)/synth/rt_part.v: $(PART)/stamps/synth
	@echo "synthesize: rt_part -> $(PART)/synth"
	@rm -rf $(PART)/synth/rtl && mkdir -p $(PART)/synth/rtl && cp --parents $(PART_RTL) $(PART)/synth/rtl/
	@$(call synthesize,rt_part,$(PART)/synth,constraints/rt_part/impl.sdc,LANES=$(LANES),,$(addprefix $(PART)/synth/rtl/,$(PART_RTL)))
part-synth: $(PART)/synth/rt_part.v

# Partition floorplan: core, SRAMs, keep-outs, taps, power grid, pins
$(PART)/stamps/floorplan: $(PART)/synth/rt_part.v FORCE
	$(call stamp,$@,$< $(PART_FLOW) flow/part/floorplan.tcl $(wildcard constraints/rt_part/*.sdc))
$(PART)/1_floorplan.odb: $(PART)/stamps/floorplan
	@echo "layout stage: flow/part/floorplan.tcl -> $(PART)"
	@$(call layout_stage,flow/part/floorplan.tcl,$(PART),$(PART)/1_floorplan.log,NETLIST=$(PART)/synth/rt_part.v)
part-floorplan: $(PART)/1_floorplan.odb

# Partition scan swap
$(PART)/stamps/scan: $(PART)/1_floorplan.odb FORCE
	$(call stamp,$@,$(PART)/1_floorplan.def $(PART_FLOW) flow/part/scan.tcl)
$(PART)/2_scan.odb: $(PART)/stamps/scan
	@echo "layout stage: flow/part/scan.tcl -> $(PART)"
	@$(call layout_stage,flow/part/scan.tcl,$(PART),$(PART)/2_scan.log)
part-scan: $(PART)/2_scan.odb

# Partition global placement with chain stitching
$(PART)/stamps/place: $(PART)/2_scan.odb FORCE
	$(call stamp,$@,$(PART)/2_scan.def $(PART_FLOW) flow/part/place.tcl flow/part/report.tcl flow/common/check_log.sh $(wildcard constraints/rt_part/*.sdc))
$(PART)/3_place.odb: $(PART)/stamps/place
	@echo "layout stage: flow/part/place.tcl -> $(PART)"
	@$(call layout_stage,flow/part/place.tcl,$(PART),$(PART)/3_place.log)
	@echo "layout stage: flow/part/report.tcl -> $(PART)"
	@$(call layout_stage,flow/part/report.tcl,$(PART),$(PART)/3_place_report.log,STAGE=3_place)
	flow/common/check_log.sh $(PART)/3_place.log $(PART)/3_place_check_setup.rpt || { rm -f $@; exit 1; }
	flow/common/check_log.sh $(PART)/3_place_report.log $(PART)/3_place_check_setup.rpt || { rm -f $@; exit 1; }
part-place: $(PART)/3_place.odb

$(PART)/3_place.png: $(PART)/3_place.odb
	DEF=$(PART)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(PART)/picture.log 2>&1
part-picture: $(PART)/3_place.png

# Partition equivalence: placed netlist (scan stitched) against the RTL that synthesis
# read, which synthesis keeps a copy of
$(PART)/equiv/pass: $(PART)/3_place.odb
	@echo "equivalence: rt_part -> $(PART)/equiv"
	@$(call equivalence,rt_part,$(PART)/equiv,$(PART)/3_place.v,$(PART)/synth/stages,LANES=$(LANES),$(addprefix $(PART)/synth/rtl/,$(PART_RTL)),$(SRAM_LIBS))
	@touch $@
part-equiv: $(PART)/equiv/pass

# Partition floorplan and scan targets
part-check: $(PART)/3_place.odb
	python3 flow/check_floorplan.py flow/part/settings.tcl $(PART)/2_scan.def $(PART)/3_place.def

# Top synthesis, the partition a black box
$(TILE)/stamps/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_LAYOUT_SDC) tools/synth.tcl)
$(TILE)/synth/rt_tile.v: $(TILE)/stamps/synth
	@echo "synthesize: rt_tile -> $(TILE)/synth"
	@rm -rf $(TILE)/synth/rtl && mkdir -p $(TILE)/synth/rtl && cp --parents $(TILE_RTL) $(TILE)/synth/rtl/
	@$(call synthesize,rt_tile,$(TILE)/synth,constraints/rt_tile/impl.sdc,,rt_part,$(addprefix $(TILE)/synth/rtl/,$(TILE_RTL)))
tile-synth: $(TILE)/synth/rt_tile.v

include flow/part/backend.mk
include flow/tile/tile.mk
include flow/tile/backend.mk
include checks.mk
include flow/handoff/handoff.mk

# Sign-off runs
part-early: $(PART)/3_place.odb sram-libs
	signoff run signoff/rt_part.toml --early $(PART)/3_place.def --out $(SIGNOFF_OUT)/rt_part.early
tile-early: $(TILE)/synth/rt_tile.v $(TILE)/part_views/rt_part.lef sram-libs
	signoff run signoff/rt_tile.toml --early $(TILE)/synth/rt_tile.v --out $(SIGNOFF_OUT)/rt_tile.early
# Both levels side by side, six cores each; the mutant runs are most of the time. Coverage
# joined at the RTL freeze.
DESIGN_CHECKS := lock,design,bench,mutants,coverage
design: sram-libs
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run signoff/rt_part.toml --only $(DESIGN_CHECKS) -j 6 --out $(SIGNOFF_OUT)/rt_part.design > $(SIGNOFF_OUT)/rt_part.design.log 2>&1 & part=$$!; \
	signoff run signoff/rt_tile.toml --only $(DESIGN_CHECKS) -j 6 --out $(SIGNOFF_OUT)/rt_tile.design > $(SIGNOFF_OUT)/rt_tile.design.log 2>&1 & tile=$$!; \
	wait $$part || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF_OUT)/rt_part.design.log $(SIGNOFF_OUT)/rt_tile.design.log; \
	exit $$status

# Each CI check runs even when an earlier one failed; the status counts them all.
CI_CHECKS := design check-scope part-place part-picture part-check part-equiv part-early tile-early tile-timing tile-check
ci:
	@passed=0; failed=0; \
	for target in $(CI_CHECKS); do \
	    echo "=== make $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== make $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off from a clean checkout: both levels to GDS, the sign-off command on the
# partition and then on the tile (whose levels check reads the partition's run), and the
# own checks on the final netlists, then the hand-off package and its checks. Every step
# runs; the status counts them all. A level counts as failed unless its verdict line is
# SIGNOFF PASS, since SIGNOFF OPEN exits 0.
SIGNOFF_JOBS ?= 6
SIGNOFF_LEVELS := rt_part rt_tile
OWN_SIGNOFF_CHECKS := scan-sim xcheck targets offon flat-timing isolation m4-tips
signoff: sram-libs
	@mkdir -p $(SIGNOFF_OUT); failed=0; \
	$(MAKE) --no-print-directory part-views tile-finish || failed=$$((failed + 1)); \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level 2>&1 \
	        | tee $(SIGNOFF_OUT)/$$level.log; \
	done; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -f checks.mk $$check || { failed=$$((failed + 1)); echo "=== $$check failed"; }; \
	done; \
	$(MAKE) --no-print-directory handoff || { failed=$$((failed + 1)); echo "=== handoff failed"; }; \
	$(MAKE) --no-print-directory handoff-check || { failed=$$((failed + 1)); echo "=== handoff-check failed"; }; \
	verdicts=$$($(MAKE) --no-print-directory -s signoff-verdicts); echo "$$verdicts"; \
	failed=$$((failed + $$(echo "$$verdicts" | grep -vc ': SIGNOFF PASS'))); \
	echo "sign-off: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# Each level's verdict line, one line a level; fails unless every one is SIGNOFF PASS.
# signoff-verdicts-spoilt gives it a tile whose run ended SIGNOFF OPEN.
signoff-verdicts:
	@failed=0; for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$$level.log 2>/dev/null | grep '^SIGNOFF '); \
	    echo "$$level: $${verdict:-no verdict line}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; [ $$failed -eq 0 ]

VERDICTS_SPOILT := $(BUILD)/checks/spoilt/verdicts
signoff-verdicts-spoilt:
	@rm -rf $(VERDICTS_SPOILT) && mkdir -p $(VERDICTS_SPOILT)
	@printf 'PASS  slack\nSIGNOFF PASS rt_part (signed off)\n' > $(VERDICTS_SPOILT)/rt_part.log
	@printf 'OPEN  gatesim\nSIGNOFF OPEN rt_tile (not signed off): 27 passed\n' > $(VERDICTS_SPOILT)/rt_tile.log
	@if $(MAKE) --no-print-directory -s signoff-verdicts SIGNOFF_OUT=$(VERDICTS_SPOILT) > $(VERDICTS_SPOILT)/out.txt; \
	then echo "tile at SIGNOFF OPEN: not caught"; exit 1; fi
	@cat $(VERDICTS_SPOILT)/out.txt
	@[ "$$(grep -vc ': SIGNOFF PASS' $(VERDICTS_SPOILT)/out.txt)" = 1 ] && echo "tile at SIGNOFF OPEN: caught, counted as 1 failed step"

.PHONY: versions sram-libs part-synth part-floorplan part-scan part-place part-picture part-equiv part-check tile-synth part-early tile-early design ci signoff \
	signoff-verdicts signoff-verdicts-spoilt

# Protocol models, outside CI: needs the rumur package
model:
	model/murphi/run.sh all
.PHONY: model

# README pictures: the routed partition and tile, scaled down and reduced to 32 colours
readme-image: build/part/6_final.png build/tile/6_final.png
	convert build/part/6_final.png -resize 360x -colors 32 PNG8:doc/images/rt_part_routed.png
	convert build/tile/6_final.png -resize 520x -colors 32 PNG8:doc/images/rt_tile_routed.png
.PHONY: readme-image
