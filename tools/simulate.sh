#!/bin/sh
# ===========================================================================
# simulate.sh    Simulator runs of the project's own checks
# ===========================================================================
# tools/simulate.sh rtl|rtl:MODULE|gates FILELIST TOP LOG SEED [PLUSARG ...]

set -u
if [ $# -lt 5 ]; then
    echo "simulate.sh: VIEW FILELIST TOP LOG SEED [PLUSARG ...]" >&2
    exit 2
fi
view=$1
list=$2
top=$3
log=$4
seed=$5
shift 5

SIM_TOOL=${SIM_TOOL:-poppy}
SIM_THREADS=${SIM_THREADS:-4}

# Every view runs in four states. rtl:MODULE starts the registers of MODULE
# at random known values, and gates runs a netlist on the kit's cell models
# without their timing checks.
case $view in
rtl)
    options=""
    ;;
rtl:*)
    options="--two-state=random:$seed --two-state-module ${view#rtl:}"
    ;;
gates)
    options="-nospecify"
    ;;
*)
    echo "simulate.sh: unknown view $view" >&2
    exit 2
    ;;
esac

# Exit status 1 on $error or a failed assertion
"$SIM_TOOL" sim -f "$list" --top "$top" --seed "$seed" --threads "$SIM_THREADS" \
    $options "$@" > "$log" 2>&1
