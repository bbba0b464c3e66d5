#!/bin/sh
# ===========================================================================
# reset_pulses.sh    Register-port reset pulses of the locked resets run
# ===========================================================================
# Usage: tests/unit/reset_pulses.sh [period_ns] from the repository root.
# Builds go to build/pulses/.

set -u
BUILD=${BUILD:-build/pulses}
FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4"
PERIOD=${1:-$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")}
mkdir -p "$BUILD"

# The top bench as sign-off builds it, with the probe bound into it
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator $FLAGS -Mdir "$BUILD" -o bench --top-module dsic_tb tb/dsic_tb.sv \
        tests/unit/reg_reset_probe.sv $FILES models/*.sv > "$BUILD/build.log" 2>&1; then
    echo "FAIL build, see $BUILD/build.log"
    exit 1
fi

# The resets run with the plusargs of design.json and the clk_core period
"$BUILD/bench" +test=resets +verilator+rand+reset+2 +verilator+seed+9 +period_ns=$PERIOD \
    > "$BUILD/resets.log" 2>&1
grep -E "^case|^BENCH" "$BUILD/resets.log"

if ! grep -q "^BENCH PASS" "$BUILD/resets.log"; then
    echo "FAIL resets run, see $BUILD/resets.log"
    exit 1
fi
grep "^PULSE [0-9]" "$BUILD/resets.log" > "$BUILD/pulses.txt"
if [ ! -s "$BUILD/pulses.txt" ]; then
    echo "FAIL no register-port reset pulse seen"
    exit 1
fi

# Groups by length and edges spanned
echo "clk_core $PERIOD ns, $(wc -l < "$BUILD/pulses.txt") pulses"
printf "%-10s %7s %7s %6s %6s %6s %6s %6s %6s %7s %6s\n" length rising falling pulses reset access cut held kept abandon acked
awk '{
    key = sprintf("%-10s %7d %7d", $8, $10, $12)
    count[key]++
    seen[key] += $18
    if ($14 != "-") busy[key]++
    if ($16 == "cut") cut[key]++
    if ($16 == "held") held[key]++
    if ($16 == "kept") kept[key]++
    abandon[key] += $20
    acked[key] += $22
}
END {
    for (key in count)
        printf "%s %6d %6d %6d %6d %6d %6d %7d %6d\n", key, count[key], seen[key], busy[key], cut[key], held[key], kept[key], abandon[key], acked[key]
}' "$BUILD/pulses.txt" | sort -k1,1n -k2,2n -k3,3n

# Every pulse that spans no rising or no falling edge
awk '$10 == 0 || $12 == 0' "$BUILD/pulses.txt"
