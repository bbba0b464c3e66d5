#!/usr/bin/env python3
# ===========================================================================
# design_json.py    Design description of the patched copy
# ===========================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--frozen", action="store_true",
                        help="keep release 1.0's bench, cases and model; take only the RTL from the copy")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as f:
        design = json.load(f)

    # Sign-off reads the copy from the checkout's root
    def moved(path):
        full = os.path.join(args.source, path)
        if not os.path.exists(full):
            sys.exit(f"design_json: {full} is missing")
        return full

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design["inc"]]
    if args.frozen:
        json.dump(design, sys.stdout, indent=2)
        sys.stdout.write("\n")
        return
    bench = design["bench"]
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["inc"] = [moved(p) for p in bench["inc"]]
    cases = moved("tests/cases")
    if bench["data"] != ["tests/cases"]:
        sys.exit(f"design_json: unexpected bench data {bench['data']}")
    bench["data"] = [cases]
    bench["plusargs"] = [f"{p} +cases={cases}/" for p in bench["plusargs"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
