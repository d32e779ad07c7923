# Tool commands of the implementation flow: gatesyn (synthesis), laypnr (floorplan,
# scan, placement) and eqcheck (equivalence). The project's Makefile calls these
# with $(call ...) and knows no tool by name.

# The signed layouts were built at 8 threads, and the router and placer repeat a
# result exactly only at the same count.
FLOW_THREADS ?= 8
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_CELL_LIBS := $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# $(call synthesize,TOP,OUT_DIR,SDC,PARAMS,BLACKBOXES,FILES)
synthesize = mkdir -p $(2) && SYNTH_THREADS=$(FLOW_THREADS) \
	gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call layout_stage,SCRIPT,OUT_DIR,LOG,ENVIRONMENT)
layout_stage = mkdir -p $(2) && $(4) OUT_DIR=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(3) 2>&1 \
	|| { tail -30 $(3); exit 1; }

# $(call equivalence,TOP,DIR,NETLIST,STAGES,PARAMS,FILES,MACRO_LIBS)
# eqcheck refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs in in/. Scan is held off and the scan outputs, which
# the RTL ties low, are taken off both designs.
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	gatesyn ref --top $(1) $(foreach lib,$(ASAP7_CELL_LIBS) $(7),--lib $(lib)) $(foreach param,$(5),-G $(param)) \
		--remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(6) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; } ; \
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9:]*\]\) scan_out;/ wire \1 scan_out;/' $(3) > $(2)/in/net.v && \
	cp -r $(4) $(2)/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(ASAP7_CELL_LIBS) $(7),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	} > $(2)/job.yaml && \
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	|| { tail -30 eqcheck.log; exit 1; }

comma := ,
empty :=
space := $(empty) $(empty)
