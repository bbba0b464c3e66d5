#!/bin/sh
# ===========================================================================
# gated_units.sh    Memory shadow and reset group runs for gated clocks
# ===========================================================================
# Usage: tests/unit/gated_units.sh [bench ...] from the repository root.
# Benches: top qtime smoke path pulse groups planted. Builds go to
# build/gated/. RTL=DIR takes the design from DIR in place of rtl/.

set -u
BUILD=${BUILD:-build/gated}
RTL=${RTL:-rtl}
FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4"
CASES=tests/cases
SHADOW="tests/unit/memory_shadow.sv tests/unit/gate_edges.sv"
FAILED=0
mkdir -p "$BUILD"

CORE="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_256x128.sv
      rtl/coef_bank.sv rtl/reg_bridge.sv rtl/reg_file.sv rtl/ref_align.sv rtl/basis_gen.sv
      rtl/tap_line.sv rtl/mac_lane.sv rtl/rx_path.sv rtl/lms_update.sv rtl/train_capture.sv
      rtl/gram_engine.sv rtl/chol_solver.sv rtl/rsqrt_unit.sv rtl/dsic.sv"
TRAIN="rtl/train_capture.sv rtl/gram_engine.sv rtl/chol_solver.sv rtl/rsqrt_unit.sv rtl/clock_gate.sv
       rtl/sram_256x128.sv"
MODELS="models/fakeram7_256x32.sv models/fakeram_256x128.sv models/fakeregfile_32x46.sv
        models/ICGx1_ASAP7_75t_R.sv"

# Wrappers that may see no write in a run. At T = 24 the Gram entries fit
# in two of the three Gram memories.
TRAIN_IDLE="u_train_capture,u_gram_engine"
GRAM_IDLE_T24="u_gram_ram[2]"

# Design sources from $RTL
sources() {
    echo "$@" | sed "s#rtl/#$RTL/#g"
}

build() {
    dir=$1
    shift
    mkdir -p "$BUILD/$dir"
    if ! verilator $FLAGS -Mdir "$BUILD/$dir" -o bench "$@" > "$BUILD/$dir/build.log" 2>&1; then
        echo "FAIL build $dir, see $BUILD/$dir/build.log"
        FAILED=1
    fi
}

# A run passes when the bench passes, no check printed UNIT FAIL and every
# memory printed its summary. IDLE lists the wrappers allowed no write.
run() {
    name=$1
    memories=$2
    idle=$3
    shift 3
    "$@" "+memory_idle=$idle" +verilator+quiet > "$BUILD/$name.log" 2>&1
    summaries=$(grep -c "^SHADOW" "$BUILD/$name.log")
    if grep -q -E "^(BENCH|UNIT) PASS" "$BUILD/$name.log" && ! grep -q -E "^(BENCH|UNIT) FAIL" "$BUILD/$name.log" \
            && [ "$summaries" -eq "$memories" ]; then
        echo "PASS $name"
    else
        echo "FAIL $name ($summaries of $memories memory summaries)"
        grep -E "^(BENCH|UNIT) FAIL" "$BUILD/$name.log" | head -5 | sed 's/^/    /'
        FAILED=1
    fi
    if ! awk '/^GATE/ { edges += $4; n++ } END { exit (n == 0 || edges == 0) }' "$BUILD/$name.log"; then
        echo "FAIL $name (no gated clock edge seen)"
        FAILED=1
    fi
    awk '/^SHADOW/ { writes += $8; checks += $10; bad += $12; n++ }
         END { printf "    %d memories: %d writes, %d read data compares, %d mismatches\n", n, writes, checks, bad }' \
        "$BUILD/$name.log"
}

# A case of the design review must be reached in the run named: FIELD of
# every memory whose path matches PATTERN is at least LEAST.
cover() {
    name=$1
    pattern=$2
    field=$3
    least=$4
    text=$5
    if awk -v pattern="$pattern" -v field="$field" -v least="$least" '
            /^SHADOW/ && index($2, pattern) {
                seen++
                for (i = 3; i < NF; i += 2) if ($i == field && $(i + 1) < least) short++
            }
            END { exit (seen == 0 || short > 0) }' "$BUILD/$name.log"; then
        echo "    covered in $name: $text"
    else
        echo "FAIL $name does not cover: $text ($field of $pattern below $least)"
        FAILED=1
    fi
}

