# Layout stages of the top's back end: flow.mk's layout stage with the laypnr options of
# the top's back-end steps (tools/tile_backend_hooks.tcl)

TILE_BACKEND_HOOKS := tools/tile_backend_hooks.tcl

# $(call tile_backend_stage,SCRIPT,OUT_DIR,LOG,ENVIRONMENT)
tile_backend_stage = $(call layout_stage,$(1),$(2),$(3),$(4) BACKEND_HOOKS=$(TILE_BACKEND_HOOKS))
