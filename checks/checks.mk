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
SPARES_DEF     ?= $(FINAL_DEF)

# Hand-off views, and the sign-off slack run that the Liberty views are
# held against
VIEW_DIR       ?= $(BUILD)/handoff
VIEW_SIGNOFF   ?= build/signoff/dsic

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
SPARES_RUN      = $(CHECK_PYTHON) checks/spare_spacing.py --def $(SPARES_DEF) --lef $(CHECK_LEFS) \
                  --settings flow/settings.tcl --tsv $(CHECK_BUILD)/spares.tsv
VIEW_LEF_RUN    = $(CHECK_PYTHON) checks/view_lef.py --abstract $(VIEW_DIR)/dsic.lef --def $(FINAL_DEF) \
                  --routing-obs-only $(CHECK_TECH_LEF)
M7_ABSTRACT_RUN = $(CHECK_PYTHON) checks/m7_tracks.py --def $(FINAL_DEF) --lef $(CHECK_TECH_LEF) \
                  --settings flow/settings.tcl --abstract $(VIEW_DIR)/dsic.lef
VIEW_NETLIST_RUN = $(CHECK_PYTHON) checks/view_netlist.py --netlist $(VIEW_DIR)/dsic.v --final $(FINAL_NETLIST) \
                  --def $(FINAL_DEF) --lef $(CHECK_LEFS)
VIEW_LIBERTY_RUN = $(CHECK_PYTHON) checks/view_liberty.py --views $(VIEW_DIR) --signoff $(VIEW_SIGNOFF) \
                  --sdc constraints/func.sdc
VIEW_SDC_RUN    = $(CHECK_PYTHON) checks/view_sdc.py --views $(VIEW_DIR) --run "$(TIMING_RUN)" \
                  --modes func func_941 shift capture \
                  --build $(CHECK_BUILD)/view_sdc
SELFTEST_RUN    = BUILD=$(BUILD) PNR_BUILD=$(PNR_BUILD) CHECK_BUILD=$(CHECK_BUILD) \
                  START_DEF=$(START_DEF) FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) \
                  sh checks/selftest.sh

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-utilization check-slvt check-slices check-m7 check-scan check-xcheck check-spares check-selftest
.PHONY: check-view-lef check-m7-abstract check-view-netlist check-view-liberty check-view-sdc check-views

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

# The list of spares for the hand-off is written beside the check's log
check-spares:
	$(call run_check,spare_spacing,$(SPARES_RUN))

check-selftest:
	$(call run_check,selftest,$(SELFTEST_RUN))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The checks read the views that make handoff left; none of them builds
# anything.
check-view-lef:
	$(call run_check,view_lef,$(VIEW_LEF_RUN))

check-m7-abstract:
	$(call run_check,m7_abstract,$(M7_ABSTRACT_RUN))

check-view-netlist:
	$(call run_check,view_netlist,$(VIEW_NETLIST_RUN))

check-view-liberty:
	$(call run_check,view_liberty,$(VIEW_LIBERTY_RUN))

check-view-sdc:
	$(call run_check,view_sdc,$(VIEW_SDC_RUN))

VIEW_CHECKS := check-view-lef check-m7-abstract check-view-netlist check-view-liberty check-view-sdc

check-views:
	@failed=""; \
	for step in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: all view checks passed"
