# ===========================================================================
# eco.mk    ECO 1 on the routed release 1.0 block
# ===========================================================================
#
# Products, all below build/eco1:
#   src/                  copy of release 1.0's sources with eco/*.patch applied
#   design.json           the copy's design description, paths from the root
#   synth/dsic.v          synthesis of the patched RTL (files.synth of the ECO)
#   pnr/15_eco.odb, .def  release 1.0's routed block with the change (eco1.tcl)
#   final/dsic.def, .gds  the ECO block for sign-off
#   handoff/              its views

ECO_BUILD      := build/eco1
ECO_SRC        := $(ECO_BUILD)/src
ECO_SYNTH_DIR  := $(ECO_BUILD)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/dsic.v
ECO_PNR        := $(ECO_BUILD)/pnr
ECO_FINAL_DIR  := $(ECO_BUILD)/final
ECO_FINAL_DEF  := $(ECO_FINAL_DIR)/dsic.def
ECO_FINAL_GDS  := $(ECO_FINAL_DIR)/dsic.gds
ECO_HANDOFF    := $(ECO_BUILD)/handoff
ECO_DESIGN     := $(ECO_BUILD)/design.json
ECO_CONFIG     := signoff/dsic_eco1.toml
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))

# What the copy takes from the checkout: every locked source of release 1.0
ECO_COPY       := design.json rtl tb model models constraints tests/cases tests/unit tests/gen_cases.py
ECO_COPY_FILES := $(shell find $(ECO_COPY) -type f -not -name '*.pyc' 2>/dev/null | sort)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# A patch that does not apply exactly stops the build.
$(eval $(call content_stamp,eco1_src,$(ECO_COPY_FILES) $(ECO_PATCHES) eco/design_json.py,$(ECO_SRC),true,))

$(ECO_DESIGN): $(STAMPS)/eco1_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 eco/design_json.py --source $(ECO_SRC) > $@
	python3 eco/design_json.py --source $(ECO_SRC) --frozen > $(ECO_BUILD)/frozen.json

.PHONY: eco1-src
eco1-src: $(ECO_DESIGN)

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,eco1_synth,$(STAMPS)/eco1_src.sha $(ECO_DESIGN) $(CONSTRAINTS) $(SYNTH_TOOL_FILES),$(FLOW_HOME),$(SYNTH_VERSION),$(ECO_DESIGN)))

