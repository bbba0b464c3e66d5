# ===========================================================================
# backend.mk    Tool settings of the back-end stages
# ===========================================================================

# Options of the router's own that the back-end scripts pass on
PNR_HOOKS ?= tools/backend_hooks.tcl
export PNR_HOOKS

# A timing session of OpenSTA alone, for the checks that read the views
TIMING_TOOL    ?= sta
TIMING_THREADS ?= 4
TIMING_RUN      = $(TIMING_TOOL) -no_splash -exit -threads $(TIMING_THREADS)
export TIMING_RUN
