# Top back end: clock trees, routing, finishing, the merged GDS and a picture. The
# Makefile includes this after its own variables, the stamp function, the tool functions
# and flow/tile/tile.mk.

include tools/tile_backend.mk

TILE_PART_VIEWS := $(PART)/views
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_BACKEND := $(TILE_FLOW) flow/tile/backend.tcl flow/tile/timing.tcl $(TILE_BACKEND_HOOKS) \
	$(TILE_LAYOUT_SDC) $(TILE_PART_VIEWS)/rt_part.lef $(TILE_PART_VIEWS)/rt_part_SS.lib $(TILE_PART_VIEWS)/rt_part_FF.lib
TILE_ENV := PART_VIEWS=$(TILE_PART_VIEWS)
# A missed clock balance or routing floor stops the stage. FIRST_PASS=1 lets a trial
# go on to GDS past them, so that every open item shows at sign-off.
FIRST_PASS ?= 0

# Clock trees, setup and hold repair
$(TILE)/stamps/cts: $(TILE)/2_place.odb FORCE
	$(call stamp,$@,$(TILE)/2_place.def $(TILE_BACKEND) flow/tile/cts.tcl,FIRST_PASS=$(FIRST_PASS))
$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	@echo "layout stage: flow/tile/cts.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/cts.tcl,$(TILE),$(TILE)/4_cts.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@echo "layout stage: flow/tile/timing.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing.tcl,$(TILE),$(TILE)/4_cts_report.log,$(TILE_ENV) STAGE=4_cts PARASITICS=global)
	@cat $(TILE)/4_cts_summary.rpt
	flow/common/check_log.sh $(TILE)/4_cts.log $(TILE)/4_cts_check_setup.rpt || { rm -f $@; exit 1; }
tile-cts: $(TILE)/4_cts.odb

# Global route (stops on overflow), repair on its wires, detailed route
$(TILE)/stamps/route: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$(TILE)/4_cts.def $(TILE_BACKEND) flow/tile/route.tcl,FIRST_PASS=$(FIRST_PASS))
$(TILE)/5_route.odb: $(TILE)/stamps/route
	@echo "layout stage: flow/tile/route.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/route.tcl,$(TILE),$(TILE)/5_route.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@echo "layout stage: flow/tile/timing.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing.tcl,$(TILE),$(TILE)/5_route_report.log,$(TILE_ENV) STAGE=5_route PARASITICS=global)
	@cat $(TILE)/5_route_summary.rpt
	flow/common/check_log.sh $(TILE)/5_route.log $(TILE)/5_route_check_setup.rpt || { rm -f $@; exit 1; }
tile-route: $(TILE)/5_route.odb

# Routing ECO on the nets left in violation; extraction needs a route without shorts
$(TILE)/stamps/eco: $(TILE)/5_route.odb FORCE
	$(call stamp,$@,$(TILE)/5_route.def $(TILE)/5_route_drc.rpt $(TILE_BACKEND) flow/tile/eco.tcl,FIRST_PASS=$(FIRST_PASS))
$(TILE)/5_eco.odb: $(TILE)/stamps/eco
	@echo "layout stage: flow/tile/eco.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/eco.tcl,$(TILE),$(TILE)/5_eco.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@echo "layout stage: flow/tile/timing.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing.tcl,$(TILE),$(TILE)/5_eco_report.log,$(TILE_ENV) STAGE=5_eco PARASITICS=extracted)
	@cat $(TILE)/5_eco_summary.rpt
tile-eco: $(TILE)/5_eco.odb

# Timing ECO: threshold swaps on the extracted routed top, the routes unchanged
$(TILE)/stamps/timing_eco: $(TILE)/5_eco.odb FORCE
	$(call stamp,$@,$(TILE)/5_eco.def $(TILE)/5_eco.spef $(TILE_BACKEND) flow/tile/timing_eco.tcl,FIRST_PASS=$(FIRST_PASS))
