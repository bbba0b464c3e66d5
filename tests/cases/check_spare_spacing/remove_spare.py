#!/usr/bin/env python3
# ===========================================================================
# remove_spare.py    A DEF copy with one spare cell removed
# ===========================================================================
# remove_spare.py IN.def OUT.def [NAME]: the spare (spare_nand2_0000 unless
# given), which stands in the lower left grid cell, is taken out of the
# components and of its tie net.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) > 3 else "spare_nand2_0000"
    with open(source) as handle:
        text = handle.read()
    component = re.compile(r"^\s*- " + re.escape(name) + r" [^;]*;\n", re.M)
    text, removed = component.subn("", text)
    if removed != 1:
        print(f"remove_spare: {name} is not a component of {source}")
        return 1
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text,
                  count=1, flags=re.M)
    text, pins = re.subn(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_spare: {name} removed with {pins} net connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
