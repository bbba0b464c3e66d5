# ===========================================================================
# Makefile    Build, checks and sign-off of the dsic block
# ===========================================================================
#
# Build products, all below build/dsic:
#   synth/dsic.v          synthesized netlist, read by the floorplan (NETLIST)
#   synth/stages/         inner stages of synthesis, hints for equivalence
#   synth/figures.txt     cells, flops, buffers, area, SLVT share, slack
#   pnr/                  floorplan to placement (flow/stages.mk, PNR_BUILD)
#   pnr/10_placed.def     placed block with stitched chains (PLACED_DEF)
#   pnr/10_placed.v       its netlist, the last netlist of CI's flow
#   final/dsic.def, .gds  routed block for sign-off (flow/backend.mk, FINAL_DEF, FINAL_GDS)
#   eq/                   equivalence of EQ_NETLIST against the RTL
#   bench/, early/        sign-off's bench and early runs
#   stamps/               content hashes of each step's inputs
#
# The constraints of the flow are constraints/func.sdc, read in place.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD          := build/dsic
SYNTH_DIR      := $(BUILD)/synth
NETLIST        := $(SYNTH_DIR)/dsic.v
SDC            := constraints/func.sdc
PNR_BUILD      := $(BUILD)/pnr
PLACED_DEF     := $(PNR_BUILD)/10_placed.def
PLACED_NETLIST := $(PNR_BUILD)/10_placed.v
FINAL_DEF      := $(BUILD)/final/dsic.def
FINAL_GDS      := $(BUILD)/final/dsic.gds
STAMPS         := $(BUILD)/stamps
FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/dsic.toml
BENCH_CHECKS   := lock,design,bench,coverage,mutants

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

include tools/tools.mk
-include flow/stages.mk
-include flow/backend.mk
-include checks/checks.mk

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# $(call content_stamp,NAME,FILES,WORDS,VERSION_COMMAND,ORDER_ONLY): a rule for
# $(STAMPS)/NAME.sha, whose date moves only when the content of FILES, the
# WORDS or the tool version change. A step that depends on it is redone then,
# and not when a checkout or a copied build folder moves file dates.
define content_stamp
$(STAMPS)/$(1).sha: FORCE | $(5)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The netlist is replaced only when its content changes, so that the date-based
# layout stages behind it rerun only then.
$(eval $(call content_stamp,synth,design.json $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_TOOL_FILES),$(FLOW_HOME),$(SYNTH_VERSION),))

$(SYNTH_DIR)/run.sha: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/run
	$(call run_synth,$(SYNTH_DIR)/run,$(SDC),$(RTL_FILES))
	cmp -s $(SYNTH_DIR)/run/dsic.v $(NETLIST) || cp $(SYNTH_DIR)/run/dsic.v $(NETLIST)
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	cp $(SYNTH_DIR)/run/*.txt $(SYNTH_DIR)/run/synth.log $(SYNTH_DIR)/
	cat $(SYNTH_DIR)/figures.txt
	cp $< $@

# The recipe makes make read the netlist's date again after synthesis, so
# that the layout stages see a changed netlist in the same run.
$(NETLIST): $(SYNTH_DIR)/run.sha
	@:

.PHONY: synth
synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------
# Any change of the layout's scripts, settings, constraints or pinned
# outline redoes every stage from the floorplan. The view, picture, endpoint and clock report scripts
# read the layout and change nothing in it.
LAYOUT_FILES := $(filter-out flow/views.tcl flow/picture.tcl flow/endpoints.tcl flow/clock_report.tcl,$(wildcard flow/*.tcl flow/*.mk tools/stages.mk))
$(eval $(call content_stamp,layout,$(LAYOUT_FILES) $(CONSTRAINTS),$(FLOW_HOME) $(CORE_OUTLINE),$(PNR_VERSION); $(OPENROAD_VERSION),))

$(PNR_BUILD)/1_floorplan.odb: $(STAMPS)/layout.sha

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The last netlist of the flow against the RTL. A pass is kept with the hash
# of its inputs, so an unchanged netlist is not proved again.
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_AFTER   ?= legalize
EQ_DIR     := $(BUILD)/eq

$(eval $(call content_stamp,eq,$(EQ_NETLIST) $(NETLIST) design.json $(RTL_FILES) $(EQ_TOOL_FILES),$(EQ_NETLIST),$(EQ_VERSION),$(EQ_AFTER) $(NETLIST)))

$(EQ_DIR)/proved.sha: $(STAMPS)/eq.sha
	rm -f $@
	$(call run_eq,$(EQ_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR),$(RTL_FILES))
	cp $< $@

.PHONY: eq
eq: $(EQ_DIR)/proved.sha

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------
.PHONY: bench early extra_runs
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/bench

# The bench on the project's cases beyond the twelve runs of design.json
extra_runs:
	BUILD=$(BUILD)/extra_runs tests/extra_runs.sh

early: legalize
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

# The whole run, then the project's own target checks. Outside CI.
SIGNOFF_CHECKS := check-utilization check-slvt check-slices check-m7 check-scan check-xcheck check-spares

# SIGNOFF_FLAGS takes --record or --release for a run of record.
SIGNOFF_FLAGS  ?=

.PHONY: signoff
signoff: $(FINAL_DEF) $(FINAL_GDS)
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="signoff"; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Every step runs, and each failure is listed at the end.
CI_STEPS := bench extra_runs legalize eq early floorplan_check

.PHONY: ci
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "ci: $$step $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

.PHONY: clean
clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Model tables
# ---------------------------------------------------------------------------
# The model's retrains against preamble level, with and without order
# dropping
.PHONY: levels
levels:
	@mkdir -p $(BUILD)
	python3 model/eco_levels.py | tee $(BUILD)/levels.txt
