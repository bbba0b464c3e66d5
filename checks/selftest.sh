#!/bin/sh
# ===========================================================================
# selftest.sh    Every check fails its bad case and passes good ones
# ===========================================================================

set -u
cd "$(dirname "$0")/.." || exit 1

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
BUILD=${BUILD:-build/dsic}
PNR_BUILD=${PNR_BUILD:-$BUILD/pnr}
CHECK_BUILD=${CHECK_BUILD:-$BUILD/checks}
START_DEF=${START_DEF:-$PNR_BUILD/6_scan_swap.def}
PLACED_DEF=${PLACED_DEF:-$PNR_BUILD/10_placed.def}
PLACED_NETLIST=${PLACED_NETLIST:-$PNR_BUILD/10_placed.v}
FINAL_DEF=${FINAL_DEF:-$BUILD/final/dsic.def}
FINAL_NETLIST=${FINAL_NETLIST:-$BUILD/final/dsic.v}
VIEW_DIR=${VIEW_DIR:-$BUILD/handoff}
VIEW_SIGNOFF=${VIEW_SIGNOFF:-build/signoff/dsic}
WORK=$CHECK_BUILD/selftest
CASES=tests/cases

LEF_DIR=$FLOW_HOME/platforms/asap7/lef
TECH_LEF=$LEF_DIR/asap7_tech_1x_201209.lef
LEFS="$TECH_LEF $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef
      $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef $LEF_DIR/fakeram7_256x32.lef
      $LEF_DIR/fakeregfile_32x46.lef $LEF_DIR/fakeram_256x128.lef"

rm -rf "$WORK"
mkdir -p "$WORK"
passed=0
failed=0

# ---------------------------------------------------------------------------
# run_case NAME LABEL COMMAND ...    runs one case into its log
# tally ok|wrong NAME LABEL TEXT     counts and prints its verdict
# ---------------------------------------------------------------------------
run_case() {
    log=$WORK/$1.$2.log
    shift 2
    "$@" > "$log" 2>&1
    status=$?
}

tally() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "selftest: ok     $2 on $3: $4"
    else
        failed=$((failed + 1))
        echo "selftest: WRONG  $2 on $3: $4 (see $log)"
    fi
}

# ---------------------------------------------------------------------------
# expect NAME PASS|FAIL LABEL COMMAND ...
# ---------------------------------------------------------------------------
# A bad case must fail on its figure, not because the check could not run.
expect() {
    name=$1
    wanted=$2
    label=$3
    shift 3
    run_case "$name" "$label" "$@"
    line=$(grep "^CHECK $name " "$log" | tail -n 1)
    got=$(echo "$line" | awk '{print $3}')
    figure=$(echo "$line" | awk '{print $4}')
    if [ "$wanted" = PASS ] && [ $status -eq 0 ] && [ "$got" = PASS ]; then
        tally ok "$name" "$label" "$line"
    elif [ "$wanted" = FAIL ] && [ $status -ne 0 ] && [ "$got" = FAIL ] && [ "$figure" != none ]; then
        tally ok "$name" "$label" "$line"
    else
        tally wrong "$name" "$label" "expected $wanted, exit $status: ${line:-no result line}"
    fi
}

