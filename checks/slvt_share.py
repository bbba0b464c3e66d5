#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py    Share of SLVT cells among standard cells
# ===========================================================================

import argparse
import collections
import re
import sys

import layout_files

LIMIT = 28.0

# Physical-only cells by their LEF class
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}


def result(passed, figure, note=None):
    if note:
        print(f"slvt_share: {note}")
    print(f"CHECK slvt_share {'PASS' if passed else 'FAIL'} {figure} {LIMIT:.2f}")
    return 0 if passed else 1


def netlist_masters(path):
    """Master of every instance in a flat structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(#;]", text)
    if len(modules) != 1:
        raise layout_files.FormatError(f"{path}: {len(modules)} modules, a flat netlist has one")
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)
    for statement in text.split(";"):
        match = instance.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append((layout_files.plain(match.group(2)), match.group(1)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT cells over standard cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        lef = layout_files.read_lef(options.lef)
        if options.netlist:
            instances = netlist_masters(options.netlist)
        else:
            design = layout_files.read_def(options.def_file, keep={"COMPONENTS"})
            instances = [(component["name"], component["master"]) for component in design.components]
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))

    counts = collections.Counter()
    areas = collections.Counter()
    left_out = collections.Counter()
    for name, master_name in instances:
        master = lef.macros.get(master_name)
        if master is None:
            return result(False, "none", f"master {master_name} of {name} is not in the LEF files")
        kind = (master["class"] or "").split()
        if kind[:1] == ["BLOCK"]:
            left_out["macro"] += 1
            continue
        if kind[:1] != ["CORE"]:
            return result(False, "none", f"{name}: class {master['class']} not expected")
        if any(word in kind for word in PHYSICAL):
            left_out[master_name.split("_")[0]] += 1
            continue
        flavour = master_name.rsplit("_", 1)[-1]
        counts[flavour] += 1
        areas[flavour] += master["size"][0] * master["size"][1]

    total = sum(counts.values())
    if total == 0:
        return result(False, "none", "no standard cells found")
    share = 100.0 * counts["SL"] / total
    area_share = 100.0 * areas["SL"] / sum(areas.values())
    for flavour in sorted(counts):
        print(f"slvt_share: {flavour:>3} {counts[flavour]:7d} cells {areas[flavour]:10.1f} um2")
    print(f"slvt_share: {total} standard cells, SLVT area share {area_share:.2f}%")
    print("slvt_share: left out: " + (", ".join(f"{count} {name}" for name, count in sorted(left_out.items())) or "none"))
    return result(share <= LIMIT, f"{share:.2f}")


if __name__ == "__main__":
    sys.exit(main())
