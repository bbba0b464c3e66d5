#!/usr/bin/env python3
# ===========================================================================
# unit_cells.py    Cell counts of the block by unit
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_reg_bridge", "u_reg_bridge"),
    ("u_reg_file", "u_reg_file"),
    ("u_ref_align", "u_ref_align"),
    ("u_basis_gen", "u_basis_gen"),
    ("u_tap_line", "u_tap_line"),
    ("u_mac", "u_lane[0..3].u_mac"),
    ("u_coef_bank", "u_lane[0..3].u_coef_bank"),
    ("u_rx_path", "u_rx_path"),
    ("u_lms_update", "u_lms_update"),
    ("u_train_capture", "u_train_capture"),
    ("u_gram_engine", "u_gram_engine"),
    ("u_chol_solver", "u_chol_solver"),
]
TRAINING = ("u_train_capture", "u_gram_engine", "u_chol_solver")

# Top-level instances outside the units
GLUE_PREFIXES = ("u_core_rst_sync", "u_reg_rst_sync")

# Cells the layout flow adds, by instance name
LAYOUT_CELLS = [
    ("clock", "Clock tree buffers", re.compile(r"^(clkbuf|clkmem|clkreg_delay)_\w+$")),
    ("ports", "Port buffers", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("repair", "Repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d+$")),
    ("hold", "Hold buffers", re.compile(r"^hold\d+$")),
    ("scan", "Scan enable and link buffers", re.compile(r"^scan_(enable|link|leaf_link|out)_\d+(_\d+)?_buffer$")),
    ("spare", "Spare cells and their tie cells", re.compile(r"^spare_[a-z0-9]+_\d+$")),
]
PHYSICAL = [
    ("tap", "Taps and end caps", re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$")),
    ("fill", "Fillers", re.compile(r"^FILLER_\w+$")),
]

# Synthesized logic, and logic that timing repair rebuilt
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
LANE = re.compile(r"^u_lane\[(\d+)\]\.(u_mac|u_coef_bank)\.")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF pin directions
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Master -> (class, {pin: direction}) from the LEF files."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        master = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    masters[master] = ["", {}]
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master][0] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master][1][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def direction(masters, master, pin, where):
    if master not in masters:
        raise InputError(f"{where}: master {master} is not in the LEF files")
    pins = masters[master][1]
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, kind in pins.items():
        if re.sub(r"\[\d+\]$", "", name) == base:
            return kind
    raise InputError(f"{where}: pin {pin} of {master} is not in the LEF files")


# ---------------------------------------------------------------------------
# Flat Verilog netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|"
                           r"[()\[\]{}.,;:=]|\S")