# ---------------------------------------------------------------------------
# refuses NAME LABEL COMMAND ...
# ---------------------------------------------------------------------------
# A tool that is no check must stop with its error line on a bad input.
refuses() {
    name=$1
    label=$2
    shift 2
    run_case "$name" "$label" "$@"
    line=$(grep "^$name: ERROR " "$log" | tail -n 1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        tally ok "$name" "$label" "$line"
    else
        tally wrong "$name" "$label" "expected an error, exit $status"
    fi
}

# First of the files given that exists
first() {
    for candidate in "$@"; do
        if [ -f "$candidate" ]; then
            echo "$candidate"
            return
        fi
    done
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
expect utilization FAIL loose python3 checks/utilization.py --def $CASES/check_utilization/loose.def --lef $LEFS
expect utilization PASS good python3 checks/utilization.py --def $CASES/check_utilization/good.def --lef $LEFS
if [ -f "$START_DEF" ]; then
    expect utilization PASS build python3 checks/utilization.py --def "$START_DEF" --lef $LEFS
fi

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
expect slvt_share FAIL heavy python3 checks/slvt_share.py --netlist $CASES/check_slvt_share/heavy.v --lef $LEFS
expect slvt_share PASS good python3 checks/slvt_share.py --netlist $CASES/check_slvt_share/good.v --lef $LEFS
netlist=$(first "$FINAL_NETLIST" "$PLACED_NETLIST")
if [ -n "$netlist" ]; then
    expect slvt_share PASS build python3 checks/slvt_share.py --netlist "$netlist" --lef $LEFS
fi

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
expect slices FAIL moved python3 checks/slices.py --def $CASES/check_slices/moved.def \
    --slices $CASES/check_slices/slices.tsv
expect slices PASS good python3 checks/slices.py --def $CASES/check_slices/good.def \
    --slices $CASES/check_slices/slices.tsv
layout=$(first "$FINAL_DEF" "$PLACED_DEF")
if [ -n "$layout" ] && [ -f "$PNR_BUILD/slices.tsv" ]; then
    expect slices PASS build python3 checks/slices.py --def "$layout" --slices "$PNR_BUILD/slices.tsv"
    python3 $CASES/check_slices/move_register.py "$layout" "$PNR_BUILD/slices.tsv" "$WORK/slices_moved.def" \
        > "$WORK/slices_moved.log" 2>&1
    expect slices FAIL build_moved python3 checks/slices.py --def "$WORK/slices_moved.def" \
        --slices "$PNR_BUILD/slices.tsv"
fi

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------
expect m7_tracks FAIL moved python3 checks/m7_tracks.py --def $CASES/check_m7_tracks/moved.def --lef "$TECH_LEF"
expect m7_tracks PASS good python3 checks/m7_tracks.py --def $CASES/check_m7_tracks/good.def --lef "$TECH_LEF"
if [ -n "$layout" ]; then
    expect m7_tracks PASS build python3 checks/m7_tracks.py --def "$layout" --lef "$TECH_LEF"
    python3 $CASES/check_m7_tracks/move_wire.py "$layout" "$WORK/m7_moved.def" > "$WORK/m7_moved.log" 2>&1
    expect m7_tracks FAIL build_moved python3 checks/m7_tracks.py --def "$WORK/m7_moved.def" --lef "$TECH_LEF"
fi

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
expect scan_shift FAIL broken python3 checks/scan_shift.py --netlist $CASES/check_scan_shift/broken.v \
    --chains $CASES/check_scan_shift/chains.tsv --build "$WORK/scan_broken"
expect scan_shift FAIL off_chain python3 checks/scan_shift.py --netlist $CASES/check_scan_shift/off_chain.v \
    --chains $CASES/check_scan_shift/chains.tsv --build "$WORK/scan_off_chain"
expect scan_shift PASS good python3 checks/scan_shift.py --netlist $CASES/check_scan_shift/good.v \
    --chains $CASES/check_scan_shift/chains.tsv --build "$WORK/scan_good"
if [ -n "$netlist" ] && [ -f "$PNR_BUILD/scan_chains.tsv" ]; then
    expect scan_shift PASS build python3 checks/scan_shift.py --netlist "$netlist" \
        --chains "$PNR_BUILD/scan_chains.tsv" --build "$WORK/scan_build"
    python3 $CASES/check_scan_shift/cut_chain.py "$netlist" "$PNR_BUILD/scan_chains.tsv" "$WORK/scan_cut.v" \
        > "$WORK/scan_cut.log" 2>&1
    expect scan_shift FAIL build_cut python3 checks/scan_shift.py --netlist "$WORK/scan_cut.v" \
        --chains "$PNR_BUILD/scan_chains.tsv" --build "$WORK/scan_build_cut"
    python3 $CASES/check_scan_shift/rename_spare.py "$netlist" "$WORK/scan_renamed.v" \
        > "$WORK/scan_renamed.log" 2>&1
    expect scan_shift FAIL build_renamed python3 checks/scan_shift.py --netlist "$WORK/scan_renamed.v" \
        --chains "$PNR_BUILD/scan_chains.tsv" --build "$WORK/scan_build_renamed"
fi

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
SPARE_CASES=$CASES/check_spare_spacing
for bad in removed missing untied; do
    expect spare_spacing FAIL $bad python3 checks/spare_spacing.py --def $SPARE_CASES/$bad.def --lef $LEFS
done
expect spare_spacing PASS good python3 checks/spare_spacing.py --def $SPARE_CASES/good.def --lef $LEFS
if [ -n "$layout" ]; then
    expect spare_spacing PASS build python3 checks/spare_spacing.py --def "$layout" --lef $LEFS
    python3 $SPARE_CASES/remove_spare.py "$layout" "$WORK/spare_removed.def" > "$WORK/spare_removed.log" 2>&1
    expect spare_spacing FAIL build_removed python3 checks/spare_spacing.py --def "$WORK/spare_removed.def" \
        --lef $LEFS
fi

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
for mutant in status_reset solver_gate_reset; do
    if python3 checks/xcheck_mutant.py $mutant "$WORK/$mutant/rtl" > "$WORK/$mutant.log" 2>&1; then
        expect reset_xcheck FAIL $mutant python3 checks/reset_xcheck.py --build "$WORK/$mutant" \
            --replace "$WORK/$mutant/rtl"
    else
        failed=$((failed + 1))
        echo "selftest: WRONG  reset_xcheck: mutant $mutant not written: $(cat "$WORK/$mutant.log")"
    fi
done
expect reset_xcheck PASS rtl python3 checks/reset_xcheck.py --build "$WORK/xcheck"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The small abstracts describe the reserved-track case's DEF. The SDC check
# takes its timing session from TIMING_RUN, which make check-selftest sets.
SMALL_DEF=$CASES/check_m7_tracks/good.def
expect view_lef FAIL moved python3 checks/view_lef.py --abstract $CASES/check_views_lef/moved.lef --def $SMALL_DEF
expect view_lef PASS good python3 checks/view_lef.py --abstract $CASES/check_views_lef/good.lef --def $SMALL_DEF
for bad in covered opened; do
    expect m7_abstract FAIL $bad python3 checks/m7_tracks.py --def $SMALL_DEF --lef "$TECH_LEF" \
        --abstract $CASES/check_views_lef/$bad.lef
done
expect m7_abstract PASS good python3 checks/m7_tracks.py --def $SMALL_DEF --lef "$TECH_LEF" \
    --abstract $CASES/check_views_lef/good.lef

# Obstructions on routing layers only, and the filter that keeps them so
OBS_CASES=$CASES/check_views_lef_obs
for bad in implant unknown; do
    expect view_lef FAIL $bad python3 checks/view_lef.py --abstract $OBS_CASES/$bad.lef --def $SMALL_DEF \
        --routing-obs-only "$TECH_LEF"
done
for bad in unknown malformed; do
    refuses abstract_lef $bad python3 flow/abstract_lef.py $OBS_CASES/$bad.lef --tech-lef "$TECH_LEF" \
        --output "$WORK/obs_$bad.lef"
done
if python3 flow/abstract_lef.py $OBS_CASES/implant.lef --tech-lef "$TECH_LEF" --output "$WORK/obs_implant.lef" \
        > "$WORK/obs_implant.log" 2>&1; then
    expect view_lef PASS implant_filtered python3 checks/view_lef.py --abstract "$WORK/obs_implant.lef" \
        --def $SMALL_DEF --routing-obs-only "$TECH_LEF"
    expect m7_abstract PASS implant_filtered python3 checks/m7_tracks.py --def $SMALL_DEF --lef "$TECH_LEF" \
        --abstract "$WORK/obs_implant.lef"
else
    failed=$((failed + 1))
    echo "selftest: WRONG  abstract_lef on implant: $(tail -n 1 "$WORK/obs_implant.log")"
fi
expect view_netlist FAIL missing python3 checks/view_netlist.py --netlist $CASES/check_views_netlist/missing.v \
    --final $CASES/check_views_netlist/final.v --def $CASES/check_views_netlist/layout.def --lef $LEFS
expect view_netlist PASS good python3 checks/view_netlist.py --netlist $CASES/check_views_netlist/good.v \
    --final $CASES/check_views_netlist/final.v --def $CASES/check_views_netlist/layout.def --lef $LEFS

if [ -f "$VIEW_DIR/dsic.lef" ] && [ -f "$FINAL_DEF" ]; then
    expect view_lef PASS build python3 checks/view_lef.py --abstract "$VIEW_DIR/dsic.lef" --def "$FINAL_DEF"
    python3 $CASES/check_views_lef/move_pin.py "$VIEW_DIR/dsic.lef" "$WORK/lef_moved.lef" > "$WORK/lef_moved.log" 2>&1
    expect view_lef FAIL build_moved python3 checks/view_lef.py --abstract "$WORK/lef_moved.lef" --def "$FINAL_DEF"
    expect m7_abstract PASS build python3 checks/m7_tracks.py --def "$FINAL_DEF" --lef "$TECH_LEF" \
        --abstract "$VIEW_DIR/dsic.lef"
    python3 $CASES/check_views_lef/widen_obstruction.py "$VIEW_DIR/dsic.lef" "$WORK/lef_widened.lef" \
        > "$WORK/lef_widened.log" 2>&1
    expect m7_abstract FAIL build_widened python3 checks/m7_tracks.py --def "$FINAL_DEF" --lef "$TECH_LEF" \
        --abstract "$WORK/lef_widened.lef"
    if python3 flow/abstract_lef.py "$VIEW_DIR/dsic.lef" --tech-lef "$TECH_LEF" --output "$WORK/lef_routing.lef" \
            > "$WORK/lef_routing.log" 2>&1; then
        expect view_lef PASS build_routing python3 checks/view_lef.py --abstract "$WORK/lef_routing.lef" \
            --def "$FINAL_DEF" --routing-obs-only "$TECH_LEF"
        expect m7_abstract PASS build_routing python3 checks/m7_tracks.py --def "$FINAL_DEF" --lef "$TECH_LEF" \
            --abstract "$WORK/lef_routing.lef"
    else
        failed=$((failed + 1))
        echo "selftest: WRONG  abstract_lef on build: $(tail -n 1 "$WORK/lef_routing.log")"
    fi
fi
if [ -f "$VIEW_DIR/dsic.v" ] && [ -f "$FINAL_NETLIST" ] && [ -f "$FINAL_DEF" ]; then
    expect view_netlist PASS build python3 checks/view_netlist.py --netlist "$VIEW_DIR/dsic.v" \
        --final "$FINAL_NETLIST" --def "$FINAL_DEF" --lef $LEFS
    python3 $CASES/check_views_netlist/drop_instance.py "$VIEW_DIR/dsic.v" "$WORK/netlist_dropped.v" \
        > "$WORK/netlist_dropped.log" 2>&1
    expect view_netlist FAIL build_dropped python3 checks/view_netlist.py --netlist "$WORK/netlist_dropped.v" \
        --final "$FINAL_NETLIST" --lef $LEFS
fi
if [ -f "$VIEW_DIR/dsic_ss.lib" ] && [ -d "$VIEW_SIGNOFF/timing" ]; then
    expect view_liberty PASS build python3 checks/view_liberty.py --views "$VIEW_DIR" --signoff "$VIEW_SIGNOFF"
    python3 $CASES/check_views_liberty/drop_port.py "$VIEW_DIR" "$WORK/liberty_dropped" \
        > "$WORK/liberty_dropped.log" 2>&1
    expect view_liberty FAIL build_dropped python3 checks/view_liberty.py --views "$WORK/liberty_dropped" \
        --signoff "$VIEW_SIGNOFF"
fi
if [ -f "$VIEW_DIR/dsic_func.sdc" ]; then
    expect view_sdc PASS build python3 checks/view_sdc.py --views "$VIEW_DIR" --build "$WORK/sdc_build"
    for bad in helper case; do
        python3 $CASES/check_views_sdc/spoil_sdc.py "$VIEW_DIR" "$WORK/sdc_$bad" $bad > "$WORK/sdc_$bad.log" 2>&1
        expect view_sdc FAIL build_$bad python3 checks/view_sdc.py --views "$WORK/sdc_$bad" --modes func \
            --build "$WORK/sdc_${bad}_run"
    done
fi

# ---------------------------------------------------------------------------
# Unit cell counts
# ---------------------------------------------------------------------------
expect unit_cells FAIL bad python3 flow/unit_cells.py --netlist $CASES/unit_cells_bad/bad.v --lef $LEFS
if [ -f "$BUILD/synth/dsic.v" ] && [ -f "$FINAL_DEF" ]; then
    expect unit_cells PASS build python3 flow/unit_cells.py --netlist "$BUILD/synth/dsic.v" \
        --def "$FINAL_DEF" --lef $LEFS
fi

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
