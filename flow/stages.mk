# ===========================================================================
# stages.mk    Layout stages from the netlist to the placed block
# ===========================================================================

ifndef PNR_TOOL
-include tools/tools.mk
endif
include tools/stages.mk

PNR_BUILD   ?= build/pnr
NETLIST     ?= build/dsic/synth/dsic.v
SDC         ?= constraints/func.sdc
FLOW_HOME   ?= /opt/orfs/flow
export PNR_BUILD NETLIST SDC FLOW_HOME PNR_THREADS

# Core outline as SITESxROWS in place of the one that the netlist's area
# gives, for instance 3803x507 for revision 2's planned 53,000 cells
CORE_OUTLINE ?=
export CORE_OUTLINE

FLOW_COMMON = flow/settings.tcl flow/helpers.tcl

# Each stage reads the database of the one before and writes its own; the
# log and the wall time go beside it.
define run_stage
	@mkdir -p $(PNR_BUILD)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR_STAGE) flow/$(1).tcl > $(PNR_BUILD)/$(1).log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(PNR_BUILD)/$(1).time
endef

$(PNR_BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(PNR_BUILD)/2_macros.odb: $(PNR_BUILD)/1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call run_stage,macros)

$(PNR_BUILD)/3_pins.odb: $(PNR_BUILD)/2_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_stage,pins)

$(PNR_BUILD)/4_tracks.odb: $(PNR_BUILD)/3_pins.odb flow/tracks.tcl $(FLOW_COMMON)
	$(call run_stage,tracks)

$(PNR_BUILD)/5_pdn.odb: $(PNR_BUILD)/4_tracks.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(PNR_BUILD)/6_scan_swap.odb: $(PNR_BUILD)/5_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap)

$(PNR_BUILD)/7_slices.odb: $(PNR_BUILD)/6_scan_swap.odb flow/slices.tcl $(FLOW_COMMON)
	$(call run_stage,slices)

$(PNR_BUILD)/8_place.odb: $(PNR_BUILD)/7_slices.odb flow/place.tcl $(SDC) $(FLOW_COMMON)
	$(call run_stage,place)

$(PNR_BUILD)/8_1_spares.odb: $(PNR_BUILD)/8_place.odb flow/spares.tcl $(FLOW_COMMON)
	$(call run_stage,spares)

$(PNR_BUILD)/9_scan_stitch.odb: $(PNR_BUILD)/8_1_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(PNR_BUILD)/10_placed.odb: $(PNR_BUILD)/9_scan_stitch.odb flow/legalize.tcl $(SDC) $(FLOW_COMMON)
	$(call run_stage,legalize)

# The full picture is drawn large and scaled down for the documents
$(PNR_BUILD)/dsic_placed.png: $(PNR_BUILD)/10_placed.odb flow/picture.tcl
	$(PICTURE_RUN) flow/picture.tcl > $(PNR_BUILD)/picture.log 2>&1 \
	  || { tail -25 $(PNR_BUILD)/picture.log; exit 1; }
	magick $(PNR_BUILD)/dsic_placed_full.png -resize 640x -colors 64 $@

.PHONY: floorplan macros pins tracks pdn scan_swap slices place spares scan_stitch legalize picture floorplan_check floorplan_check_bad
floorplan:   $(PNR_BUILD)/1_floorplan.odb
macros:      $(PNR_BUILD)/2_macros.odb
pins:        $(PNR_BUILD)/3_pins.odb
tracks:      $(PNR_BUILD)/4_tracks.odb
pdn:         $(PNR_BUILD)/5_pdn.odb
scan_swap:   $(PNR_BUILD)/6_scan_swap.odb
slices:      $(PNR_BUILD)/7_slices.odb
place:       $(PNR_BUILD)/8_place.odb
spares:      $(PNR_BUILD)/8_1_spares.odb
scan_stitch: $(PNR_BUILD)/9_scan_stitch.odb
legalize:    $(PNR_BUILD)/10_placed.odb
picture:     $(PNR_BUILD)/dsic_placed.png

# Floorplan and scan targets on the placed block
floorplan_check: $(PNR_BUILD)/10_placed.odb
	python3 checks/floorplan_check.py --build $(PNR_BUILD) --settings flow/settings.tcl

# The check must fail on a copy of the layout with planted faults
floorplan_check_bad: $(PNR_BUILD)/10_placed.odb
	python3 tests/cases/floorplan_bad/mutate.py $(PNR_BUILD)/10_placed.def $(PNR_BUILD)/floorplan_bad.def
	status=0; python3 checks/floorplan_check.py --build $(PNR_BUILD) --placed $(PNR_BUILD)/floorplan_bad.def \
	  > $(PNR_BUILD)/floorplan_bad.txt || status=$$?; test $$status -eq 1
	while read -r name; do \
	  grep -qF "FAIL $$name:" $(PNR_BUILD)/floorplan_bad.txt || { echo "floorplan check missed: $$name"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected_failures.txt
	@echo "floorplan check failed on every planted fault"
