#!/usr/bin/env python3
# ===========================================================================
# power_causes.py    Workload power by group, unit and memory
# ===========================================================================
"""Usage: power_causes.py INSTANCES.tsv NETLIST.v [--stated MW]

INSTANCES.tsv is sign-off's power/instances.tsv, NETLIST.v the routed
netlist it was measured on. Prints power by group (memories, sequential,
clock tree, combinational), the memories one by one, sequential cells by
unit and combinational cells by unit. A combinational cell belongs to the
unit of the nearest register or memory that its output reaches.
"""

import re
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
CLOCK_PREFIXES = ("clkbuf_", "clkmem_", "clkreg_delay", "clkload", "clkgate_")


def unit_of(name):
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head) if head.startswith("u_") else None


def kind_of(name, cell):
    if cell.startswith("fake"):
        return "memory"
    if name.startswith(CLOCK_PREFIXES):
        return "clock"
    if re.match(r"(S?DFF|SDF|DFF|DHL|DLL|ICG)", cell):
        return "sequential"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "combinational"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells[name] = (cell, connections)
    if not cells:
        sys.exit("power_causes: no cells read from " + path)
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stated = float(sys.argv[sys.argv.index("--stated") + 1]) if "--stated" in sys.argv else 0.0
    power = {}
    with open(sys.argv[1]) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit("power_causes: unexpected header in " + sys.argv[1])
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    cells = read_netlist(sys.argv[2])

    driver = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    owner = {}
    queue = deque()
    for name, (cell, _) in cells.items():
        if kind_of(name, cell) in ("sequential", "memory") and unit_of(name):
            owner[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        cell, connections = cells[name]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source and source not in owner and kind_of(source, cells[source][0]) == "combinational":
                owner[source] = owner[name]
                queue.append(source)

    groups = defaultdict(float)
    leakage = defaultdict(float)
    by_unit = {"sequential": defaultdict(lambda: [0, 0.0]), "combinational": defaultdict(lambda: [0, 0.0])}
    memories = []
    missing = 0
    for name, (cell, internal, switching, leak, total) in power.items():
        kind = kind_of(name, cell)
        if kind == "physical":
            continue
        groups[kind] += total
        leakage[kind] += leak
        if kind == "memory":
            memories.append((name, cell, internal, switching, leak, total))
        elif kind in by_unit:
            unit = unit_of(name) if kind == "sequential" else owner.get(name)
            if unit is None and name not in cells:
                missing += 1
            entry = by_unit[kind][unit or "ports and unowned"]
            entry[0] += 1
            entry[1] += total

    mw = 1000.0
    print("Group            mW      leakage mW")
    for kind in ("memory", "sequential", "combinational", "clock"):
        print(f"{kind:14s} {groups[kind] * mw:8.2f} {leakage[kind] * mw:8.3f}")
    print(f"{'stated memory':14s} {stated:8.2f}")
    print(f"{'total':14s} {sum(groups.values()) * mw + stated:8.2f}")
    print()
    print("Memory                                   internal mW  switching mW  leakage mW  total mW")
    for name, cell, internal, switching, leak, total in sorted(memories):
        print(f"{name:40s} {internal * mw:10.3f} {switching * mw:12.4f} {leak * mw:11.3f} {total * mw:9.3f}")
    for kind in ("sequential", "combinational"):
        print()
        print(f"{kind.capitalize()} by unit        cells      mW")
        for unit, (count, total) in sorted(by_unit[kind].items(), key=lambda item: -item[1][1]):
            print(f"{unit:24s} {count:6d} {total * mw:8.3f}")
    if missing:
        print(f"\nnote: {missing} instances of the power report are not in the netlist")


if __name__ == "__main__":
    main()
