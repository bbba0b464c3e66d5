#!/bin/sh
# ===========================================================================
# access_counts.sh    Memory accesses and register loads on a bench run
# ===========================================================================
# Usage: tests/unit/access_counts.sh [test] from the repository root
# (default: workload). Builds the top-level bench with tests/unit/access_probe.sv
# bound into the design, runs it at 0.833 ns and prints one ACCESS line a
# probe: the clock edges it saw and the edges with each counted signal high.
# Build in build/access/. Fails when the run does not pass or prints no counts.

set -u
TEST=${1:-workload}
BUILD=${BUILD:-build/access}
mkdir -p "$BUILD"
FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --top-module dsic_tb -Mdir "$BUILD/obj" -o bench \
    -Irtl -Itb models/*.sv $FILES tb/dsic_tb.sv tests/unit/access_probe.sv > "$BUILD/build.log" 2>&1 || {
    echo "FAIL access_counts (build, see $BUILD/build.log)"; exit 1; }
"$BUILD/obj/bench" +verilator+seed+1 +test=$TEST +period_ns=0.833 > "$BUILD/$TEST.log" 2>&1
status=$?
grep "^ACCESS" "$BUILD/$TEST.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$BUILD/$TEST.log" || ! grep -q "^ACCESS" "$BUILD/$TEST.log"; then
    echo "FAIL access_counts ($TEST, see $BUILD/$TEST.log)"
    exit 1
fi
