#!/usr/bin/env python3
# ===========================================================================
# spoil_sdc.py    A view folder whose func constraints are spoiled
# ===========================================================================
# spoil_sdc.py VIEWS_DIR OUT_DIR helper|case: OUT_DIR gets the netlist of
# VIEWS_DIR and a dsic_func.sdc that either sources the sign-off helper
# first (helper) or lacks its first set_case_analysis line (case).

import os
import re
import sys


def main():
    source, target, kind = sys.argv[1:4]
    os.makedirs(target, exist_ok=True)
    netlist = os.path.join(target, "dsic.v")
    if os.path.lexists(netlist):
        os.remove(netlist)
    os.symlink(os.path.abspath(os.path.join(source, "dsic.v")), netlist)
    with open(os.path.join(source, "dsic_func.sdc")) as handle:
        text = handle.read()
    if kind == "helper":
        text = "source /opt/signoff/sdc.tcl\n" + text
    elif kind == "case":
        text, count = re.subn(r"^set_case_analysis .*\n", "", text, count=1, flags=re.M)
        if count != 1:
            print("spoil_sdc: no set_case_analysis line")
            return 1
    else:
        print(f"spoil_sdc: unknown kind {kind}")
        return 1
    with open(os.path.join(target, "dsic_func.sdc"), "w") as handle:
        handle.write(text)
    print(f"spoil_sdc: {kind} written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
