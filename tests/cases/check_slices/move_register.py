#!/usr/bin/env python3
# ===========================================================================
# move_register.py    A DEF copy with one slice register three rows away
# ===========================================================================
# move_register.py IN.def SLICES.tsv OUT.def: the first register of the
# slice file is moved three rows up, keeping its x.

import re
import sys

ROWS = 3


def main():
    source, slices, target = sys.argv[1:4]
    with open(slices) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    name = lines[1].split("\t")[0]
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    with open(source) as handle:
        text = handle.read()
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    row = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    pattern = re.compile(r"^(\s*- " + re.escape(escaped) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( -?\d+ )(-?\d+)( \) )(\S+)",
                         re.M)
    match = pattern.search(text)
    if match is None:
        print(f"move_register: {name} is not placed in {source}")
        return 1
    y = int(match.group(2)) + ROWS * row
    flips = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    orient = flips.get(match.group(4), match.group(4)) if ROWS % 2 else match.group(4)
    text = text[:match.start()] + match.group(1) + str(y) + match.group(3) + orient + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"move_register: {name} moved {ROWS} rows to y = {y}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