def read_netlist(path):
    """Instances as {name: (master, [(pin, [nets])])} and ports as {name: direction}."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0

    def peek():
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside the module")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 6):position + 3])
            raise InputError(f"{path}: expected '{expected}' at '{token}' (... {context} ...)")
        position += 1
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise InputError(f"{path}: '{token}' is no bit index")
        return int(token)

    def net():
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets += net()
                if take() == "}":
                    return nets
                if tokens[position - 1] != ",":
                    raise InputError(f"{path}: '{tokens[position - 1]}' in a concatenation")
        name = take()
        if re.match(r"\d+'", name):
            return []
        if not re.match(r"\\\S+|[A-Za-z_]", name):
            raise InputError(f"{path}: '{name}' is no net name")
        name = name[1:] if name.startswith("\\") else name
        if peek() == "[":
            take("[")
            index = number()
            take("]")
            name = f"{name}[{index}]"
        return [name]

    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    position = modules[0] + 1
    take()
    while take() != ";":
        pass

    ports = {}
    widths = {}
    instances = {}
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                low = number()
                take("]")
                width = (high, low)
            while True:
                name = take()
                name = name[1:] if name.startswith("\\") else name
                if keyword != "wire":
                    ports[name] = keyword
                    widths[name] = width
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            raise InputError(f"{path}: assign statements are not read")
        master = keyword
        name = take()
        name = name[1:] if name.startswith("\\") else name
        take("(")
        pins = []
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            nets = net() if peek() != ")" else []
            take(")")
            pins.append((pin, nets))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (master, pins)

    bits = {}
    for name, kind in ports.items():
        if widths[name] is None:
            bits[name] = kind
        else:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = kind
    return instances, bits


# ---------------------------------------------------------------------------
# DEF components and nets
# ---------------------------------------------------------------------------

def read_def(path):
    """Instances and port nets of a DEF, in the form of read_netlist."""
    instances = {}
    pins = {}
    ports = {}
    section = None
    statement = []
    routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            ended = words[-1] == ";" or words[-1].endswith(";")
            if not routing:
                # Wiring of a net is skipped up to the ';' that ends it
                if "+" in words and section == "NETS":
                    words = words[:words.index("+")]
                    routing = True
                statement += words
            if not ended:
                continue
            routing = False
            if statement and statement[-1].endswith(";"):
                last = statement.pop()[:-1]
                if last:
                    statement.append(last)
            if len(statement) < 2 or statement[0] != "-":
                raise InputError(f"{path}:{number}: {section} statement not understood")
            name = statement[1].replace("\\", "")
            if section == "COMPONENTS":
                if len(statement) < 3:
                    raise InputError(f"{path}:{number}: component {name} has no master")
                instances[name] = (statement[2], [])
            elif section == "PINS":
                if "DIRECTION" not in statement or "NET" not in statement:
                    raise InputError(f"{path}:{number}: pin {name} has no net or direction")
                pins[name] = statement[statement.index("DIRECTION") + 1].lower()
            else:
                index = 2
                while index < len(statement) and statement[index] == "(":
                    if index + 3 >= len(statement) or statement[index + 3] != ")":
                        raise InputError(f"{path}:{number}: connection of net {name} not understood")
                    instance = statement[index + 1].replace("\\", "")
                    pin = statement[index + 2]
                    index += 4
                    if instance == "PIN":
                        if pin not in pins:
                            raise InputError(f"{path}:{number}: net {name} reaches pin {pin}, "
                                             "which is not in PINS")
                        ports[name] = pins[pin]
                        continue
                    if instance not in instances:
                        raise InputError(f"{path}:{number}: net {name} reaches {instance}, "
                                         "which is no component")
                    instances[instance][1].append((pin, [name]))
                if index != len(statement):
                    raise InputError(f"{path}:{number}: net {name}: '{statement[index]}' not understood")
            statement = []
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if not instances:
        raise InputError(f"{path}: no COMPONENTS")
    return instances, ports


# ---------------------------------------------------------------------------
# Assignment
# ---------------------------------------------------------------------------

def named_unit(name):
    """Unit key of an instance whose name carries its hierarchy, else None."""
    lane = LANE.match(name)
    if lane:
        return lane.group(2)
    head = name.split(".", 1)[0]
    for key, _ in UNITS:
        if head == key:
            return key
    if head in GLUE_PREFIXES:
        return "glue"
    return None


def connectivity(instances, ports, masters, where):
    """Fan-out and fan-in of every instance; 'port' stands for the block's ports."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins:
            kind = direction(masters, master, pin, f"{where}: {name}")
            for net in nets:
                if kind == "OUTPUT":
                    drivers[net].append(name)
                elif kind == "INPUT":
                    loads[net].append(name)
                else:
                    raise InputError(f"{where}: pin {pin} of {name} is {kind}")
    for net, kind in ports.items():
        if kind == "input":
            drivers[net].append("port")
        elif kind == "output":
            loads[net].append("port")
        else:
            raise InputError(f"{where}: port {net} is {kind}")
    fan_out = defaultdict(set)
    fan_in = defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for load in loads.get(net, ()):
                fan_out[source].add(load)
                fan_in[load].add(source)
    return fan_out, fan_in


def cones(names, neighbours, anchor_bit):
    """Bits of the anchors that each instance reaches through non-anchors."""
    reach = {}
    open_names = set()
    for start in names:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            if expanded:
                bits = 0
                for other in neighbours[name]:
                    bit = anchor_bit(other)
                    bits |= reach.get(other, 0) if bit is None else bit
                reach[name] = bits
                open_names.discard(name)
                continue
            # A loop through non-anchors is cut where it closes
            if name in open_names:
                continue
            open_names.add(name)
            stack.append((name, True))
            for other in neighbours[name]:
                if anchor_bit(other) is None and other not in reach and other not in open_names:
                    stack.append((other, False))
    return reach


