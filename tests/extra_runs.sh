#!/bin/sh
# ===========================================================================
# extra_runs.sh    Runs of the top-level testbench beyond those of design.json
# ===========================================================================
# Usage: tests/extra_runs.sh [case ...] from the repository root.
#
# design.json gives the bench its twelve runs, as many as a bench may have,
# and their case folders are locked. The project's further cases of the same
# bench (tb/dsic_tb.sv, written by tests/gen_cases.py) run here, on the RTL
# that design.json lists. A run passes when its last line is BENCH PASS,
# with no BENCH FAIL, failed assertion or simulator error; a case folder
# without both of its files, a failed build or a missing run fails.
# Builds and logs go to build/extra_runs/ (BUILD overrides it).

set -u
BUILD=${BUILD:-build/extra_runs}
CASES=${*:-rounding}
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
FAILED=0
mkdir -p "$BUILD"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module dsic_tb -Mdir "$BUILD/obj" -o bench \
        models/*.sv $FILES tb/dsic_tb.sv > "$BUILD/build.log" 2>&1; then
    echo "FAIL build (see $BUILD/build.log)"
    exit 1
fi

for name in $CASES; do
    log="$BUILD/$name.log"
    if [ ! -f "tests/cases/$name/stimulus" ] || [ ! -f "tests/cases/$name/expected" ]; then
        echo "FAIL $name: no case files in tests/cases/$name"
        FAILED=1
        continue
    fi
    "$BUILD/obj/bench" +verilator+seed+1 +test="$name" +period_ns="$PERIOD_NS" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
            && ! grep -q -E "Assertion failed|%Error" "$log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (exit $status, see $log)"
        grep "BENCH FAIL" "$log" | head -3 | sed 's/^/    /'
        FAILED=1
    fi
    grep "^case $name:" "$log" | sed 's/^/    /'
done
exit $FAILED
