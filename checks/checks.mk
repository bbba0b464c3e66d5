# ===========================================================================
# checks.mk    The project's own checks of the targets
# ===========================================================================

BUILD          ?= build/dsic
PNR_BUILD      ?= $(BUILD)/pnr
FLOW_HOME      ?= /opt/orfs/flow
CHECK_BUILD    ?= $(BUILD)/checks
CHECK_PYTHON   ?= python3

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Targets that hold for the routed block read the final views. Set the
# variable to a placed view (PLACED_DEF, PLACED_NETLIST) for an early figure.
PLACED_DEF     ?= $(PNR_BUILD)/10_placed.def
PLACED_NETLIST ?= $(PNR_BUILD)/10_placed.v
FINAL_DEF      ?= $(BUILD)/final/dsic.def
FINAL_NETLIST  ?= $(BUILD)/final/dsic.v

START_DEF      ?= $(PNR_BUILD)/6_scan_swap.def
SLVT_NETLIST   ?= $(FINAL_NETLIST)
SLICES_DEF     ?= $(FINAL_DEF)
SLICES_TSV     ?= $(PNR_BUILD)/slices.tsv
M7_DEF         ?= $(FINAL_DEF)
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_CHAINS    ?= $(PNR_BUILD)/scan_chains.tsv

LEF_DIR        ?= $(FLOW_HOME)/platforms/asap7/lef
CHECK_TECH_LEF ?= $(LEF_DIR)/asap7_tech_1x_201209.lef
CHECK_LEFS     ?= $(CHECK_TECH_LEF) \
                  $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeregfile_32x46.lef \
                    fakeram_256x128.lef)

# $(call run_check,NAME,COMMAND): the check's report goes to the screen and
# to CHECK_BUILD/NAME.log, and its exit status is the target's.
define run_check
@mkdir -p $(CHECK_BUILD)
@status=0; $(2) > $(CHECK_BUILD)/$(1).log 2>&1 || status=$$?; cat $(CHECK_BUILD)/$(1).log; exit $$status
endef

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
UTILIZATION_RUN = $(CHECK_PYTHON) checks/utilization.py --def $(START_DEF) \
                  --lef $(CHECK_LEFS) --settings flow/settings.tcl
SLVT_RUN        = $(CHECK_PYTHON) checks/slvt_share.py --netlist $(SLVT_NETLIST) --lef $(CHECK_LEFS)
SLICES_RUN      = $(CHECK_PYTHON) checks/slices.py --def $(SLICES_DEF) --slices $(SLICES_TSV)
M7_RUN          = $(CHECK_PYTHON) checks/m7_tracks.py --def $(M7_DEF) --lef $(CHECK_TECH_LEF) \
                  --settings flow/settings.tcl
SCAN_RUN        = $(CHECK_PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) \
                  --chains $(SCAN_CHAINS) --build $(CHECK_BUILD)/scan
XCHECK_RUN      = $(CHECK_PYTHON) checks/reset_xcheck.py --build $(CHECK_BUILD)/xcheck
SELFTEST_RUN    = BUILD=$(BUILD) PNR_BUILD=$(PNR_BUILD) CHECK_BUILD=$(CHECK_BUILD) \
                  START_DEF=$(START_DEF) FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) \
                  sh checks/selftest.sh

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-utilization check-slvt check-slices check-m7 check-scan check-xcheck check-selftest

# Each check reads what the build holds and fails where an input is missing
check-utilization:
	$(call run_check,utilization,$(UTILIZATION_RUN))

check-slvt:
	$(call run_check,slvt_share,$(SLVT_RUN))

check-slices:
	$(call run_check,slices,$(SLICES_RUN))

check-m7:
	$(call run_check,m7_tracks,$(M7_RUN))

check-scan:
	$(call run_check,scan_shift,$(SCAN_RUN))

check-xcheck:
	$(call run_check,reset_xcheck,$(XCHECK_RUN))

check-selftest:
	$(call run_check,selftest,$(SELFTEST_RUN))
