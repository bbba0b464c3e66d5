#!/bin/sh
# ===========================================================================
# realtime_units.sh    Build and run the real-time path unit benches
# ===========================================================================
# Usage: tests/unit/realtime_units.sh [bench ...] from the repository root.
# Benches: lane basis rx lms ref smoke qtime pulse. Builds go to build/rt/.
# RTL=DIR takes the design of the smoke bench from DIR in place of rtl/.

set -u
BUILD=${BUILD:-build/rt}
RTL=${RTL:-rtl}
FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4"
CASES=tests/cases
FAILED=0
mkdir -p "$BUILD"

CORE="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_256x128.sv
      rtl/coef_bank.sv rtl/reg_bridge.sv rtl/reg_file.sv rtl/ref_align.sv rtl/basis_gen.sv
      rtl/tap_line.sv rtl/mac_lane.sv rtl/rx_path.sv rtl/lms_update.sv rtl/train_capture.sv
      rtl/gram_engine.sv rtl/chol_solver.sv rtl/rsqrt_unit.sv rtl/dsic.sv models/*.sv"

# A failed assertion in the design fails the run, also where the simulator
# is set to go on after it. A run named miss_* is a listed miss, which is
# marked as such and still fails the script.
run() {
    name=$1
    shift
    if "$@" +verilator+quiet > "$BUILD/$name.log" 2>&1 && grep -q "^UNIT PASS" "$BUILD/$name.log" \
            && ! grep -q "Error: .*Assertion failed" "$BUILD/$name.log"; then
        echo "PASS $name"
    else
        case $name in
        *miss_*)
            echo "FAIL $name (listed miss)"
            grep -E "^line [0-9]+: |^coefficient [0-9]+: |served outside" "$BUILD/$name.log" | head -4 | sed 's/^/    /'
            ;;
        *)
            echo "FAIL $name"
            ;;
        esac
        FAILED=1
    fi
    grep -E "checked|checks|outputs|starts|spanning|outcome edge|(STATUS|RETRAIN) read|RETRAIN_CYCLES|Error: .*Assertion" \
        "$BUILD/$name.log" | sed 's/^/    /'
}

build() {
    dir=$1
    shift
    mkdir -p "$BUILD/$dir"
    verilator $FLAGS -Mdir "$BUILD/$dir" -o bench "$@" > "$BUILD/$dir/build.log" 2>&1
}

# A planted fault is applied to a scratch copy of the RTL, and its run must
# end in UNIT FAIL with the expected message. A clean build is required, so
# that a patch that no longer applies or compiles is not taken for a catch.
planted() {
    name=$1
    fault=$2
    message=$3
    shift 3
    scratch="$BUILD/$name.src"
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp -r rtl "$scratch/rtl"
    if ! patch -s -p1 -d "$scratch" < "$fault" > "$BUILD/$name.log" 2>&1; then
        echo "FAIL $name (patch does not apply)"
        FAILED=1
        return
    fi
    sources=$(echo $CORE | sed "s#rtl/#$scratch/rtl/#g")
    if ! build $name "$@" $sources; then
        echo "FAIL $name (build failed)"
        FAILED=1
        return
    fi
    "$BUILD/$name/bench" +verilator+quiet > "$BUILD/$name.log" 2>&1
    if grep -q "^UNIT FAIL" "$BUILD/$name.log" && grep -q -E "$message" "$BUILD/$name.log"; then
        echo "PASS $name (planted fault caught)"
    else
        echo "FAIL $name (planted fault not caught)"
        FAILED=1
    fi
    grep -E "$message" "$BUILD/$name.log" | head -3 | sed 's/^/    /'
}

benches=${*:-lane basis rx lms ref smoke qtime pulse}

for bench in $benches; do
    case $bench in
    lane)
        build lane --top-module mac_lane_tb tests/unit/mac_lane_tb.sv rtl/mac_lane.sv
        run lane "$BUILD/lane/bench"
        ;;
    basis)
        build basis --top-module basis_gen_tb tests/unit/basis_gen_tb.sv rtl/basis_gen.sv rtl/clock_gate.sv \
            models/ICGx1_ASAP7_75t_R.sv
        run basis "$BUILD/basis/bench"
        ;;
    rx)
        build rx --top-module rx_path_tb tests/unit/rx_path_tb.sv rtl/rx_path.sv rtl/clock_gate.sv \
            models/ICGx1_ASAP7_75t_R.sv
        run rx "$BUILD/rx/bench"
        ;;
    lms)
        build lms --top-module lms_update_tb tests/unit/lms_update_tb.sv rtl/lms_update.sv rtl/clock_gate.sv \
            models/ICGx1_ASAP7_75t_R.sv
        run lms "$BUILD/lms/bench"
        ;;
    ref)
        build ref --top-module ref_align_tb tests/unit/ref_align_tb.sv rtl/ref_align.sv rtl/sram_256x32.sv \
            rtl/clock_gate.sv models/fakeram7_256x32.sv models/ICGx1_ASAP7_75t_R.sv
        run ref "$BUILD/ref/bench"
        ;;
    smoke)
        for taps in 24 32 36; do
            build smoke_t$taps --top-module dsic_smoke_tb -GTAPS=$taps tests/unit/dsic_smoke_tb.sv \
                $(echo $CORE | sed "s#rtl/#$RTL/#g")
        done
        for path in $CASES/unit_dsic_smoke/t* $CASES/unit_dsic_smoke/miss_*; do
            name=$(basename "$path")
            taps=${name#miss_}
            taps=${taps%%_*}
            run "smoke_$name" "$BUILD/smoke_$taps/bench" +case=$path
        done
        ;;
    qtime)
        for taps in 24 32 36; do
            build qtime_t$taps --top-module estimate_time_tb -GTAPS=$taps tests/unit/estimate_time_tb.sv $CORE
            run qtime_t$taps "$BUILD/qtime_t$taps/bench"
        done
        planted qtime_push_late tests/unit/estimate_push_late.patch "(early|late) by|not pushed|extra push|where estimate" \
            --top-module estimate_time_tb -GTAPS=24 tests/unit/estimate_time_tb.sv
        ;;
    pulse)
        build pulse --top-module reg_reset_pulse_tb tests/unit/reg_reset_pulse_tb.sv $CORE
        run pulse "$BUILD/pulse/bench"
        planted pulse_falling_sync tests/unit/reset_sync_falling.patch "a reset that spans" \
            --top-module reg_reset_pulse_tb tests/unit/reg_reset_pulse_tb.sv
        ;;
    *)
        echo "unknown bench $bench"
        FAILED=1
        ;;
    esac
done

exit $FAILED
