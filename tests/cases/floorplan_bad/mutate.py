#!/usr/bin/env python3
# ===========================================================================
# mutate.py    Placed layout with four faults for the floorplan check
# ===========================================================================
"""Copies a placed DEF with four faults that the floorplan check must find:
a bank turned R180, the cancelled output's bit 0 moved to the west edge,
one reserved M7 track left without its blockage, and the first scan flop of
chain 0 cut from scan_in[0].

    mutate.py PLACED.def BAD.def
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Bank of lane 1 turned R180 (S)
    text, count = re.subn(r"(- u_lane\\\[1\\\]\.u_coef_bank\.u_macro fakeregfile_32x46 \+ FIXED \( -?\d+ -?\d+ \)) N ;",
                          r"\1 S ;", text)
    assert count == 1, "bank of lane 1 not found"

    # can_data[0] placed on the west edge
    text, count = re.subn(r"(- can_data\[0\] \+ NET .*?\+ PLACED \( )-?\d+( -?\d+ \))", r"\g<1>0\2", text,
                          count=1, flags=re.S)
    assert count == 1, "pin can_data[0] not found"

    # The second M7 blockage removed
    blockages = list(re.finditer(r"^\s+- LAYER M7 RECT .*\n", text, re.M))
    assert len(blockages) > 2, "no M7 blockages"
    text = text[:blockages[1].start()] + text[blockages[1].end():]
    text = re.sub(r"^BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", text, flags=re.M)

    # The first load of scan_in[0] cut off
    match = re.search(r"^(\s+- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ \S+ \)", text, re.M)
    assert match, "net scan_in[0] not found"
    text = text[:match.start()] + match.group(1) + text[match.end():]

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
