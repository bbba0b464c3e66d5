#!/usr/bin/env python3
# ===========================================================================
# cut_chain.py    A netlist copy with one scan chain cut
# ===========================================================================
# cut_chain.py IN.v CHAINS.tsv OUT.v [CHAIN]: the scan input of the first
# flop of the chain (3 unless given) is tied low.

import re
import sys


def main():
    source, chains, target = sys.argv[1:4]
    chain = sys.argv[4] if len(sys.argv) > 4 else "3"
    with open(chains) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    header = rows[0]
    records = {row[header.index("chain")]: dict(zip(header, row)) for row in rows[1:]}
    first = records[chain]["first"]
    with open(source) as handle:
        text = handle.read()
    # The instance as the netlist writes it, escaped or plain
    names = ["\\" + first + " ", first + " "]
    for name in names:
        start = text.find(" " + name + " (")
        if start < 0:
            start = text.find(" " + name + "(")
        if start >= 0:
            break
    else:
        print(f"cut_chain: {first} is not in {source}")
        return 1
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statement)
    if count != 1:
        print(f"cut_chain: {first} has {count} SI connections")
        return 1
    with open(target, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"cut_chain: scan input of {first}, the first flop of chain {chain}, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
