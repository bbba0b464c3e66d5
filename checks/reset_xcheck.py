#!/usr/bin/env python3
# ===========================================================================
# reset_xcheck.py    Four-state reset runs of the RTL
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"

# The retrain controller drives the enables of the training and solver clock
# gates. With its registers unknown the gates pass unknown edges, which a
# four-state simulator takes as rising edges, so the gated flops would take
# their reset even without the reset term in the enables. The second set of
# runs starts the controller from known random states to close that gap.
RANDOM_START = "train_capture"
RUNS = [("four-state", "rtl", 1)] + [(f"{RANDOM_START} random start, seed {seed}",
                                      f"rtl:{RANDOM_START}", seed) for seed in (1, 2, 3)]

MISS = re.compile(r"^reset_xcheck: [\d.]+ ns: ")
SUMMARY = re.compile(r"^reset_xcheck: (\d+) samples, (\d+) register reads, (\d+) unknown$")


def result(passed, figure, note=None):
    if note:
        print(f"reset_xcheck: {note}")
    print(f"CHECK reset_xcheck {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="No control output unknown after reset, at RTL")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--replace", help="folder whose .sv files stand in for the RTL files of the same name")
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            sources = json.load(handle)["files"]
    except (OSError, KeyError, ValueError) as error:
        return result(False, "none", f"design.json: {error}")

    files = []
    replaced = 0
    for source in sources:
        path = os.path.join(ROOT, source)
        if options.replace:
            candidate = os.path.join(options.replace, os.path.basename(source))
            if os.path.isfile(candidate):
                path = os.path.abspath(candidate)
                replaced += 1
        files.append(path)
    if options.replace and replaced == 0:
        return result(False, "none", f"nothing in {options.replace} replaces an RTL file")
    models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                    if name.endswith(".sv"))
    files += models + [os.path.join(ROOT, BENCH)]
    for path in files:
        if not os.path.isfile(path):
            return result(False, "none", f"{path}: no such file")
    file_list = os.path.join(options.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    total = 0
    passed = True
    for number, (name, view, seed) in enumerate(RUNS):
        log = os.path.join(options.build, f"run{number}.log")
        status = subprocess.call([os.path.join(ROOT, "tools", "simulate.sh"), view, file_list, TOP, log, str(seed)])
        summary = None
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        for line in lines:
            match = SUMMARY.match(line.strip())
            if match:
                summary = [int(value) for value in match.groups()]
        if summary is None:
            print(f"reset_xcheck: {name}: exit {status}, no summary line (see {log})")
            for line in lines[-10:]:
                print(f"    {line}")
            passed = False
            continue
        samples, reads, unknown = summary
        ok = status == 0 and unknown == 0 and samples > 0 and reads > 0
        print(f"reset_xcheck: {name}: exit {status}, {samples} samples, {reads} reads, {unknown} unknown")
        if not ok:
            misses = [line for line in lines if MISS.match(line)]
            for line in misses[:3]:
                print(f"    {line}")
        total += unknown
        passed = passed and ok
    return result(passed, str(total))


if __name__ == "__main__":
    sys.exit(main())