$(TILE)/5_timing.odb: $(TILE)/stamps/timing_eco
	@echo "layout stage: flow/tile/timing_eco.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing_eco.tcl,$(TILE),$(TILE)/5_timing.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@echo "layout stage: flow/tile/timing.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing.tcl,$(TILE),$(TILE)/5_timing_report.log,$(TILE_ENV) STAGE=5_timing PARASITICS=extracted)
	@cat $(TILE)/5_timing_summary.rpt
tile-timing-eco: $(TILE)/5_timing.odb

# Port ECO: a buffer at the pin of each register-block input whose net runs far
$(TILE)/stamps/port_eco: $(TILE)/5_timing.odb FORCE
	$(call stamp,$@,$(TILE)/5_timing.def $(TILE_BACKEND) flow/tile/port_eco.tcl,FIRST_PASS=$(FIRST_PASS))
$(TILE)/5_ports.odb: $(TILE)/stamps/port_eco
	@echo "layout stage: flow/tile/port_eco.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/port_eco.tcl,$(TILE),$(TILE)/5_ports.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@grep '^port eco: [0-9]* register' $(TILE)/5_ports.log
tile-port-eco: $(TILE)/5_ports.odb

# Parent ECO: threshold swaps on the port paths that a parent times short of setup
$(TILE)/stamps/parent_eco: $(TILE)/5_ports.odb FORCE
	$(call stamp,$@,$(TILE)/5_ports.def $(TILE_BACKEND) flow/tile/parent_eco.tcl flow/handoff/port_slack.tcl constraints/rt_tile/func.sdc,FIRST_PASS=$(FIRST_PASS))
$(TILE)/5_parent.odb: $(TILE)/stamps/parent_eco
	@echo "layout stage: flow/tile/parent_eco.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/parent_eco.tcl,$(TILE),$(TILE)/5_parent.log,$(TILE_ENV) FIRST_PASS=$(FIRST_PASS))
	@grep '^parent eco: ' $(TILE)/5_parent.log
tile-parent-eco: $(TILE)/5_parent.odb

# Fillers, netlist, extraction and timing at both corners, the merged GDS and a picture
$(TILE)/stamps/finish: $(TILE)/5_parent.odb FORCE
	$(call stamp,$@,$(TILE)/5_parent.def $(TILE_BACKEND) flow/tile/finish.tcl flow/tile/stream.py flow/tile/picture.tcl $(PART)/6_final.gds)
$(TILE)/6_final.odb: $(TILE)/stamps/finish
	@echo "layout stage: flow/tile/finish.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/finish.tcl,$(TILE),$(TILE)/6_final.log,$(TILE_ENV))
	@echo "layout stage: flow/tile/timing.tcl -> $(TILE)"
	@$(call tile_backend_stage,flow/tile/timing.tcl,$(TILE),$(TILE)/6_final_report.log,$(TILE_ENV) STAGE=6_final PARASITICS=extracted)
	@cat $(TILE)/6_final_summary.rpt
	@echo "stream: $(TILE)/6_final.def + $(PART)/6_final.gds -> $(TILE)/6_final.gds"
	@klayout -zz -r flow/tile/stream.py -rd in_def=$(TILE)/6_final.def -rd part_lef=$(TILE_PART_VIEWS)/rt_part.lef \
	    -rd part_gds=$(PART)/6_final.gds -rd out_gds=$(TILE)/6_final.gds -rd platform=$(TILE_PLATFORM) \
	    > $(TILE)/stream.log 2>&1 || { tail -20 $(TILE)/stream.log; rm -f $@; exit 1; }
	@DEF=$(TILE)/6_final.def PART_VIEWS=$(TILE_PART_VIEWS) IMAGE=$(TILE)/6_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/tile/picture.tcl > $(TILE)/6_final_picture.log 2>&1 || { rm -f $@; exit 1; }
tile-finish: $(TILE)/6_final.odb

.PHONY: tile-cts tile-route tile-eco tile-timing-eco tile-port-eco tile-parent-eco tile-finish