# A planted fault is applied to a scratch copy of the RTL, and its run must
# end in UNIT FAIL with the expected message. A clean build is required, so
# that a patch that no longer applies or compiles is not taken for a catch.
planted() {
    name=$1
    fault=$2
    message=$3
    command=$4
    shift 4
    scratch="$BUILD/$name.src"
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp -r "$RTL" "$scratch/rtl"
    if ! patch -s -l -p1 -d "$scratch" < "$fault" > "$BUILD/$name.log" 2>&1; then
        echo "FAIL $name (patch $fault does not apply)"
        FAILED=1
        return
    fi
    mkdir -p "$BUILD/$name"
    if ! verilator $FLAGS -Mdir "$BUILD/$name" -o bench $(echo "$@" | sed "s#rtl/#$scratch/rtl/#g") \
            > "$BUILD/$name/build.log" 2>&1; then
        echo "FAIL $name (build failed)"
        FAILED=1
        return
    fi
    $BUILD/$name/bench $command +verilator+quiet > "$BUILD/$name.log" 2>&1
    if grep -q "^UNIT FAIL" "$BUILD/$name.log" && grep -q -E "$message" "$BUILD/$name.log"; then
        echo "PASS $name (planted fault caught, $(basename $fault))"
    else
        echo "FAIL $name (planted fault not caught, $(basename $fault))"
        FAILED=1
    fi
    grep -E "$message" "$BUILD/$name.log" | head -3 | sed 's/^/    /'
}

# Cases of the design review and the runs that hold them, at T = 24 (S = 10)
# unless a T is given. A run marked "cover" also fails when its memory
# summaries show that the case was not reached.
#
#   LMS writes one bank on S consecutive edges    top_leads (cover), top_workload,
#   and the next estimate reads each slot on      top_readback, top_crossing,
#   the following edge                            smoke_t24/t32/t36_lms_d5 (cover)
#   Zero fill of every bank and the delay         every run after power-on (cover in
#   memory during and after a core reset          top_resets), top_resets in
#                                                 mid-traffic, top_registers,
#                                                 groups_t24/t32/t36 (cover)
#   Commit writes while the lanes read            top_fullscale (cover, LMS off),
#                                                 top_workload, top_capture, top_shadow,
#                                                 top_resets, smoke_t32_commit (cover)
#   Register read of a coefficient                top_readback, top_crossing,
#                                                 top_workload, groups_t24/t32/t36
#   DELAY write, delay memory at D = 3 and 255    top_leads (both), top_fullscale
#                                                 (D = 255), smoke_t32_lms_d3 and _d255
#   Core reset and register-port reset and the    top_resets, top_registers, pulse,
#   first access after each                       groups_t24/t32/t36
#   First cycle of each training phase            path_* at T = 24, 32 and 36, and the
#                                                 top runs with a retrain

benches=${*:-top qtime smoke path pulse groups planted}

