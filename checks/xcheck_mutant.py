#!/usr/bin/env python3
# ===========================================================================
# xcheck_mutant.py    RTL copies with one reset removed
# ===========================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name: (file, text, replacement)
MUTANTS = {
    # Sticky STATUS bits keep their power-up value through the core reset
    "status_reset": ("rtl/reg_file.sv",
                     "sticky <= 6'd0;",
                     "sticky <= (sticky & ~clears) | events;"),
    # The solver's clock gate loses its reset term (design review R3)
    "solver_gate_reset": ("rtl/train_capture.sv",
                          ".enable  (solver_run | solver_run_seen | rst),",
                          ".enable  (solver_run | solver_run_seen),"),
}


def main():
    parser = argparse.ArgumentParser(description="Writes an RTL file with one reset removed")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder")
    options = parser.parse_args()

    source, text, replacement = MUTANTS[options.mutant]
    with open(os.path.join(ROOT, source)) as handle:
        original = handle.read()
    count = original.count(text)
    if count != 1:
        print(f"xcheck_mutant: {source} holds '{text}' {count} times, not once")
        return 1
    os.makedirs(options.folder, exist_ok=True)
    target = os.path.join(options.folder, os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(original.replace(text, replacement))
    print(f"xcheck_mutant: {options.mutant} written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
