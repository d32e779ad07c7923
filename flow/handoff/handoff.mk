# Hand-off package for the shader cluster, and the checks that its abstracts serve it

# The package is built from the final databases as they stand, and nothing here starts
# a layout stage. HANDOFF_TILE and HANDOFF_PART point it at another run's folders.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_TILE ?= $(TILE)
HANDOFF_PART ?= $(PART)
HANDOFF_PART_VIEWS ?= $(HANDOFF_PART)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift off
HANDOFF_ENV = TILE_DIR=$(HANDOFF_TILE) PART_VIEWS=$(HANDOFF_PART_VIEWS)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TILE)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds bumps.csv) \
	$(addprefix $(HANDOFF_PART)/,6_final.v 6_final.spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/rt_part_$(corner).lib)
HANDOFF_ESTIMATE := estimate: the partitions inside rest on typical-only SRAM timing views

# $(call handoff_inputs,FILES): fails on the first missing file
handoff_inputs = for file in $(1); do [ -f $$file ] || { echo "handoff: missing $$file"; exit 1; }; done

# $(call handoff_hashes,PACKAGE,MANIFEST): fails on a file of the manifest that is
# missing or whose sha256 differs
handoff_hashes = manifest=$$(realpath $(2)) && cd $(1) && \
	awk -F'\t' '!/^\#/ && $$1 != "file" { print $$3 "  " $$1 }' $$manifest | sha256sum --check --strict --quiet

.PHONY: handoff handoff-check handoff-check-spoilt

# Views a corner a session, the parent's constraints, the copies and the manifest. The
# bump map of the tile's own build is made here if missing; another run's folder must
# hold its own.
handoff: $(if $(filter $(TILE),$(HANDOFF_TILE)),$(TILE)/bumps.csv)
	@$(call handoff_inputs,$(HANDOFF_INPUTS) flow/tile/bumps.csv flow/tile/pin_order.txt constraints/rt_tile.upf)
	@cmp -s flow/tile/bumps.csv $(HANDOFF_TILE)/bumps.csv || \
	    { echo "handoff: flow/tile/bumps.csv is not the bump map of $(HANDOFF_TILE)"; exit 1; }
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "layout stage: flow/handoff/views.tcl ($$corner) -> $(HANDOFF_WORK)"; \
	    ( $(call layout_stage,flow/handoff/views.tcl,$(HANDOFF_WORK),$(HANDOFF_WORK)/views_$$corner.log,$(HANDOFF_ENV) CORNER=$$corner) ) || exit 1; \
	    echo "layout stage: flow/handoff/constraints.tcl ($$corner) -> $(HANDOFF_WORK)"; \
	    ( $(call layout_stage,flow/handoff/constraints.tcl,$(HANDOFF_WORK),$(HANDOFF_WORK)/constraints_$$corner.log,$(HANDOFF_ENV) CORNER=$$corner) ) || exit 1; \
	done
	cp $(HANDOFF_WORK)/rt_tile.lef $(HANDOFF)/
	@for corner in $(HANDOFF_CORNERS); do \
	    sed '0,/^  comment : "";$$/s//  comment : "$(HANDOFF_ESTIMATE)";/' $(HANDOFF_WORK)/rt_tile_$$corner.lib > $(HANDOFF)/rt_tile_$$corner.lib; \
	    grep -q '^  comment : "estimate' $(HANDOFF)/rt_tile_$$corner.lib || { echo "handoff: rt_tile_$$corner.lib has no comment line to mark"; exit 1; }; \
	    for mode in $(HANDOFF_MODES); do cp $(HANDOFF_WORK)/rt_tile_$${mode}_$$corner.sdc $(HANDOFF)/; done; \
	done
	@{ printf 'corner\tclock\treference_pin\tearly_ps\tlate_ps\n'; \
	  for corner in $(HANDOFF_CORNERS); do tail -n +2 $(HANDOFF_WORK)/rt_tile_$${corner}_arrivals.tsv | sed "s/^/$$corner\t/"; done; \
	} > $(HANDOFF)/clock_arrivals.tsv
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF)/rt_tile.gds
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF)/rt_tile.v
	cp $(HANDOFF_TILE)/6_final.spef $(HANDOFF)/rt_tile.spef
	cp $(HANDOFF_PART)/6_final.v $(HANDOFF)/rt_part.v
	cp $(HANDOFF_PART)/6_final.spef $(HANDOFF)/rt_part.spef
	cp constraints/rt_tile.upf $(HANDOFF)/rt_tile.upf
	cp flow/tile/bumps.csv flow/tile/pin_order.txt $(HANDOFF)/
	python3 flow/handoff/manifest.py $(HANDOFF) flow/handoff/notes.tsv $(HANDOFF_TILE) $(HANDOFF_PART)

