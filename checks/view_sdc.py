#!/usr/bin/env python3
# ===========================================================================
# view_sdc.py    Hand-off constraints against the mode files
# ===========================================================================

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "checks", "view_sdc.tcl")
TIMEOUT_S = 900
REPORT_LIMIT = 5
GROUPS = {
    "clocks": ("clock", "propagated", "uncertainty"),
    "port delays": ("input", "output"),
    "case analysis": ("case",),
    "exceptions": ("exception",),
    "environment": ("derate", "load", "driver"),
}


def result(passed, figure, note=None):
    if note:
        print(f"view_sdc: {note}")
    print(f"CHECK view_sdc {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


class SessionError(Exception):
    pass


def session(run, sdc, netlist, keys, log, fresh, build):
    environment = dict(os.environ, VIEW_SDC=sdc, VIEW_NETLIST=netlist, VIEW_KEYS=keys, PNR_BUILD=build)
    environment.pop("VIEW_FRESH", None)
    if fresh:
        environment["VIEW_FRESH"] = "1"
    if os.path.exists(keys):
        os.remove(keys)
    try:
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(run) + [SESSION], stdout=handle, stderr=subprocess.STDOUT,
                                     env=environment, cwd=ROOT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SessionError(f"the session on {sdc} ran out of time ({TIMEOUT_S} s), see {log}")
    except OSError as error:
        raise SessionError(f"the timing tool did not start: {error}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or not os.path.isfile(keys):
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise SessionError(f"the session on {sdc} failed (exit {status}): {tail}")
    with open(keys) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    return set(lines), text


def grouped(keys):
    found = collections.defaultdict(set)
    for key in keys:
        kind = key.split("\t", 1)[0]
        for group, kinds in GROUPS.items():
            if kind in kinds:
                found[group].add(key)
                break
        else:
            if kind != "reference_pin":
                found["other"].add(key)
    return found


def main():
    parser = argparse.ArgumentParser(description="Each hand-off SDC read afresh against its mode file")
    parser.add_argument("--views", required=True, help="folder of dsic_MODE.sdc and dsic.v")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--run", default=os.environ.get("TIMING_RUN", ""),
                        help="command of a timing session that takes a Tcl script (TIMING_RUN)")
    parser.add_argument("--build", required=True, help="folder for the sessions' logs")
    options = parser.parse_args()

    if not options.run.strip():
        return result(False, "none", "no timing session command given (--run or TIMING_RUN)")
    netlist = os.path.join(options.views, "dsic.v")
    if not os.path.isfile(netlist):
        return result(False, "none", f"{netlist}: no such file")
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    faults = 0

    for mode in options.modes:
        mode_file = os.path.join(options.constraints, f"{mode}.sdc")
        view = os.path.join(options.views, f"dsic_{mode}.sdc")
        for path in (mode_file, view):
            if not os.path.isfile(path):
                return result(False, "none", f"{path}: no such file")

        # The file itself names no helper and sources nothing
        with open(view) as handle:
            text = handle.read()
        named = len(re.findall(r"/opt/signoff", text))
        sourced = len(re.findall(r"^\s*source\b", text, re.M))
        if named or sourced:
            print(f"view_sdc: {mode}: {view} names /opt/signoff {named} times and has {sourced} source commands")
            faults += named + sourced

        try:
            wanted, _ = session(options.run, os.path.abspath(mode_file), os.path.abspath(netlist),
                                os.path.join(build, f"{mode}_mode.keys"), os.path.join(build, f"{mode}_mode.log"),
                                False, build)
            got, log = session(options.run, os.path.abspath(view), os.path.abspath(netlist),
                               os.path.join(build, f"{mode}_view.keys"), os.path.join(build, f"{mode}_view.log"),
                               True, build)
        except SessionError as error:
            return result(False, "none", f"{mode}: {error}")

        # The fresh read: no warning, no helper, nothing refused
        reading = log.split("view_sdc: reading", 1)
        if len(reading) != 2:
            return result(False, "none", f"{mode}: the fresh session did not reach the constraints")
        warnings = [line for line in reading[1].splitlines()
                    if re.match(r"\s*(\[?WARNING|Warning|\[?ERROR|Error)", line)]
        match = re.search(r"helper procedures defined: (\d+), refused reads: (\d+)", log)
        if not match:
            return result(False, "none", f"{mode}: the fresh session printed no helper line")
        helpers, refused = int(match.group(1)), int(match.group(2))
        for line in warnings[:REPORT_LIMIT]:
            print(f"view_sdc: {mode}: fresh read: {line.strip()}")
        faults += len(warnings) + helpers + refused

        # Constraints by group, object by object
        mode_groups = grouped(wanted)
        view_groups = grouped(got)
        counts = []
        for group in list(GROUPS) + ["other"]:
            expected = mode_groups.get(group, set())
            found = view_groups.get(group, set())
            if group == "other" and not expected and not found:
                continue
            counts.append(f"{group} {len(found)}/{len(expected)}")
            for key in sorted(expected - found)[:REPORT_LIMIT]:
                print(f"view_sdc: {mode}: missing from the view: {key}")
            for key in sorted(found - expected)[:REPORT_LIMIT]:
                print(f"view_sdc: {mode}: not in the mode file: {key}")
            faults += len(expected ^ found)
        references = sorted({key.rsplit("\t", 1)[1] for key in got if key.startswith("reference_pin")})
        print(f"view_sdc: {mode}: view/mode file: {', '.join(counts)}; fresh read: {len(warnings)} warnings and errors, "
              f"{helpers} helper procedures, {refused} refused reads")
        print(f"view_sdc: {mode}: reference pins of the view: {', '.join(references) or 'none'}")

    return result(faults == 0, str(faults))


if __name__ == "__main__":
    sys.exit(main())
