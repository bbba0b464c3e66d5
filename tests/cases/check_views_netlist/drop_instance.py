#!/usr/bin/env python3
# ===========================================================================
# drop_instance.py    A netlist copy with one standard cell removed
# ===========================================================================
# drop_instance.py IN.v OUT.v: the first instance of a standard cell and its
# connections are left out.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", line)
        if not match:
            continue
        end = number
        while not lines[end].rstrip().endswith(");"):
            end += 1
        del lines[number:end + 1]
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        print(f"drop_instance: {match.group(2)} ({match.group(1)}) left out")
        return 0
    print("drop_instance: no standard cell instance found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