# The manifest's hashes, the pins against the final DEF and the pin order, the harness
# against flat timing at every corner, and no negative slack in the parent's view of
# any mode. Only the functional mode has a timing model, so the shift and off modes are
# judged on flat timing alone. Every step runs; the status counts them all.
handoff-check:
	@$(call handoff_inputs,$(HANDOFF)/manifest.tsv $(HANDOFF)/rt_tile.lef $(HANDOFF)/bumps.csv $(HANDOFF_TILE)/6_final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rt_tile_$(corner).lib $(HANDOFF)/rt_tile_func_$(corner).sdc))
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	( $(call handoff_hashes,$(HANDOFF),$(HANDOFF)/manifest.tsv) ) \
	    && echo "manifest: every file matches its sha256" || { echo "manifest: files missing or changed"; failed=$$((failed + 1)); }; \
	python3 flow/handoff/check_pins.py $(HANDOFF)/rt_tile.lef $(HANDOFF_TILE)/6_final.def flow/tile/pin_order.txt \
	    $(HANDOFF)/bumps.csv > $(HANDOFF_CHECK)/pins.log || failed=$$((failed + 1)); \
	grep -v '^PASS' $(HANDOFF_CHECK)/pins.log; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run=$${mode}_$$corner; \
	    ( $(call layout_stage,flow/handoff/flat_ports.tcl,$(HANDOFF_CHECK),$(HANDOFF_CHECK)/flat_$$run.log,$(HANDOFF_ENV) MODE=$$mode CORNER=$$corner) ) \
	        || { failed=$$((failed + 1)); continue; }; \
	    if [ $$mode != func ]; then \
	        python3 flow/handoff/compare_slack.py $$corner/$$mode $(HANDOFF_CHECK)/flat_$$run.tsv $(HANDOFF_CHECK)/flat_$${run}_nocrpr.tsv \
	            | tee $(HANDOFF_CHECK)/compare_$$run.log; \
	        [ $${PIPESTATUS[0]} = 0 ] || failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    ( $(call layout_stage,flow/handoff/harness.tcl,$(HANDOFF_CHECK)/harness,$(HANDOFF_CHECK)/harness_$$run.log,LEF=$(HANDOFF)/rt_tile.lef \
	        LIB=$(HANDOFF)/rt_tile_$$corner.lib SDC=$(HANDOFF)/rt_tile_$$run.sdc MODE=$$mode CORNER=$$corner) ) \
	        || { failed=$$((failed + 1)); continue; }; \
	    python3 flow/handoff/compare_slack.py $$corner/$$mode $(HANDOFF_CHECK)/flat_$$run.tsv $(HANDOFF_CHECK)/flat_$${run}_nocrpr.tsv \
	        $(HANDOFF_CHECK)/harness/harness_$$run.tsv | tee $(HANDOFF_CHECK)/compare_$$run.log; \
	    [ $${PIPESTATUS[0]} = 0 ] || failed=$$((failed + 1)); \
	done; done; \
	echo "handoff-check: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# Each check on a spoilt copy: a manifest hash changed, a pin moved by half a micron, a
# pin renamed, the clock-to-output delays of nreq_valid raised by 50 ps in the slow
# model, a slack file with a word for a number, and res_valid's setup slack set to
# -1 ps in both the harness and the flat timing, which agree, and fill_ready at -1 ps in
# the off mode's flat timing
HANDOFF_SPOILT := $(HANDOFF_CHECK)/spoilt

# $(call handoff_must_fail,WHAT,COMMAND)
handoff_must_fail = if $(2); then echo "$(1): not caught"; exit 1; else echo "$(1): caught"; fi

handoff-check-spoilt:
	@$(call handoff_inputs,$(HANDOFF)/rt_tile.lef $(HANDOFF)/rt_tile_SS.lib $(HANDOFF_CHECK)/flat_func_SS.tsv $(HANDOFF_CHECK)/flat_func_SS_nocrpr.tsv \
	    $(HANDOFF_CHECK)/harness/harness_func_SS.tsv)
	@rm -rf $(HANDOFF_SPOILT) && mkdir -p $(HANDOFF_SPOILT)
	sed 's/^\(pin_order.txt\t[0-9]*\t\)[0-9a-f]*/\10000000000000000000000000000000000000000000000000000000000000000/' $(HANDOFF)/manifest.tsv > $(HANDOFF_SPOILT)/manifest.tsv
	@$(call handoff_must_fail,pin_order.txt with another hash,( $(call handoff_hashes,$(HANDOFF),$(HANDOFF_SPOILT)/manifest.tsv) ))
	python3 flow/handoff/spoil.py move $(HANDOFF)/rt_tile.lef $(HANDOFF_SPOILT)/moved.lef ray_valid 0.5
	@$(call handoff_must_fail,ray_valid moved east,python3 flow/handoff/check_pins.py $(HANDOFF_SPOILT)/moved.lef \
	    $(HANDOFF_TILE)/6_final.def flow/tile/pin_order.txt $(HANDOFF)/bumps.csv > $(HANDOFF_SPOILT)/moved.log; \
	    status=$$?; grep '^FAIL' $(HANDOFF_SPOILT)/moved.log; [ $$status = 0 ])
	python3 flow/handoff/spoil.py rename $(HANDOFF)/rt_tile.lef $(HANDOFF_SPOILT)/renamed.lef res_valid res_vld
	@$(call handoff_must_fail,res_valid renamed,python3 flow/handoff/check_pins.py $(HANDOFF_SPOILT)/renamed.lef \
	    $(HANDOFF_TILE)/6_final.def flow/tile/pin_order.txt $(HANDOFF)/bumps.csv > $(HANDOFF_SPOILT)/renamed.log; \
	    status=$$?; grep '^FAIL' $(HANDOFF_SPOILT)/renamed.log; [ $$status = 0 ])
	python3 flow/handoff/spoil.py delay $(HANDOFF)/rt_tile_SS.lib $(HANDOFF_SPOILT)/rt_tile_SS.lib nreq_valid 50
	@$(call layout_stage,flow/handoff/harness.tcl,$(HANDOFF_SPOILT),$(HANDOFF_SPOILT)/harness_SS.log,LEF=$(HANDOFF)/rt_tile.lef \
	    LIB=$(HANDOFF_SPOILT)/rt_tile_SS.lib SDC=$(HANDOFF)/rt_tile_func_SS.sdc MODE=func CORNER=SS)
	@$(call handoff_must_fail,nreq_valid 50 ps slower,python3 flow/handoff/compare_slack.py SS $(HANDOFF_CHECK)/flat_func_SS.tsv \
	    $(HANDOFF_CHECK)/flat_func_SS_nocrpr.tsv $(HANDOFF_SPOILT)/harness_func_SS.tsv > $(HANDOFF_SPOILT)/compare_SS.log; \
	    status=$$?; grep -E '^(FAIL|HARNESS)' $(HANDOFF_SPOILT)/compare_SS.log; [ $$status = 0 ])
	sed 's/^\(ray_valid\tinput\t\)[^\t]*/\1late/' $(HANDOFF_SPOILT)/harness_func_SS.tsv > $(HANDOFF_SPOILT)/unreadable.tsv
	@$(call handoff_must_fail,a slack that is not a number,python3 flow/handoff/compare_slack.py SS $(HANDOFF_CHECK)/flat_func_SS.tsv \
	    $(HANDOFF_CHECK)/flat_func_SS_nocrpr.tsv $(HANDOFF_SPOILT)/unreadable.tsv > $(HANDOFF_SPOILT)/unreadable.log; \
	    status=$$?; grep -E '^(FAIL|HARNESS)' $(HANDOFF_SPOILT)/unreadable.log; [ $$status = 0 ])
	sed 's/^\(res_valid\toutput\t\)[^\t]*/\1-1.00/' $(HANDOFF_CHECK)/flat_func_SS_nocrpr.tsv > $(HANDOFF_SPOILT)/negative_flat.tsv
	sed 's/^\(res_valid\toutput\t\)[^\t]*/\1-1.00/' $(HANDOFF_CHECK)/harness/harness_func_SS.tsv > $(HANDOFF_SPOILT)/negative_harness.tsv
	@$(call handoff_must_fail,res_valid at -1 ps in both views,python3 flow/handoff/compare_slack.py SS $(HANDOFF_CHECK)/flat_func_SS.tsv \
	    $(HANDOFF_SPOILT)/negative_flat.tsv $(HANDOFF_SPOILT)/negative_harness.tsv > $(HANDOFF_SPOILT)/negative.log; \
	    status=$$?; grep -E '^(NEGATIVE|HARNESS)' $(HANDOFF_SPOILT)/negative.log; [ $$status = 0 ])
	sed 's/^\(fill_ready\toutput\t\)[^\t]*/\1-1.00/' $(HANDOFF_CHECK)/flat_off_SS_nocrpr.tsv > $(HANDOFF_SPOILT)/negative_off.tsv
	@$(call handoff_must_fail,fill_ready at -1 ps in the off mode,python3 flow/handoff/compare_slack.py SS/off $(HANDOFF_CHECK)/flat_off_SS.tsv \
	    $(HANDOFF_SPOILT)/negative_off.tsv > $(HANDOFF_SPOILT)/negative_off.log; \
	    status=$$?; grep -E '^(NEGATIVE|FLAT)' $(HANDOFF_SPOILT)/negative_off.log; [ $$status = 0 ])
