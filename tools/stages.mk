# ===========================================================================
# stages.mk    Layout tool commands for the flow's stages
# ===========================================================================

PNR_TOOL    ?= laypnr
OPENROAD    ?= openroad
PNR_THREADS ?= 8

# One stage script in batch, with the thread count pinned
PNR_STAGE   = $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS)

# Pictures need OpenROAD's own viewer, without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash
