#!/usr/bin/env python3
# ===========================================================================
# view_liberty.py    Port timing of the Liberty views against sign-off
# ===========================================================================

import argparse
import bisect
import os
import re
import sys

import view_files

PORT_DELAY = re.compile(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(\S+)\s+"
                        r"\[get_ports\s+\{([^}]*)\}\]")
GROUPS = [
    ("tx inputs", "input", ["tx_*"]),
    ("rx inputs", "input", ["rx_*"]),
    ("reg inputs", "input", ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]),
    ("can outputs", "output", ["can_*"]),
    ("reg outputs", "output", ["reg_ack", "reg_rdata*"]),
]


def result(passed, figure, note=None):
    if note:
        print(f"view_liberty: {note}")
    print(f"CHECK view_liberty {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


# ---------------------------------------------------------------------------
# Port budgets of the mode file
# ---------------------------------------------------------------------------
def tcl_words(text):
    # Lines joined at backslashes, comments dropped
    text = re.sub(r"\\\n", " ", text)
    return [line.split("#", 1)[0].strip() for line in text.splitlines()]


def budgets(sdc_path):
    """Clocks, uncertainties, output load and port delays of a mode file and
    the files it sources from its own folder."""
    folder = os.path.dirname(sdc_path)
    lines = []
    pending = [sdc_path]
    while pending:
        path = pending.pop(0)
        with open(path) as handle:
            for line in tcl_words(handle.read()):
                match = re.match(r"source\s+\[file join \$constraints_dir (\S+)\]", line)
                if match:
                    pending.append(os.path.join(folder, match.group(1)))
                elif line:
                    lines.append(line)
    found = {"period": {}, "uncertainty": {}, "load": None, "delays": [], "clock_of": {}}
    numbers = {}
    for line in lines:
        # A number set in the mode file, also as a default inside an if
        for match in re.finditer(r"(?:^|[{;]\s*)set\s+(?:::)?(\w+)\s+(-?[0-9.]+)\s*(?=$|[};])", line):
            numbers.setdefault(match.group(1), float(match.group(2)))
        if match := re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line):
            period = match.group(2)
            if period.startswith("$"):
                name = period.lstrip("$").removeprefix("::")
                if name not in numbers:
                    raise view_files.FormatError(f"{sdc_path}: period {period} is not set to a number")
                found["period"][match.group(1)] = numbers[name]
            else:
                found["period"][match.group(1)] = float(period)
        elif match := re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[all_clocks\]", line):
            found["uncertainty"][match.group(1)] = float(match.group(2))
        elif match := re.match(r"set_load\s+(\S+)\s+\[all_outputs\]", line):
            found["load"] = float(match.group(1))
        elif match := re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line):
            found["clock_of"][match.group(1)] = match.group(2)
        elif match := re.match(PORT_DELAY, line):
            kind, variable, side, value, ports = match.groups()
            if variable not in found["clock_of"]:
                raise view_files.FormatError(f"{sdc_path}: clock variable ${variable} not set")
            for one in ([side] if side else ["max", "min"]):
                found["delays"].append((kind, found["clock_of"][variable], one, float(value), ports.split()))
    for key in ("setup", "hold"):
        if key not in found["uncertainty"]:
            raise view_files.FormatError(f"{sdc_path}: no {key} uncertainty on all clocks")
    if found["load"] is None or not found["delays"]:
        raise view_files.FormatError(f"{sdc_path}: no output load or no port delays")
    return found


def matches(port, pattern):
    """SDC port pattern: brackets are bus bits, * and ? wildcards."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, port) is not None


def budget_of(found, kind, port, side):
    for delay_kind, clock, delay_side, value, patterns in found["delays"]:
        if delay_kind == kind and delay_side == side and any(matches(port, pattern) for pattern in patterns):
            return clock, value
    return None


# ---------------------------------------------------------------------------
# Liberty tables
# ---------------------------------------------------------------------------
def interpolate(axis, values, point):
    """Linear interpolation on one axis, held at the ends."""
    if len(axis) == 1:
        return values[0]
    position = min(max(point, axis[0]), axis[-1])
    index = min(max(bisect.bisect_right(axis, position) - 1, 0), len(axis) - 2)
    share = (position - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    """Value of a Liberty table at {variable: value}."""
    template = templates.get(table.args[0] if table.args else "scalar")
    values = view_files.numbers(table.get("values", []))
    if template is None or not template["variables"]:
        return values[0]
    axes = []
    for number, variable in enumerate(template["variables"], 1):
        index = table.get(f"index_{number}") or template["indices"][number - 1]
        axes.append((variable, view_files.numbers(index)))
    if len(axes) == 1:
        return interpolate(axes[0][1], values, point[axes[0][0]])
    (first, first_axis), (second, second_axis) = axes
    rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


def liberty_ports(path):
    library = view_files.read_liberty(path)
    if library.get("time_unit") != "1ps" or (library.get("capacitive_load_unit") or [None, None])[1] != "fF":
        raise view_files.FormatError(f"{path}: time in ps and capacitance in fF expected")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.get(f"variable_{number}") for number in (1, 2, 3) if template.get(f"variable_{number}")]
        indices = [template.get(f"index_{number}") for number in (1, 2, 3) if template.get(f"index_{number}")]
        templates[template.args[0]] = {"variables": variables, "indices": indices}
    cells = library.find("cell")
    if len(cells) != 1:
        raise view_files.FormatError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return library.get("nom_voltage"), templates, pins


def constraint(pin, templates, clock, kind, point):
    """Worst setup (largest) or hold (largest) check of an input pin."""
    found = []
    for timing in pin.find("timing"):
        if timing.get("related_pin") == clock and timing.get("timing_type") == f"{kind}_rising":
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    found.append(lookup(table, templates, point))
    return max(found) if found else None


def clock_to_output(pin, templates, clock, side, point):
    """Latest (late tables) or earliest (early tables) clock-to-output delay."""
    found = []
    for timing in pin.find("timing"):
        if timing.get("related_pin") != clock or timing.get("timing_type") != "rising_edge":
            continue
        # Early tables carry an sdf_cond in these models
        early = timing.get("sdf_cond") is not None
        if early != (side == "min"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                found.append(lookup(table, templates, point))
    if not found:
        return None
    return max(found) if side == "max" else min(found)


def tree_latency(pins, templates, clock, point):
    """Longest clock tree path at the clock pin, rise. The memories are
    clocked ahead of the registers, so the shortest path is a memory's and
    the longest the latest register's, within the registers' spread of
    their mean arrival."""
    bounds = []
    for timing in pins[clock].find("timing"):
        if timing.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
            tables = timing.find("cell_rise")
            if tables:
                bounds.append(lookup(tables[0], templates, point))
    if len(bounds) != 2:
        raise view_files.FormatError(f"clock {clock} has {len(bounds)} clock tree path tables, two expected")
    return max(bounds)


# ---------------------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------------------
def signoff_slack(path):
    """Worst slack by port and check from sign-off's endpoint table, in ps,
    and the latency of each clock's reference register."""
    if not os.path.isfile(path):
        raise view_files.FormatError(f"{path}: no such file")
    slack = {}
    reference = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                check = fields[2].split()[-1]
                value = float(fields[4]) * 1000
                end, start = fields[5], fields[6]
                port = start if "output" not in fields[2] else end
                key = (port, check)
                slack[key] = min(value, slack.get(key, value))
            elif fields[0] == "reference" and len(fields) >= 4:
                reference[fields[1]] = float(fields[3]) * 1000
            elif fields[0] == "port" and len(fields) >= 3:
                ports[fields[1]] = fields[2]
    if not slack or not ports:
        raise view_files.FormatError(f"{path}: no slack or port lines")
    return slack, reference, ports


def main():
    parser = argparse.ArgumentParser(description="Port slack implied by the Liberty views against sign-off's")
    parser.add_argument("--views", required=True, help="folder of dsic_CORNER.lib")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of a slack run")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="mode file with the port budgets")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--tolerance", type=float, default=None,
                        help="largest difference in ps; default 5%% of the mode file's clk_core period")
    options = parser.parse_args()

    try:
        found = budgets(options.sdc)
    except (view_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    mode = os.path.splitext(os.path.basename(options.sdc))[0]
    if options.tolerance is None:
        if "clk_core" not in found["period"]:
            return result(False, "none", f"{options.sdc}: no clk_core period for the tolerance")
        options.tolerance = 0.05 * found["period"]["clk_core"]
    print(f"view_liberty: budgets of {options.sdc}: periods "
          + ", ".join(f"{clock} {period:g} ps" for clock, period in found["period"].items())
          + f", uncertainty {found['uncertainty']['setup']:g}/{found['uncertainty']['hold']:g} ps, "
          f"output load {found['load']:g} fF; the Liberty at transition 0")
    print("view_liberty: corner group        check  worst port     liberty  latency  implied  sign-off  "
          "difference  by port  ports")
    worst = 0.0
    faults = 0
    notes = set()

    for corner in options.corners:
        try:
            voltage, templates, pins = liberty_ports(os.path.join(options.views, f"dsic_{corner}.lib"))
            table = os.path.join(options.signoff, "timing", mode, corner.upper(), "sta.tsv")
            slack, references, signoff_ports = signoff_slack(table)
        except (view_files.FormatError, OSError, ValueError, IndexError) as error:
            return result(False, "none", f"{corner}: {error}")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": found["load"]}
        for name, direction, patterns in GROUPS:
            ports = sorted(port for port, kind in signoff_ports.items() if kind == direction
                           and any(matches(port, pattern) for pattern in patterns)
                           and budget_of(found, direction, port, "max") is not None)
            absent = [port for port in ports if port not in pins or pins[port].get("direction") != direction]
            if not ports or absent:
                print(f"view_liberty: {corner} {name}: {len(absent)} of {len(ports)} {direction} ports "
                      f"missing from the Liberty ({', '.join(absent[:4])})")
                faults += max(1, len(absent))
                continue
            for check, side in (("setup", "max"), ("hold", "min")):
                rows = []
                for port in ports:
                    budget = budget_of(found, direction, port, side)
                    if budget is None:
                        continue
                    clock, delay = budget
                    latency = tree_latency(pins, templates, clock, point)
                    period = found["period"][clock]
                    margin = found["uncertainty"][check]
                    if direction == "input":
                        value = constraint(pins[port], templates, clock, check, point)
                        if value is None:
                            rows.append((None, port, None, latency))
                            continue
                        implied = (period - value - margin - latency - delay if check == "setup"
                                   else latency + delay - value - margin)
                    else:
                        value = clock_to_output(pins[port], templates, clock, side, point)
                        if value is None:
                            rows.append((None, port, None, latency))
                            continue
                        implied = (period + latency - delay - margin - value if check == "setup"
                                   else value - latency + delay - margin)
                    rows.append((implied, port, value, latency))
                # A port that sign-off times needs its arc; an unread one has neither
                missing = [port for implied, port, _, _ in rows if implied is None and (port, check) in slack]
                unread = [port for implied, port, _, _ in rows if implied is None and (port, check) not in slack]
                if missing:
                    print(f"view_liberty: {corner} {name} {check}: no Liberty arc for {', '.join(missing[:4])}, "
                          "which sign-off times")
                    faults += len(missing)
                if unread:
                    notes.add(f"{', '.join(unread)}: no Liberty arc and no sign-off path")
                paired = [(implied, port, value, latency, slack[(port, check)]) for implied, port, value, latency in rows
                          if implied is not None and (port, check) in slack]
                if not paired:
                    print(f"view_liberty: {corner} {name} {check}: no port with both figures")
                    faults += 1
                    continue
                implied, port, value, latency, _ = min(paired)
                reference = min(measured for *_, measured in paired)
                spread = max(abs(one - measured) for one, *_, measured in paired)
                worst = max(worst, spread)
                if spread > options.tolerance:
                    faults += 1
                print(f"view_liberty: {corner:6s} {name:12s} {check:6s} {port:14s} {value:7.1f}  {latency:7.1f}  "
                      f"{implied:7.1f}  {reference:8.1f}  {implied - reference:+10.1f}  {spread:6.1f}  "
                      f"{len(paired):3d}/{len(rows)}")
        print(f"view_liberty: {corner}: sign-off reference latency "
              + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(references.items()))
              + f" (the Liberty's longest tree path above), nominal {voltage} V")

    for note in sorted(notes):
        print(f"view_liberty: {note}")
    print("view_liberty: ports counts those that start or end a path of sign-off's endpoint table; the others "
          "reach no endpoint as its worst path")
    print(f"view_liberty: largest difference of a port {worst:.1f} ps, tolerance {options.tolerance:g} ps")
    return result(faults == 0, str(faults))


if __name__ == "__main__":
    sys.exit(main())
