#!/bin/sh
# ===========================================================================
# train_units.sh    Build and run the training path unit benches
# ===========================================================================
# Usage: tests/unit/train_units.sh [bench ...] from the repository root.
# Benches: rsqrt solver gram path. Builds go to build/train/.

set -u
BUILD=${BUILD:-build/train}
FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4"
CASES=tests/cases
FAILED=0
mkdir -p "$BUILD"

run() {
    name=$1
    shift
    if "$@" > "$BUILD/$name.log" 2>&1 && grep -q "^UNIT PASS" "$BUILD/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        FAILED=1
    fi
    grep -E "cycles|phases|scenario|factor store" "$BUILD/$name.log" | sed 's/^/    /'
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
    case_dir=$4
    shift 4
    scratch="$BUILD/$name.src"
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp -r rtl "$scratch/rtl"
    if ! patch -s -p1 -d "$scratch" < "$fault" > "$BUILD/$name.log" 2>&1; then
        echo "FAIL $name (patch does not apply)"
        FAILED=1
        return
    fi
    if ! build $name $(echo "$@" | sed "s#rtl/#$scratch/rtl/#g"); then
        echo "FAIL $name (build failed)"
        FAILED=1
        return
    fi
    "$BUILD/$name/bench" +case=$case_dir > "$BUILD/$name.log" 2>&1
    if grep -q "^UNIT FAIL" "$BUILD/$name.log" && grep -q -E "$message" "$BUILD/$name.log"; then
        echo "PASS $name (planted fault caught)"
    else
        echo "FAIL $name (planted fault not caught)"
        FAILED=1
    fi
    grep -E "$message|factor store" "$BUILD/$name.log" | head -4 | sed 's/^/    /'
}

benches=${*:-rsqrt solver gram path}

for bench in $benches; do
    case $bench in
    rsqrt)
        build rsqrt --top-module rsqrt_unit_tb tests/unit/rsqrt_unit_tb.sv rtl/rsqrt_unit.sv
        run rsqrt "$BUILD/rsqrt/bench" +vectors=$CASES/unit_rsqrt_unit/vectors.txt
        ;;
    solver)
        for taps in 24 25 32 35 36; do
            build solver_t$taps --top-module chol_solver_tb -GTAPS=$taps tests/unit/chol_solver_tb.sv \
                rtl/chol_solver.sv rtl/rsqrt_unit.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
                models/fakeram_256x128.sv models/ICGx1_ASAP7_75t_R.sv
        done
        run solver_transform_a "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/transform_a
        run solver_transform_b "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/transform_b
        run solver_transform_fail "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/transform_fail
        run solver_nxn_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/nxn_t24
        run solver_nxn_t32 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/nxn_t32
        run solver_nxn_t32_load "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/nxn_t32_load
        run solver_nxn_t36 "$BUILD/solver_t36/bench" +case=$CASES/unit_chol_solver/nxn_t36
        run solver_pivot_t32 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/pivot_t32
        run solver_transform_drop5 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/transform_drop5
        run solver_transform_drop35 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/transform_drop35
        run solver_drop_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/drop_t24
        run solver_drop_t32 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/drop_t32
        run solver_drop_t36 "$BUILD/solver_t36/bench" +case=$CASES/unit_chol_solver/drop_t36
        run solver_nodrop_t32 "$BUILD/solver_t32/bench" +case=$CASES/unit_chol_solver/nodrop_t32
        run solver_nodrop_small_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/nodrop_small_t24
        run solver_drop_linear_t36 "$BUILD/solver_t36/bench" +case=$CASES/unit_chol_solver/drop_linear_t36
        run solver_nxn_t25 "$BUILD/solver_t25/bench" +case=$CASES/unit_chol_solver/nxn_t25
        run solver_nxn_t35 "$BUILD/solver_t35/bench" +case=$CASES/unit_chol_solver/nxn_t35
        run solver_drop_t35 "$BUILD/solver_t35/bench" +case=$CASES/unit_chol_solver/drop_t35
        run solver_drop_overflow_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/drop_overflow_t24
        run solver_ties_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/ties_t24
        run solver_saturation_t24 "$BUILD/solver_t24/bench" +case=$CASES/unit_chol_solver/saturation_t24
        ;;
    gram)
        for taps in 24 25 32 35 36; do
            build gram_t$taps --top-module gram_engine_tb -GTAPS=$taps tests/unit/gram_engine_tb.sv \
                rtl/gram_engine.sv rtl/clock_gate.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
                models/ICGx1_ASAP7_75t_R.sv
            run gram_t$taps "$BUILD/gram_t$taps/bench" +case=$CASES/unit_gram_engine/window_t$taps
        done
        for taps in 24 36; do
            run gram_extreme_t$taps "$BUILD/gram_t$taps/bench" +case=$CASES/unit_gram_engine/extreme_t$taps
        done
        run gram_ties_t32 "$BUILD/gram_t32/bench" +case=$CASES/unit_gram_engine/ties_t32
        ;;
    path)
        for taps in 24 32 36; do
            build path_t$taps --top-module train_path_tb -GLINEAR_TAPS=$taps tests/unit/train_path_tb.sv \
                rtl/train_capture.sv rtl/gram_engine.sv rtl/chol_solver.sv rtl/rsqrt_unit.sv \
                rtl/clock_gate.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
                models/ICGx1_ASAP7_75t_R.sv
        done
        for path_case in path_t24 path_t32 path_t36 path_drop_t24 path_drop_t32 path_drop_t36 \
                         path_shadow_t24 path_shadow_t32 path_shadow_t36 path_d3 path_tx_last path_psi_last path_rx_early \
                         path_failures path_abandon path_reset_3x3 path_reset_factor \
                         path_reset_substitution path_reset_write path_negative_pivot path_pivot_limit; do
            taps=$(sed -n 's/^taps //p' $CASES/unit_train_path/$path_case/case.txt 2>/dev/null)
            run $path_case "$BUILD/path_t${taps:-none}/bench" +case=$CASES/unit_train_path/$path_case
        done
        planted path_read_early tests/unit/factor_read_early.patch "issued while its result" \
            $CASES/unit_train_path/path_t24 --top-module train_path_tb -GLINEAR_TAPS=24 tests/unit/train_path_tb.sv \
            rtl/train_capture.sv rtl/gram_engine.sv rtl/chol_solver.sv rtl/rsqrt_unit.sv \
            rtl/clock_gate.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
            models/ICGx1_ASAP7_75t_R.sv
        ;;
    *)
        echo "unknown bench $bench"
        FAILED=1
        ;;
    esac
done

exit $FAILED
