#!/bin/sh
# ===========================================================================
# simulate.sh    Simulator runs of the project's own checks
# ===========================================================================
# tools/simulate.sh VIEW FILELIST TOP LOG SEED [PLUSARG ...]
#   VIEW rtl            four states, every register unknown at the start
#   VIEW rtl:MODULE     the same, but MODULE's registers start at random
#                       known values drawn from SEED
#   VIEW gates          a netlist with the kit's cell models, timing off
# The exit status is the simulator's: 1 on $error or a failed assertion.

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

"$SIM_TOOL" sim -f "$list" --top "$top" --seed "$seed" --threads "$SIM_THREADS" \
    $options "$@" > "$log" 2>&1
