#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Abstracts with obstructions off the routing layers
# ===========================================================================
# Each case is check_views_lef/good.lef with lines added at the start of
# its OBS. implant.lef has an LVTN (implant) and a V6 (cut) obstruction,
# unknown.lef an obstruction on M10, which the ASAP7 technology LEF lacks,
# and malformed.lef an implant RECT with three coordinates.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
GOOD = os.path.join(HERE, "..", "check_views_lef", "good.lef")

CASES = {
    "implant": (" (LVTN and V6 obstructions)",
                ["    LAYER LVTN ;", "        RECT  0.000 0.000 6.400 5.000 ;",
                 "    LAYER V6 ;", "        RECT  1.000 1.000 1.032 1.032 ;"]),
    "unknown": (" (an M10 obstruction)",
                ["    LAYER M10 ;", "        RECT  0.000 0.000 6.400 5.000 ;"]),
    "malformed": (" (a RECT with three coordinates)",
                  ["    LAYER LVTN ;", "        RECT  0.000 0.000 6.400 ;"]),
}


def main():
    with open(GOOD) as handle:
        lines = handle.read().splitlines()
    if not lines[0].startswith("# Written by make_cases.py"):
        raise SystemExit(f"make_cases: {GOOD} does not start with its generator's line")
    start = lines.index("  OBS") + 1
    for name, (note, added) in CASES.items():
        text = [f"# Written by make_cases.py from check_views_lef/good.lef{note}"]
        text += lines[1:start] + added + lines[start:]
        with open(os.path.join(HERE, f"{name}.lef"), "w") as handle:
            handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