def assign(instances, ports, masters, where):
    """Row of every instance, the rows' counts and the cells that fit no row."""
    rows = {}
    free = []
    unknown = []
    for name, (master, _) in instances.items():
        if master not in masters:
            raise InputError(f"{where}: master {master} of {name} is not in the LEF files")
        unit = named_unit(name)
        layout = [key for key, _, pattern in LAYOUT_CELLS + PHYSICAL if pattern.match(name)]
        if masters[master][0].startswith("BLOCK"):
            if unit is None:
                unknown.append((name, "memory outside every unit"))
            rows[name] = "memory"
        elif unit is not None:
            rows[name] = unit
        elif layout:
            rows[name] = layout[0]
        elif ANONYMOUS.match(name):
            free.append(name)
        else:
            unknown.append((name, "name of no unit and of no layout step"))

    # Anchors are the named cells, memories and ports
    keys = [key for key, _ in UNITS] + ["glue"]
    bits = {key: 1 << index for index, key in enumerate(keys)}
    glue = bits["glue"]
    anchor = {name: bits[named_unit(name)] for name in instances if named_unit(name)}

    def anchor_bit(name):
        return glue if name == "port" else anchor.get(name)

    fan_out, fan_in = connectivity(instances, ports, masters, where)
    forward = cones(free, fan_out, anchor_bit)
    backward = cones(free, fan_in, anchor_bit)
    between = 0
    for name in free:
        ahead = forward[name]
        behind = backward[name]
        if ahead == 0:
            unknown.append((name, "drives no register, memory or port"))
            continue
        for reached in (ahead, behind):
            units = reached & ~glue
            if units and units & (units - 1) == 0:
                rows[name] = keys[units.bit_length() - 1]
                break
            if reached and not units:
                rows[name] = "glue"
                break
        else:
            # Logic among several units on both sides is the top level's own
            rows[name] = "glue"
            between += 1
    counts = defaultdict(int)
    for row in rows.values():
        counts[row] += 1
    return counts, between, unknown


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def table(columns):
    """reStructuredText table of the counts, one column for each input."""
    rows = [(label, key) for key, label in UNITS]
    rows.append(("Top-level glue", "glue"))
    rows += [(label, key) for key, label, _ in LAYOUT_CELLS]
    standard = [key for _, key in rows]
    lines = []
    for label, key in rows:
        lines.append([label] + [f"{counts.get(key, 0):,}" for _, counts in columns])
    lines.append(["Standard cells"] + [f"{sum(counts.get(key, 0) for key in standard):,}"
                                       for _, counts in columns])
    lines.append(["Training path, included above"]
                 + [f"{sum(counts.get(key, 0) for key in TRAINING):,}" for _, counts in columns])
    lines.append(["Memories"] + [f"{counts.get('memory', 0):,}" for _, counts in columns])
    for key, label, _ in PHYSICAL:
        lines.append([label] + [f"{counts.get(key, 0):,}" for _, counts in columns])

    header = ["Unit"] + [title for title, _ in columns]
    widths = [max(len(line[index]) for line in lines + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    body = [format_line(line) for line in lines]
    return "\n".join([rule, format_line(header), rule] + body + [rule]) + "\n"


def result(passed, figure, note=None):
    if note:
        print(f"unit_cells: {note}", file=sys.stderr)
    print(f"CHECK unit_cells {'PASS' if passed else 'FAIL'} {figure} 0", file=sys.stderr)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Cells of the block by unit, as a reStructuredText table")
    parser.add_argument("--netlist", help="flat synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    if not options.netlist and not options.def_file:
        return result(False, "none", "give a netlist, a DEF or both")

    inputs = []
    if options.netlist:
        inputs.append(("Synthesized", options.netlist, read_netlist))
    if options.def_file:
        inputs.append(("Placed", options.def_file, read_def))
    columns = []
    unassigned = 0
    try:
        masters = read_lef(options.lef)
        for title, path, reader in inputs:
            instances, ports = reader(path)
            counts, between, unknown = assign(instances, ports, masters, path)
            for name, reason in unknown[:20]:
                print(f"unit_cells: {path}: {name}: {reason}", file=sys.stderr)
            if len(unknown) > 20:
                print(f"unit_cells: {path}: {len(unknown) - 20} more cells not assigned", file=sys.stderr)
            unassigned += len(unknown)
            print(f"unit_cells: {path}: {len(instances)} instances, {between} of the top-level glue "
                  f"between units, {len(unknown)} not assigned", file=sys.stderr)
            columns.append((title, counts))
    except InputError as error:
        return result(False, "none", str(error))

    if unassigned:
        return result(False, unassigned, "cells that fit no row, so no table is written")
    sys.stdout.write(table(columns))
    return result(True, unassigned)


if __name__ == "__main__":
    sys.exit(main())
