# ===========================================================================
# backend.mk    Clock tree, routing, GDS and hand-off views
# ===========================================================================

ifndef PNR_TOOL
-include tools/tools.mk
endif
include tools/stages.mk
include tools/backend.mk

PNR_BUILD   ?= build/pnr
SDC         ?= constraints/func.sdc
FLOW_HOME   ?= /opt/orfs/flow
FINAL_DIR   ?= $(dir $(PNR_BUILD))final
HANDOFF_DIR ?= $(dir $(PNR_BUILD))handoff
export PNR_BUILD SDC FLOW_HOME PNR_THREADS FINAL_DIR HANDOFF_DIR

BACKEND_COMMON = flow/settings.tcl flow/helpers.tcl flow/backend_settings.tcl $(PNR_HOOKS)
VIEW_CORNERS   = ss tt ff
GDS_MERGE      = flow/gds_merge.py
GDS_RUN       ?= klayout -zz

# $(call backend_stage,NAME): one stage script, its log and wall time beside
# the databases
define backend_stage
	@mkdir -p $(PNR_BUILD)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR_STAGE) flow/$(1).tcl > $(PNR_BUILD)/$(1).log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(PNR_BUILD)/$(1).time
endef

# $(call gds_merge,STAGE): the stage's DEF with the cells' layout, as GDS
define gds_merge
	@echo "gds $(1)"
	@start=$$(date +%s); \
	$(GDS_RUN) -rd def_file=$(PNR_BUILD)/$(1).def -rd gds_file=$(PNR_BUILD)/$(1).gds \
	  -r $(GDS_MERGE) > $(PNR_BUILD)/$(1)_gds.log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/$(1)_gds.log; exit 1; }; \
	echo "$(1)_gds $$(( $$(date +%s) - start )) s" | tee $(PNR_BUILD)/$(1)_gds.time
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
$(PNR_BUILD)/11_cts.odb: $(PNR_BUILD)/10_placed.odb flow/cts.tcl $(SDC) $(BACKEND_COMMON)
	$(call backend_stage,cts)

$(PNR_BUILD)/12_route.odb: $(PNR_BUILD)/11_cts.odb flow/route.tcl $(BACKEND_COMMON)
	$(call backend_stage,route)

$(PNR_BUILD)/13_fill.odb: $(PNR_BUILD)/12_route.odb flow/fill.tcl $(BACKEND_COMMON)
	$(call backend_stage,fill)

$(PNR_BUILD)/14_final.odb: $(PNR_BUILD)/13_fill.odb flow/finish.tcl $(GDS_MERGE) $(BACKEND_COMMON)
	$(call backend_stage,finish)
	$(call gds_merge,14_final)

$(PNR_BUILD)/15_eco.odb: $(PNR_BUILD)/14_final.odb flow/eco.tcl $(GDS_MERGE) $(BACKEND_COMMON)
	$(call backend_stage,eco)
	$(call gds_merge,15_eco)

# The block as signed off: the last stage's DEF, netlist and GDS
$(FINAL_DIR)/dsic.def: $(PNR_BUILD)/15_eco.odb
	@mkdir -p $(FINAL_DIR)
	cp $(PNR_BUILD)/15_eco.def $(FINAL_DIR)/dsic.def
	cp $(PNR_BUILD)/15_eco.v $(FINAL_DIR)/dsic.v
	cp $(PNR_BUILD)/15_eco.gds $(FINAL_DIR)/dsic.gds

$(FINAL_DIR)/dsic.gds $(FINAL_DIR)/dsic.v: $(FINAL_DIR)/dsic.def

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views are read from the block as make final leaves it. The layout
# stamp leaves out the view script, so a change of it writes the views
# again without routing the block again.
VIEW_MODES    = func func_941 shift capture
ROUTED_DEF    = $(PNR_BUILD)/15_eco.def
ROUTED_GDS    = $(PNR_BUILD)/15_eco.gds
VIEW_SDC_DIR  = $(PNR_BUILD)/view_sdc
VIEW_SDC      = $(VIEW_SDC_DIR)/$(notdir $(SDC))
MODE_FILES    = $(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl)
VIEW_INPUTS   = $(ROUTED_DEF) flow/views.tcl $(BACKEND_COMMON)

$(ROUTED_DEF) $(ROUTED_GDS): $(FINAL_DIR)/dsic.def
	@:

