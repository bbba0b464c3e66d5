#!/usr/bin/env python3
# ===========================================================================
# widen_obstruction.py    An abstract copy with an M7 obstruction widened
# ===========================================================================
# widen_obstruction.py IN.lef OUT.lef [PITCH]: the first M7 obstruction
# rectangle grows by one track pitch (0.064 um) to the east, over the
# reserved track beside it.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    pitch = float(sys.argv[3]) if len(sys.argv) > 3 else 0.064
    with open(source) as handle:
        lines = handle.read().split("\n")
    in_obs = in_m7 = False
    for number, line in enumerate(lines):
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*LAYER\s", line):
            in_m7 = bool(re.match(r"\s*LAYER M7 ;", line))
        elif in_m7 and (match := re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)):
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[number] = f"{match.group(1)}{x1:.3f} {y1:.3f} {x2 + pitch:.3f} {y2:.3f}{match.group(6)}"
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            print(f"widen_obstruction: {line.strip()} -> {lines[number].strip()}")
            return 0
    print("widen_obstruction: no M7 obstruction found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
