# Layout stages of the partition's back end: flow.mk's layout stage with the laypnr
# options of the back end's steps (tools/backend_hooks.tcl)

BACKEND_HOOKS := tools/backend_hooks.tcl

# $(call backend_stage,SCRIPT,OUT_DIR,LOG,ENVIRONMENT)
backend_stage = $(call layout_stage,$(1),$(2),$(3),$(4) BACKEND_HOOKS=$(BACKEND_HOOKS))
