#!/usr/bin/env python3
# ===========================================================================
# move_pin.py    An abstract copy with one signal pin moved
# ===========================================================================
# move_pin.py IN.lef OUT.lef: the first rectangle of the first signal pin
# moves by 0.048 um along the x axis.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    in_signal = False
    for number, line in enumerate(lines):
        if re.match(r"\s*PIN\s", line):
            in_signal = False
        elif re.match(r"\s*USE SIGNAL\s*;", line):
            in_signal = True
        elif in_signal and (match := re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)):
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[number] = f"{match.group(1)}{x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f}{match.group(6)}"
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            print(f"move_pin: {line.strip()} -> {lines[number].strip()}")
            return 0
    print("move_pin: no signal pin rectangle found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
