#!/usr/bin/env python3
# ===========================================================================
# rename_spare.py    A netlist copy with one spare flop renamed
# ===========================================================================
# rename_spare.py IN.v OUT.v [NAME]: the spare flop (spare_flop_0000 unless
# given) loses the spare prefix, so that it is an ordinary flop on no chain.

import re
import sys

PREFIX = "spare_"


def main():
    source, target = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) > 3 else "spare_flop_0000"
    with open(source) as handle:
        text = handle.read()
    renamed = "unchained_" + name[len(PREFIX):]
    text, count = re.subn(r"(\s)" + re.escape(name) + r"(\s*\()", r"\g<1>" + renamed + r"\g<2>", text)
    if count != 1:
        print(f"rename_spare: {name} is named {count} times as an instance in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"rename_spare: {name} renamed {renamed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
