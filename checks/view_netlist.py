#!/usr/bin/env python3
# ===========================================================================
# view_netlist.py    Hand-off netlist against the final netlist
# ===========================================================================

import argparse
import collections
import sys

import layout_files
import view_files

REPORT_LIMIT = 10
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def result(passed, figure, note=None):
    if note:
        print(f"view_netlist: {note}")
    print(f"CHECK view_netlist {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


def physical_only(master, lef):
    kind = (lef.macros.get(master) or {}).get("class") or ""
    return any(kind.startswith(name) for name in PHYSICAL)


def removed_by_master(names, masters):
    counts = collections.Counter(masters[name] for name in names)
    return ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Ports, instances and connections of the hand-off netlist")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--final", required=True, help="netlist of the signed-off block")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the cells that only it holds")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell classes")
    options = parser.parse_args()

    try:
        lef = layout_files.read_lef(options.lef)
        view = view_files.read_netlist(options.netlist)
        final = view_files.read_netlist(options.final)
        components = view_files.def_components(options.def_file) if options.def_file else None
    except (view_files.FormatError, OSError, ValueError, IndexError) as error:
        return result(False, "none", str(error))
    faults = []

    # Ports
    if view.module != final.module:
        faults.append(f"module {view.module} against {final.module}")
    for name in sorted(set(final.ports) | set(view.ports)):
        if view.ports.get(name) != final.ports.get(name):
            faults.append(f"port {name}: {view.ports.get(name) or 'missing'} against {final.ports.get(name) or 'missing'}")
    bits = lambda ports: sum(abs(width[0] - width[1]) + 1 if width else 1 for _, width in ports.values())
    print(f"view_netlist: module {view.module}, {len(view.ports)} ports ({bits(view.ports)} bits) in the view, "
          f"{len(final.ports)} ({bits(final.ports)} bits) in the final netlist")

    # Physical-only cells of the final netlist and of the DEF
    masters = {name: master for name, (master, _) in final.instances.items()}
    unknown = sorted({master for master in masters.values() if master not in lef.macros})
    if unknown:
        return result(False, "none", f"masters without a LEF view: {', '.join(unknown[:5])}")
    dropped = {name for name, master in masters.items() if physical_only(master, lef)}
    print(f"view_netlist: physical-only cells in the final netlist: {removed_by_master(dropped, masters)}")
    kept = set(masters) - dropped

    # Instances and connections
    view_names = set(view.instances)
    missing = sorted(kept - view_names)
    extra = sorted(view_names - kept)
    for name in missing[:REPORT_LIMIT]:
        faults.append(f"instance {name} ({masters[name]}) is missing from the view")
    for name in extra[:REPORT_LIMIT]:
        faults.append(f"instance {name} ({view.instances[name][0]}) of the view is no logic cell of the final netlist")
    changed = []
    for name in sorted(view_names & kept):
        master, pins = view.instances[name]
        final_master, final_pins = final.instances[name]
        if master != final_master or pins != final_pins:
            changed.append(name)
            if len(changed) <= REPORT_LIMIT:
                differ = sorted(pin for pin in set(pins) | set(final_pins) if pins.get(pin) != final_pins.get(pin))
                faults.append(f"instance {name}: {master} against {final_master}, pins {differ[:4]} differ")
    for left, right in sorted(view.assigns ^ final.assigns)[:REPORT_LIMIT]:
        faults.append(f"assign {left} = {right} is in only one netlist")
    connections = sum(len(pins) for _, pins in view.instances.values())
    print(f"view_netlist: {len(view_names)} instances and {connections} pin connections in the view, "
          f"{len(kept)} logic instances in the final netlist: {len(missing)} missing, {len(extra)} extra, "
          f"{len(changed)} with other masters or connections")
    count = len(faults) + max(0, len(missing) - REPORT_LIMIT) + max(0, len(extra) - REPORT_LIMIT) \
        + max(0, len(changed) - REPORT_LIMIT) + max(0, len(view.assigns ^ final.assigns) - REPORT_LIMIT)

    # Cells of the layout that no netlist holds
    if components is not None:
        layout_only = set(components) - set(masters)
        wrong = sorted(name for name in layout_only if not physical_only(components[name], lef))
        unplaced = sorted(set(masters) - set(components))
        print(f"view_netlist: cells only in the DEF: {len(layout_only)} "
              f"({removed_by_master(layout_only, components)})")
        for name in wrong[:REPORT_LIMIT]:
            faults.append(f"DEF cell {name} ({components[name]}) is no physical-only cell, yet the netlists lack it")
        for name in unplaced[:REPORT_LIMIT]:
            faults.append(f"instance {name} of the final netlist is not in the DEF")
        count += len(wrong) + len(unplaced)

    for fault in faults[:REPORT_LIMIT * 2]:
        print(f"view_netlist: {fault}")
    return result(count == 0, str(count))


if __name__ == "__main__":
    sys.exit(main())