for bench in $benches; do
    case $bench in

    # -----------------------------------------------------------------------
    # Locked top-level bench
    # -----------------------------------------------------------------------
    top)
        files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
        build top --top-module dsic_tb tb/dsic_tb.sv $SHADOW $(sources $files) $MODELS
        python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
            > "$BUILD/top_runs.txt"
        while read -r arguments; do
            test=$(echo "$arguments" | sed -n 's/.*+test=\([a-z]*\).*/\1/p')
            case $test in
            leads|overrun|readback|lostmark|crossing) idle="$TRAIN_IDLE" ;;
            *) idle="$GRAM_IDLE_T24" ;;
            esac
            run top_$test 9 "$idle" "$BUILD/top/bench" $arguments +period_ns=0.833
        done < "$BUILD/top_runs.txt"
        cover top_leads u_coef_bank burst 10 "LMS write bursts of S = 10 edges"
        cover top_leads u_coef_bank read_after_write 1 "a slot read on the edge after its LMS write"
        cover top_fullscale u_coef_bank overlap 1 "commit writes on edges that read the bank, LMS off"
        cover top_resets u_coef_bank cleared 1 "zero fill over live coefficients"
        cover top_resets u_delay_ram cleared 1 "zero fill over live delay words"
        cover top_resets u_coef_bank fills 2 "bank zero fills at power-on and after the core reset"
        cover top_resets u_delay_ram fills 2 "delay memory zero fills at power-on and after the core reset"
        ;;

    # -----------------------------------------------------------------------
    # Whole-block unit benches at T = 24, 32 and 36
    # -----------------------------------------------------------------------
    qtime)
        for taps in 24 32 36; do
            build qtime_t$taps --top-module estimate_time_tb -GTAPS=$taps tests/unit/estimate_time_tb.sv $SHADOW \
                $(sources $CORE) $MODELS
            run qtime_t$taps 9 "$TRAIN_IDLE" "$BUILD/qtime_t$taps/bench"
        done
        ;;
    smoke)
        for taps in 24 32 36; do
            build smoke_t$taps --top-module dsic_smoke_tb -GTAPS=$taps tests/unit/dsic_smoke_tb.sv $SHADOW \
                $(sources $CORE) $MODELS
        done
        for path in $CASES/unit_dsic_smoke/t*; do
            name=$(basename "$path")
            taps=${name%%_*}
            run "smoke_$name" 9 "$TRAIN_IDLE" "$BUILD/smoke_$taps/bench" +case=$path
        done
        for taps in 24 32 36; do
            cover smoke_t${taps}_lms_d5 u_coef_bank burst $(( (taps + 19) / 4 )) "LMS write bursts of S edges"
        done
        cover smoke_t32_commit u_coef_bank overlap 1 "commit writes on edges that read the bank"
        ;;

    # -----------------------------------------------------------------------
    # Training path bench
    # -----------------------------------------------------------------------
    # path_pivot_limit loads the Gram memories through the bench, past the
    # wrapper's pins, and path_rx_early is the listed miss of train_units.sh,
    # so neither is run here. The retrains of path_failures end before the
    # Gram phase reaches the second and third Gram memories.
    path)
        for taps in 24 32 36; do
            build path_t$taps --top-module train_path_tb -GLINEAR_TAPS=$taps tests/unit/train_path_tb.sv $SHADOW \
                $(sources $TRAIN) models/fakeram_256x128.sv models/ICGx1_ASAP7_75t_R.sv
        done
        for path_case in path_t24 path_t32 path_t36 path_drop_t24 path_drop_t32 path_drop_t36 \
                         path_shadow_t24 path_shadow_t32 path_shadow_t36 path_d3 path_tx_last path_psi_last \
                         path_failures path_abandon path_reset_3x3 path_reset_factor path_reset_substitution \
                         path_reset_write path_negative_pivot; do
            taps=$(sed -n 's/^taps //p' $CASES/unit_train_path/$path_case/case.txt 2>/dev/null)
            idle=""
            [ "$taps" = 24 ] && idle="$GRAM_IDLE_T24"
            [ $path_case = path_failures ] && idle="u_gram_ram[1],u_gram_ram[2]"
            run $path_case 4 "$idle" "$BUILD/path_t${taps:-none}/bench" +case=$CASES/unit_train_path/$path_case
        done
        ;;

    # -----------------------------------------------------------------------
    # Register-port reset pulses
    # -----------------------------------------------------------------------
    pulse)
        build pulse --top-module reg_reset_pulse_tb tests/unit/reg_reset_pulse_tb.sv $SHADOW $(sources $CORE) $MODELS
        run pulse 9 "$TRAIN_IDLE" "$BUILD/pulse/bench"
        ;;

    # -----------------------------------------------------------------------
    # Register groups through the resets
    # -----------------------------------------------------------------------
    groups)
        for taps in 24 32 36; do
            build groups_t$taps --top-module reset_groups_tb -GTAPS=$taps tests/unit/reset_groups_tb.sv $SHADOW \
                $(sources $CORE) $MODELS
            idle=""
            [ $taps = 24 ] && idle="$GRAM_IDLE_T24"
            run groups_t$taps 9 "$idle" "$BUILD/groups_t$taps/bench"
            cover groups_t$taps u_coef_bank cleared 1 "zero fill over live coefficients"
        done
        ;;

    # -----------------------------------------------------------------------
    # Planted faults
    # -----------------------------------------------------------------------
    planted)
        files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
        top="--top-module dsic_tb tb/dsic_tb.sv $SHADOW $files $MODELS"
        groups="--top-module reset_groups_tb -GTAPS=24 tests/unit/reset_groups_tb.sv $SHADOW $CORE $MODELS"
        planted planted_bank_write_drop tests/unit/bank_write_drop.patch "UNIT FAIL .*u_coef_bank edge .*: word 0 " \
            "+test=leads +period_ns=0.833 +memory_idle=$TRAIN_IDLE" $top
        planted planted_bank_fill_drop tests/unit/bank_fill_drop.patch "UNIT FAIL .*u_coef_bank edge .*shadow 0+$" \
            "+test=resets +verilator+rand+reset+2 +verilator+seed+9 +period_ns=0.833 +memory_idle=$GRAM_IDLE_T24" $top
        planted planted_bank_read_late tests/unit/bank_read_late.patch "UNIT FAIL .*u_coef_bank edge .*: read data" \
            "+test=crossing +period_ns=0.833 +memory_idle=$TRAIN_IDLE" $top
        planted planted_delay_ram_late tests/unit/delay_ram_late.patch "UNIT FAIL .*u_delay_ram edge .*: word" \
            "+test=workload +period_ns=0.833 +memory_idle=$GRAM_IDLE_T24" $top
        planted planted_wide_ram_late tests/unit/wide_ram_late.patch "UNIT FAIL .*(u_capture_ram|u_gram_ram\\[[0-9]\\]) edge" \
            "+test=workload +period_ns=0.833 +memory_idle=$GRAM_IDLE_T24" $top
        planted planted_transform_reset tests/unit/transform_reset_drop.patch "T(21|31|32) read .* after the core reset" \
            "+memory_idle=$GRAM_IDLE_T24" $groups
        planted planted_can_data_reset tests/unit/can_data_reset_drop.patch "can_data .* after the core reset" \
            "+memory_idle=$GRAM_IDLE_T24" $groups
        planted planted_gate_clock_inverted tests/unit/gate_clock_inverted.patch "UNIT FAIL gate .*clock input at 0" \
            "+test=workload +period_ns=0.833 +memory_idle=$GRAM_IDLE_T24" $top
        planted planted_zero_fill_skip tests/unit/zero_fill_skip.patch \
            "coefficient .* after the core reset|expected the received sample" "+memory_idle=$GRAM_IDLE_T24" $groups

        # The bench's own fault: a core reset with the register-port reset
        build groups_t24 --top-module reset_groups_tb -GTAPS=24 tests/unit/reset_groups_tb.sv $SHADOW \
            $(sources $CORE) $MODELS
        "$BUILD/groups_t24/bench" +reg_reset_core "+memory_idle=$GRAM_IDLE_T24" +verilator+quiet \
            > "$BUILD/groups_self.log" 2>&1
        if grep -q "^UNIT FAIL .*after the register-port reset" "$BUILD/groups_self.log"; then
            echo "PASS groups_self (core reset taken for a register-port reset caught)"
        else
            echo "FAIL groups_self (core reset taken for a register-port reset not caught)"
            FAILED=1
        fi
        grep "after the register-port reset" "$BUILD/groups_self.log" | head -3 | sed 's/^/    /'
        ;;

    *)
        echo "unknown bench $bench"
        FAILED=1
        ;;
    esac
done

exit $FAILED
