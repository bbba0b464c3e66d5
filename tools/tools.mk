# ===========================================================================
# tools.mk    Tool commands and their common options
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_TOOL     ?= gatesyn
SYNTH_THREADS  ?= 8
SYNTH_VERSION   = $(SYNTH_TOOL) --version

# $(call run_synth,OUT_DIR,SDC,SOURCES): the netlist OUT_DIR/dsic.v, its
# stages for the equivalence checker and its figures. A constraint line that
# synthesis could not run (SDC-002) fails the step.
define run_synth
mkdir -p $(1)
SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }
grep -E 'FLOW-04[012]|SDC-00[0-9]' $(1)/synth.log || true
! grep -q 'SDC-002' $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# Stage commands are in tools/stages.mk.
PNR_TOOL       ?= laypnr
PNR_THREADS    ?= 8
PNR_VERSION     = $(PNR_TOOL) --version

OPENROAD       ?= openroad
OPENROAD_VERSION = $(OPENROAD) -version

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
SIM_TOOL       ?= poppy
SIM_VERSION     = $(SIM_TOOL) --version

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
EQ_TOOL        ?= eqcheck
EQ_THREADS     ?= 4
EQ_BUDGET_S    ?= 1800
EQ_VERSION      = $(EQ_TOOL) --version; $(SYNTH_TOOL) --version

# $(call run_eq,NETLIST,STAGES_DIR,WORK_DIR,SOURCES): exit 0 only for a proof.
define run_eq
SYNTH_TOOL=$(SYNTH_TOOL) EQ_TOOL=$(EQ_TOOL) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
  tools/eqcheck.sh $(1) $(2) $(3) $(4)
endef

# Files whose content each step's stamp covers
SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl
EQ_TOOL_FILES    := tools/tools.mk tools/eqcheck.sh tools/eqcheck.yaml.in