$(ECO_SYNTH_DIR)/run.sha: $(STAMPS)/eco1_synth.sha
	rm -rf $(ECO_SYNTH_DIR)/run
	$(call run_synth,$(ECO_SYNTH_DIR)/run,$(SDC),$(ECO_RTL_FILES))
	cmp -s $(ECO_SYNTH_DIR)/run/dsic.v $(ECO_NETLIST) || cp $(ECO_SYNTH_DIR)/run/dsic.v $(ECO_NETLIST)
	rm -rf $(ECO_SYNTH_DIR)/stages
	mv $(ECO_SYNTH_DIR)/run/stages $(ECO_SYNTH_DIR)/stages
	cp $(ECO_SYNTH_DIR)/run/*.txt $(ECO_SYNTH_DIR)/run/synth.log $(ECO_SYNTH_DIR)/
	cp $< $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/run.sha
	@:

.PHONY: eco1-synth
eco1-synth: $(ECO_NETLIST)

# ---------------------------------------------------------------------------
# Layout: the change made on release 1.0's routed block
# ---------------------------------------------------------------------------
# The start is release 1.0's last stage and its chain record. The script
# builds the change from the patched RTL's function by hand, so the
# synthesized netlist is no input; the equivalence checks hold the two
# together.
ECO_START        ?= $(PNR_BUILD)/15_eco.odb
ECO_START_CHAINS ?= $(PNR_BUILD)/scan_chains.tsv
ECO_LAYOUT_FILES := eco/eco1.tcl flow/backend_settings.tcl flow/settings.tcl flow/helpers.tcl \
                    $(PNR_HOOKS) tools/stages.mk $(CONSTRAINTS)
$(eval $(call content_stamp,eco1_layout,$(ECO_LAYOUT_FILES) $(ECO_START_CHAINS),$(FLOW_HOME),$(PNR_VERSION),$(ECO_START)))

$(ECO_PNR)/15_eco.odb: $(ECO_START) $(STAMPS)/eco1_layout.sha
	@mkdir -p $(ECO_PNR)
	@echo "stage eco1"
	@start=$$(date +%s); \
	PNR_BUILD=$(ECO_PNR) ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  $(PNR_STAGE) eco/eco1.tcl > $(ECO_PNR)/eco1.log 2>&1 \
	  || { tail -25 $(ECO_PNR)/eco1.log; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" | tee $(ECO_PNR)/eco1.time
	grep -E '^eco1: [0-9]|^15_eco:' $(ECO_PNR)/eco1.log
	$(GDS_RUN) -rd def_file=$(ECO_PNR)/15_eco.def -rd gds_file=$(ECO_PNR)/15_eco.gds \
	  -r $(GDS_MERGE) > $(ECO_PNR)/15_eco_gds.log 2>&1 || { tail -25 $(ECO_PNR)/15_eco_gds.log; exit 1; }

$(ECO_FINAL_DEF): $(ECO_PNR)/15_eco.odb
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_PNR)/15_eco.def $(ECO_FINAL_DIR)/dsic.def
	cp $(ECO_PNR)/15_eco.v $(ECO_FINAL_DIR)/dsic.v
	cp $(ECO_PNR)/15_eco.gds $(ECO_FINAL_DIR)/dsic.gds

$(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/dsic.v: $(ECO_FINAL_DEF)

.PHONY: eco1-final
eco1-final: $(ECO_FINAL_DEF) $(ECO_NETLIST) $(ECO_DESIGN)

# ---------------------------------------------------------------------------
# Sign-off of the ECO and the project's own checks on its layout
# ---------------------------------------------------------------------------
# The own checks read the ECO's build: its layout, netlist and chain record,
# the patched RTL for the reset check, and release 1.0's floorplan start and
# slice record, which the ECO leaves as they are.
ECO_SIGNOFF_OUT := build/signoff/dsic_eco1
ECO_CHECK_VARS   = PNR_BUILD=$(PNR_BUILD) CHECK_BUILD=$(ECO_BUILD)/checks \
                   FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_DIR)/dsic.v \
                   SCAN_CHAINS=$(ECO_PNR)/scan_chains.tsv VIEW_DIR=$(ECO_HANDOFF) \
                   VIEW_SIGNOFF=$(ECO_SIGNOFF_OUT) \
                   XCHECK_RUN="$(CHECK_PYTHON) checks/reset_xcheck.py --build $(ECO_BUILD)/checks/xcheck --replace $(ECO_SRC)/rtl"

.PHONY: signoff-eco1 eco1-checks eco1-bench eco1-frozen-bench
signoff-eco1: eco1-final
	@failed=""; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || failed="signoff"; \
	$(MAKE) --no-print-directory eco1-checks || failed="$$failed eco1-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-eco1: failed: $$failed"; exit 1; fi

eco1-checks: eco1-final
	@failed=""; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed: $$failed"; exit 1; fi

# The patched bench, and release 1.0's frozen runs on the patched RTL
eco1-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out $(ECO_BUILD)/bench

eco1-frozen-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -D design=$(ECO_BUILD)/frozen.json --only design,bench \
	  --out $(ECO_BUILD)/frozen_bench

# ---------------------------------------------------------------------------
# Hand-off views of the ECO
# ---------------------------------------------------------------------------
# Release 1.0's view rules, run on the ECO's block, which they must not
# rebuild. The abstract then keeps obstructions on routing layers only.
.PHONY: eco1-handoff eco1-check-views
handoff: eco1-handoff

eco1-handoff: eco1-final
	$(MAKE) --no-print-directory -f flow/backend.mk handoff PNR_BUILD=$(ECO_PNR) FINAL_DIR=$(ECO_FINAL_DIR) \
	  HANDOFF_DIR=$(ECO_HANDOFF) -o $(ECO_PNR)/15_eco.odb
	python3 eco/abstract_lef.py $(ECO_HANDOFF)/dsic.lef --tech-lef $(CHECK_TECH_LEF) \
	  --output $(ECO_HANDOFF)/dsic.lef | tee $(ECO_PNR)/views_abstract_obs.log

eco1-check-views:
	$(MAKE) --no-print-directory check-views $(ECO_CHECK_VARS) \
	  VIEW_LEF_RUN="$(CHECK_PYTHON) checks/view_lef.py --abstract $(ECO_HANDOFF)/dsic.lef --def $(ECO_FINAL_DEF) --routing-obs-only $(CHECK_TECH_LEF)"

.PHONY: eco1-picture
eco1-picture: $(ECO_FINAL_DEF)
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_PNR)/dsic_routed.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO_PNR)/picture_routed.log 2>&1 \
	  || { tail -25 $(ECO_PNR)/picture_routed.log; exit 1; }

# The model's table of retrains against preamble level (run record of
# release 1.1)
.PHONY: eco1-levels
eco1-levels: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 model/eco_levels.py | tee ../levels.txt
