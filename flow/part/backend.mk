# Partition back end: clock tree, routing, finishing, hand-off views. The Makefile
# includes this after its own variables, the stamp function and the tool functions.

include tools/backend.mk

# A stage's target goes when any of its steps fails, so that make runs it again.

PART_BACKEND := $(PART_FLOW) flow/part/backend.tcl flow/part/timing.tcl $(BACKEND_HOOKS) $(wildcard constraints/rt_part/*.sdc)
PART_VIEWS := $(PART)/views
PART_CORNERS := SS TT FF
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Clock tree with the SRAMs among its sinks, setup and hold repair
$(PART)/stamps/cts: $(PART)/3_place.odb FORCE
	$(call stamp,$@,$(PART)/3_place.def $(PART_BACKEND) flow/part/cts.tcl)
$(PART)/4_cts.odb: $(PART)/stamps/cts
	@echo "layout stage: flow/part/cts.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/cts.tcl,$(PART),$(PART)/4_cts.log) ) || { rm -f $@; exit 1; }
	@echo "layout stage: flow/part/timing.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/timing.tcl,$(PART),$(PART)/4_cts_report.log,STAGE=4_cts PARASITICS=placement) ) || { rm -f $@; exit 1; }
	@cat $(PART)/4_cts_summary.rpt
	flow/common/check_log.sh $(PART)/4_cts.log $(PART)/4_cts_check_setup.rpt || { rm -f $@; exit 1; }
part-cts: $(PART)/4_cts.odb

# Global route (stops on overflow), repair on its wires, detailed route
$(PART)/stamps/route: $(PART)/4_cts.odb FORCE
	$(call stamp,$@,$(PART)/4_cts.def $(PART_BACKEND) flow/part/route.tcl)
$(PART)/5_route.odb: $(PART)/stamps/route
	@echo "layout stage: flow/part/route.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/route.tcl,$(PART),$(PART)/5_route.log) ) || { rm -f $@; exit 1; }
	@echo "layout stage: flow/part/timing.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/timing.tcl,$(PART),$(PART)/5_route_report.log,STAGE=5_route PARASITICS=extracted) ) || { rm -f $@; exit 1; }
	@cat $(PART)/5_route_summary.rpt
	flow/common/check_log.sh $(PART)/5_route.log $(PART)/5_route_check_setup.rpt || { rm -f $@; exit 1; }
part-route: $(PART)/5_route.odb

# Fillers, netlist, extraction and timing at both corners, GDS and picture
$(PART)/stamps/finish: $(PART)/5_route.odb FORCE
	$(call stamp,$@,$(PART)/5_route.def $(PART_BACKEND) flow/part/finish.tcl flow/part/stream.py flow/part/picture.tcl)
$(PART)/6_final.odb: $(PART)/stamps/finish
	@echo "layout stage: flow/part/finish.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/finish.tcl,$(PART),$(PART)/6_final.log) ) || { rm -f $@; exit 1; }
	@echo "layout stage: flow/part/timing.tcl -> $(PART)"
	@( $(call backend_stage,flow/part/timing.tcl,$(PART),$(PART)/6_final_report.log,STAGE=6_final PARASITICS=extracted) ) || { rm -f $@; exit 1; }
	@cat $(PART)/6_final_summary.rpt
	@echo "stream: $(PART)/6_final.def -> $(PART)/6_final.gds"
	@klayout -zz -r flow/part/stream.py -rd in_def=$(PART)/6_final.def -rd out_gds=$(PART)/6_final.gds \
	    -rd platform=$(ASAP7_DIR) > $(PART)/stream.log 2>&1 || { tail -20 $(PART)/stream.log; rm -f $@; exit 1; }
	@DEF=$(PART)/6_final.def IMAGE=$(PART)/6_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/part/picture.tcl > $(PART)/6_final_picture.log 2>&1 || { rm -f $@; exit 1; }
part-finish: $(PART)/6_final.odb

# Hand-off views: abstract LEF and one Liberty model a corner, each corner in a session
# of its own
$(PART)/stamps/views: $(PART)/6_final.odb FORCE
	$(call stamp,$@,$(PART)/6_final.def $(PART)/6_final.spef $(PART_BACKEND) flow/part/views.tcl)
$(PART_VIEWS)/rt_part.lef: $(PART)/stamps/views
	@for corner in $(PART_CORNERS); do \
	    echo "layout stage: flow/part/views.tcl ($$corner) -> $(PART_VIEWS)"; \
	    ( $(call backend_stage,flow/part/views.tcl,$(PART_VIEWS),$(PART_VIEWS)/views_$$corner.log,PART_DIR=$(PART) CORNER=$$corner) ) || { rm -f $@; exit 1; }; \
	done
part-views: $(PART_VIEWS)/rt_part.lef

.PHONY: part-cts part-route part-finish part-views
