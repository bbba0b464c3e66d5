#!/usr/bin/env python3
# ===========================================================================
# move_wire.py    A DEF copy with one M7 wire on a reserved track
# ===========================================================================
# move_wire.py IN.def OUT.def [PERIOD PHASE]: the first vertical M7 wire
# of the DEF moves by one track onto its reserved neighbour.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    period = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    phase = int(sys.argv[4]) if len(sys.argv) > 4 else 0
    with open(source) as handle:
        text = handle.read()
    track = re.search(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    if track is None:
        print("move_wire: no M7 tracks across the block")
        return 1
    start, step = int(track.group(1)), int(track.group(3))
    wire = re.compile(r"((?:ROUTED|NEW) M7 (?:\d+ )?(?:\+ SHAPE \w+ )?\( )(\d+) (\d+)( \d+)? \) \( (\*|\d+) ")
    for match in wire.finditer(text):
        x = int(match.group(2))
        if match.group(5) not in ("*", match.group(2)) or (x - start) % step:
            continue
        index = (x - start) // step
        moved = x - step if (index - 1 - phase) % period == 0 else x + step
        if (((moved - start) // step) - phase) % period:
            continue
        replacement = match.group(1) + f"{moved} {match.group(3)}{match.group(4) or ''} ) ( "
        replacement += "* " if match.group(5) == "*" else f"{moved} "
        text = text[:match.start()] + replacement + text[match.end():]
        with open(target, "w") as handle:
            handle.write(text)
        print(f"move_wire: M7 wire at x = {x} moved to the reserved track at x = {moved}")
        return 0
    print("move_wire: no vertical M7 wire on a track of the block")
    return 1


if __name__ == "__main__":
    sys.exit(main())
