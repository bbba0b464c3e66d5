#!/bin/bash
# ===========================================================================
# eqcheck.sh    Equivalence of a dsic netlist against the RTL
# ===========================================================================
# tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES..
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
sources=("$@")

project=$(pwd)
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
platform=$FLOW_HOME/platforms/asap7
libs=$platform/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
liberty=()
for vt in LVT RVT SLVT; do
    for group in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib; do
        liberty+=("$libs/asap7sc7p5t_${group//%/$vt}")
    done
done
# The memories are compared at their pins, as cells of their own Liberty.
for macro in fakeram7_256x32 fakeregfile_32x46 fakeram_256x128; do
    liberty+=("$libs/$macro.lib")
done

# ---------------------------------------------------------------------------
# Working folder
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
# scan_out is tied low in the RTL and driven by the chains in the netlist,
# so it leaves both designs.
ref_libs=()
for lib in "${liberty[@]}"; do
    ref_libs+=(--lib "$lib")
done
"${SYNTH_TOOL:-gatesyn}" ref --top dsic "${ref_libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1

# Where the RTL leaves bits undriven or x, any value of the netlist passes
# there. Those places are listed, since the proof says nothing of them.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: x of the RTL taken as don't care at:"
    grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt" | sed 's/^/  /'
fi

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# A copy without the scan_out port: its drivers stay, as a wire.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r'\bmodule\s+dsic\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in module.group(1).split(',') if p.strip() != 'scan_out']
text = text[:module.start(1)] + ', '.join(ports) + text[module.end(1):]
text, count = re.subn(r'\boutput(\s*\[7:0\]\s*scan_out\s*;)', r'wire\1', text, count=1)
if count != 1:
    sys.exit('scan_out declaration not found in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$project/tools/eqcheck.yaml.in" > "$work/job.yaml"

# Only exit status 0 is a proof; 2 is no answer and fails too.
cd "$work"
status=0
"${EQ_TOOL:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
echo "equivalence: exit $status (netlist $netlist, golden_x $golden_x)"
exit $status
