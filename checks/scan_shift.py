#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py    Shift simulation through every scan chain
# ===========================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

import layout_files
import view_files
from slvt_share import netlist_masters

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 8
COLUMNS = ["chain", "clock", "length", "inversions", "scan_in", "scan_out", "first", "last"]

# Cells without function, given empty models
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Storage cells, which must all lie on a chain, and the repeaters that a
# chain may pass
STORAGE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
REPORT_LIMIT = 10

SUMMARY = re.compile(r"^scan_shift: (\d+) edges, (\d+) bits compared, (\d+) wrong$")
CHAIN = re.compile(r"^scan_shift: chain (\d+) length (\d+) inversion (\d+): (\d+) bits compared, (\d+) wrong$")


def result(passed, figure, note=None):
    if note:
        print(f"scan_shift: {note}")
    print(f"CHECK scan_shift {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


def read_chains(path):
    if not os.path.isfile(path):
        raise layout_files.FormatError(f"{path}: no such file")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle
                if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != COLUMNS:
        raise layout_files.FormatError(f"{path}: header is not {' '.join(COLUMNS)}")
    chains = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise layout_files.FormatError(f"{path}:{number}: {len(row)} columns")
        record = dict(zip(COLUMNS, row))
        try:
            chain = int(record["chain"])
            record["length"] = int(record["length"])
            record["inversions"] = int(record["inversions"])
        except ValueError:
            raise layout_files.FormatError(f"{path}:{number}: chain, length and inversions must be numbers")
        if chain in chains or not 0 <= chain < CHAINS or record["length"] < 1:
            raise layout_files.FormatError(f"{path}:{number}: chain {chain} repeated, out of range or empty")
        chains[chain] = record
    if sorted(chains) != list(range(CHAINS)):
        raise layout_files.FormatError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def off_chain(path, prefix):
    """Storage cells that no scan input port reaches through scan inputs,
    outputs and repeaters, and the spares among them."""
    netlist = view_files.read_netlist(path)
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append((None, left))

    frontier = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    seen_nets = set(frontier)
    reached = set()
    while frontier:
        following = []
        for net in frontier:
            for name, pin in loads.get(net, []):
                if name is None:
                    outputs = [pin]
                else:
                    master, pins = netlist.instances[name]
                    if pin == "SI" and STORAGE.match(master):
                        reached.add(name)
                        outputs = pins.get("QN", ()) + pins.get("Q", ())
                    elif pin == "A" and REPEATER.match(master):
                        outputs = pins.get("Y", ())
                    else:
                        continue
                for out in outputs:
                    if out not in seen_nets:
                        seen_nets.add(out)
                        following.append(out)
        frontier = following

    storage = sorted(name for name, (master, _) in netlist.instances.items() if STORAGE.match(master))
    missed = [name for name in storage if name not in reached]
    spares = [name for name in missed if name.startswith(prefix)]
    others = [name for name in missed if not name.startswith(prefix)]
    return len(storage), spares, others


def kit_modules(folder):
    """Module name to (header ports, declarations) in the kit's cell models."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise layout_files.FormatError(f"{folder}: no cell models")
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            declarations = re.findall(r"^\s*((?:input|output|inout)\s+[^;]+;)", body, re.M)
            modules[name] = ([port.strip() for port in ports.split(",")], declarations)
    return files, modules


def model_modules():
    found = {}
    for path in sorted(glob.glob(os.path.join(ROOT, "models", "*.sv"))):
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through each scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the scan stitch stage")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        masters = {master for _, master in netlist_masters(options.netlist)}
        kit_files, kit = kit_modules(options.cells)
        prefix = layout_files.setting(layout_files.settings(options.settings), "spare_prefix")
        storage, spares, others = off_chain(options.netlist, prefix)
    except (layout_files.FormatError, view_files.FormatError, OSError) as error:
        return result(False, "none", str(error))

    # Spare flops keep every input tied until a metal-only change takes one,
    # so they are on no chain. Exactly the cells named with the spare prefix
    # are let off; any other storage cell off a chain fails the check.
    print(f"scan_shift: {storage} storage cells, {len(spares)} spares off the chains ({prefix}*), "
          f"{len(others)} other cells off the chains")
    for name in others[:REPORT_LIMIT]:
        print(f"scan_shift: {name} is on no chain")

    # Models of every cell of the netlist
    models = model_modules()
    extra = []
    macro_files = set()
    for master in sorted(masters):
        if master in kit:
            continue
        if master in models:
            macro_files.add(models[master])
            continue
        match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", master)
        if match and match.group(1) + "R" in kit:
            ports, declarations = kit[match.group(1) + "R"]
            connections = ", ".join(f".{port}({port})" for port in ports)
            extra.append(f"module {master} ({', '.join(ports)});\n"
                         + "".join(f"    {declaration}\n" for declaration in declarations)
                         + f"    {match.group(1)}R base ({connections});\nendmodule\n")
            continue
        if PHYSICAL.match(master):
            extra.append(f"module {master};\nendmodule\n")
            continue
        return result(False, "none", f"no model for cell {master}")

    os.makedirs(options.build, exist_ok=True)
    aliases = os.path.join(options.build, "cell_flavours.v")
    with open(aliases, "w") as handle:
        handle.write("// Written by checks/scan_shift.py: L and SLVT cells as their RVT models\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(extra))
    file_list = os.path.join(options.build, "files.f")
    with open(file_list, "w") as handle:
        for path in kit_files + sorted(macro_files) + [aliases, os.path.abspath(options.netlist),
                                                       os.path.join(ROOT, BENCH)]:
            handle.write(path + "\n")

    plusargs = []
    for chain, record in sorted(chains.items()):
        plusargs += [f"+length{chain}={record['length']}", f"+invert{chain}={record['inversions'] % 2}"]
        print(f"scan_shift: chain {chain} on {record['clock']}: {record['length']} flops, "
              f"{record['inversions']} inversions, {record['first']} to {record['last']}")

    log = os.path.join(options.build, "shift.log")
    status = subprocess.call([os.path.join(ROOT, "tools", "simulate.sh"), "gates", file_list, TOP, log, "1"]
                             + plusargs)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    summary = None
    failing = 0
    seen = 0
    for line in lines:
        line = line.strip()
        if SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        match = CHAIN.match(line)
        if match:
            seen += 1
            chain, length, inversion, compared, wrong = (int(value) for value in match.groups())
            ok = wrong == 0 and compared > 0
            failing += not ok
            print(f"scan_shift: chain {chain}: {compared} bits compared, {wrong} wrong")
        elif line.startswith("scan_shift: chain") and "expected" in line:
            print(f"    {line}")
    if summary is None or seen != CHAINS:
        for line in lines[-10:]:
            print(f"    {line}")
        return result(False, "none", f"simulation exit {status}, no complete summary (see {log})")
    edges, compared, wrong = summary
    print(f"scan_shift: {edges} shift edges, {compared} bits compared, {wrong} wrong, exit {status}")
    return result(status == 0 and wrong == 0 and failing == 0 and not others, str(failing + len(others)))


if __name__ == "__main__":
    sys.exit(main())
