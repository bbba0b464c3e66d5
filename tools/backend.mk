# ===========================================================================
# backend.mk    Tool settings of the back-end stages
# ===========================================================================

# Options of the router's own that the back-end scripts pass on
PNR_HOOKS ?= tools/backend_hooks.tcl
export PNR_HOOKS