# $(call write_view,LOG,VARIABLES): one session of flow/views.tcl
define write_view
	@mkdir -p $(HANDOFF_DIR)
	@echo "views $(1)"
	@start=$$(date +%s); \
	$(2) $(PNR_STAGE) flow/views.tcl > $(PNR_BUILD)/views_$(1).log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/views_$(1).log; exit 1; }; \
	echo "views_$(1) $$(( $$(date +%s) - start )) s" | tee $(PNR_BUILD)/views_$(1).time
endef

# The timing models are written from a copy of the constraints without
# set_driving_cell, and each corner in a session of its own.
$(VIEW_SDC): $(MODE_FILES)
	@mkdir -p $(VIEW_SDC_DIR)
	for file in $^; do grep -v 'set_driving_cell' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done

$(HANDOFF_DIR)/dsic_%.lib $(HANDOFF_DIR)/dsic_%.spef: $(VIEW_INPUTS) $(VIEW_SDC)
	$(call write_view,$*,VIEW=corner VIEW_CORNER=$* SDC=$(VIEW_SDC))

# The abstract keeps obstructions on routing layers only, and leaves the
# reserved M7 tracks open.
$(HANDOFF_DIR)/dsic.lef $(HANDOFF_DIR)/dsic.v &: $(VIEW_INPUTS) flow/abstract_lef.py
	$(call write_view,abstract,VIEW=abstract)
	python3 flow/abstract_lef.py $(HANDOFF_DIR)/dsic.lef \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --output $(HANDOFF_DIR)/dsic.lef | tee $(PNR_BUILD)/views_abstract_obs.log

# Each mode file as read with the routed parasitics at SS
$(HANDOFF_DIR)/dsic_%.sdc: $(dir $(SDC))%.sdc $(MODE_FILES) $(HANDOFF_DIR)/dsic_ss.spef $(VIEW_INPUTS)
	$(call write_view,$*,VIEW=mode VIEW_MODE=$* MODE_SDC=$<)

$(HANDOFF_DIR)/dsic.gds: $(ROUTED_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_FILES = $(HANDOFF_DIR)/dsic.gds $(HANDOFF_DIR)/dsic.lef $(HANDOFF_DIR)/dsic.v \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/dsic_$(corner).lib $(HANDOFF_DIR)/dsic_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/dsic_$(mode).sdc)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: cts route fill finish eco final handoff backend_picture
cts:     $(PNR_BUILD)/11_cts.odb
route:   $(PNR_BUILD)/12_route.odb
fill:    $(PNR_BUILD)/13_fill.odb
finish:  $(PNR_BUILD)/14_final.odb
eco:     $(PNR_BUILD)/15_eco.odb
final:   $(FINAL_DIR)/dsic.def
handoff: $(HANDOFF_FILES)

backend_picture: $(FINAL_DIR)/dsic.def
	PICTURE_DEF=$(FINAL_DIR)/dsic.def PICTURE_PNG=$(PNR_BUILD)/dsic_routed.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(PNR_BUILD)/picture_routed.log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/picture_routed.log; exit 1; }

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------
# Memory clocks against their writers and readers, clock gate enables and
# port registers of the routed block, one session a corner
.PHONY: clock_report
clock_report: $(FINAL_DIR)/dsic.def
	for corner in ss ff; do \
	  CLOCK_REPORT_CORNER=$$corner $(PNR_STAGE) flow/clock_report.tcl > $(PNR_BUILD)/clock_report_$$corner.log 2>&1 \
	    || { tail -25 $(PNR_BUILD)/clock_report_$$corner.log; exit 1; }; \
	done
	cat $(PNR_BUILD)/15_eco_clocks_ss.txt $(PNR_BUILD)/15_eco_clocks_ff.txt

# ---------------------------------------------------------------------------
# Setup endpoints by unit and cause
# ---------------------------------------------------------------------------
# ENDPOINT_STAGE names a database of the flow, ENDPOINT_TREE is 1 once the
# clock trees are built. Parasitics are estimated from placement.
ENDPOINT_STAGE ?= 8_place
ENDPOINT_TREE  ?= 0

.PHONY: endpoints
endpoints: $(PNR_BUILD)/$(ENDPOINT_STAGE).odb
	ENDPOINT_ODB=$< ENDPOINT_TREE=$(ENDPOINT_TREE) \
	  ENDPOINT_REPORT=$(PNR_BUILD)/$(ENDPOINT_STAGE)_endpoints.tsv \
	  $(PNR_STAGE) flow/endpoints.tcl > $(PNR_BUILD)/endpoints.log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/endpoints.log; exit 1; }
	python3 flow/endpoint_causes.py $(PNR_BUILD)/$(ENDPOINT_STAGE)_endpoints.tsv \
	  | tee $(PNR_BUILD)/$(ENDPOINT_STAGE)_causes.txt
