# Tile (top level): partition views, floorplan and grid, bumps, placement, timing,
# congestion, pictures and the floorplan check. The Makefile includes this after its
# own variables, the stamp function and the tool functions.

TILE_NETLIST ?= $(TILE)/synth/rt_tile.v
TILE_VIEWS := $(TILE)/part_views
TILE_FLOW := flow/tile/settings.tcl flow/common/design.tcl tools/layout_hooks.tcl
# The layout stages read the implementation view only; the mode files serve the reports.
TILE_LAYOUT_SDC := constraints/rt_tile/impl.sdc constraints/rt_tile/interface.sdc constraints/rt_tile/scan_ports.sdc
TILE_CHECK := python3 flow/tile/check_tile.py flow/tile/settings.tcl $(TILE_VIEWS)/rt_part.lef

# Partition views: abstract LEF and a timing model for each corner, from the placed partition
$(TILE)/stamps/part_views: $(PART)/3_place.odb FORCE
	$(call stamp,$@,$(PART)/3_place.def flow/part/settings.tcl flow/tile/part_views.tcl $(wildcard constraints/rt_part/*.sdc))
$(TILE_VIEWS)/rt_part.lef: $(TILE)/stamps/part_views
	@for corner in SS TT FF; do \
	    echo "layout stage: flow/tile/part_views.tcl ($$corner) -> $(TILE_VIEWS)"; \
	    $(call layout_stage,flow/tile/part_views.tcl,$(TILE_VIEWS),$(TILE_VIEWS)/part_views_$$corner.log,PART_DB=$(PART)/3_place.odb CORNER=$$corner) || exit 1; \
	done
tile-part-views: $(TILE_VIEWS)/rt_part.lef

# Floorplan: outline, partitions, strip rows, keep-outs, taps, pins, power intent, grid
$(TILE)/stamps/floorplan: $(TILE_NETLIST) $(TILE_VIEWS)/rt_part.lef FORCE
	$(call stamp,$@,$(TILE_NETLIST) $(TILE_VIEWS)/rt_part.lef $(TILE_VIEWS)/rt_part_SS.lib $(TILE_FLOW) flow/tile/floorplan.tcl flow/tile/pin_order.txt constraints/rt_tile.upf $(TILE_LAYOUT_SDC))
$(TILE)/1_floorplan.odb: $(TILE)/stamps/floorplan
	@echo "layout stage: flow/tile/floorplan.tcl -> $(TILE)"
	@$(call layout_stage,flow/tile/floorplan.tcl,$(TILE),$(TILE)/1_floorplan.log,NETLIST=$(TILE_NETLIST) PART_VIEWS=$(TILE_VIEWS))
tile-floorplan: $(TILE)/1_floorplan.odb

# Bump map and the feed points under the bumps, from the floorplan's M9 straps
$(TILE)/bumps.csv: $(TILE)/1_floorplan.odb flow/tile/bumps.py
	python3 flow/tile/bumps.py $(TILE)/1_floorplan.def $@ $(TILE)/power_sources.toml
tile-bumps: $(TILE)/bumps.csv

# Global placement with scan swap and stitching
$(TILE)/stamps/place: $(TILE)/1_floorplan.odb FORCE
	$(call stamp,$@,$(TILE)/1_floorplan.def $(TILE_VIEWS)/rt_part_SS.lib $(TILE_VIEWS)/rt_part_FF.lib $(TILE_FLOW) flow/common/scan.tcl flow/tile/place.tcl $(TILE_LAYOUT_SDC))
$(TILE)/2_place.odb: $(TILE)/stamps/place
	@echo "layout stage: flow/tile/place.tcl -> $(TILE)"
	@$(call layout_stage,flow/tile/place.tcl,$(TILE),$(TILE)/2_place.log,PART_VIEWS=$(TILE_VIEWS))
tile-place: $(TILE)/2_place.odb

# Timing at placement in the implementation and functional modes
tile-timing: $(TILE)/2_place.odb
	@for mode in impl func; do \
	    echo "layout stage: flow/tile/report.tcl ($$mode) -> $(TILE)"; \
	    $(call layout_stage,flow/tile/report.tcl,$(TILE),$(TILE)/2_place_$${mode}_report.log,PART_VIEWS=$(TILE_VIEWS) STAGE=2_place MODE=$$mode) || exit 1; \
	    cat $(TILE)/2_place_$${mode}_wns.rpt; \
	    python3 flow/tile/endpoints.py $(TILE)/2_place_$${mode}_endpoints.rpt; \
	done
	flow/common/check_log.sh $(TILE)/2_place.log $(TILE)/2_place_impl_check_setup.rpt
	flow/common/check_log.sh $(TILE)/2_place_impl_report.log $(TILE)/2_place_impl_check_setup.rpt

# Global route: no overflow allowed, and the wires across the strip
$(TILE)/2_place.guide: $(TILE)/2_place.odb flow/tile/congestion.tcl
	@echo "layout stage: flow/tile/congestion.tcl -> $(TILE)"
	@$(call layout_stage,flow/tile/congestion.tcl,$(TILE),$(TILE)/2_place_congestion.log,STAGE=2_place)
tile-congestion: $(TILE)/2_place.guide
	@sed -n '/Final congestion report/,/^Total/p' $(TILE)/2_place_congestion.log
	python3 flow/tile/strip_cut.py $(TILE)/2_place.def $(TILE)/2_place.guide

# Pictures: the placed tile with the strip's cell density, and the upper grid
$(TILE)/2_place.png: $(TILE)/2_place.odb flow/tile/picture.tcl
	DEF=$(TILE)/2_place.def PART_VIEWS=$(TILE_VIEWS) IMAGE=$@ DENSITY=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/picture.tcl > $(TILE)/picture.log 2>&1
	DEF=$(TILE)/2_place.def PART_VIEWS=$(TILE_VIEWS) IMAGE=$(TILE)/2_place_grid.png LAYERS="M7 M8 M9" SUPPLIES=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/picture.tcl >> $(TILE)/picture.log 2>&1
tile-picture: $(TILE)/2_place.png

# Floorplan targets on the placed tile; the committed bump map must be this floorplan's.
# The check must also fail on a copy with one partition and one pin moved.
tile-check: $(TILE)/2_place.guide $(TILE)/bumps.csv
	$(TILE_CHECK) $(TILE)/2_place.def flow/tile/pin_order.txt flow/tile/bumps.csv $(TILE)/2_place.guide
	@cmp -s flow/tile/bumps.csv $(TILE)/bumps.csv || \
	    { echo "tile-check: flow/tile/bumps.csv is not this floorplan's ($(TILE)/bumps.csv)"; exit 1; }
	@mkdir -p $(TILE)/spoilt
	@perl -0pe 's/(- u_part_5 rt_part \+ \w+ \( )(\d+)/$$1.($$2+1000)/e; s/(- ray_data\[1\] [^;]*?FIXED \( )(\d+)/$$1.($$2-2000)/se' \
	    $(TILE)/2_place.def > $(TILE)/spoilt/2_place.def
	@if $(TILE_CHECK) $(TILE)/spoilt/2_place.def flow/tile/pin_order.txt flow/tile/bumps.csv > $(TILE)/spoilt/check.log; then \
	    echo "tile-check: a moved partition and pin were not caught"; exit 1; \
	else grep FAIL $(TILE)/spoilt/check.log; echo "tile-check: the moved partition and pin were caught"; fi

.PHONY: tile-part-views tile-floorplan tile-bumps tile-place tile-timing tile-congestion tile-picture tile-check
