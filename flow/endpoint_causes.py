#!/usr/bin/env python3
# ===========================================================================
# endpoint_causes.py    Setup endpoints grouped by unit and cause
# ===========================================================================

import argparse
import collections
import re
import sys

# Register groups by name, first match wins: (cause, start pattern, end pattern)
CAUSES = [
    ("multiplier depth",
     r"(real|imag)_(high|low)|basis_coef|coef_[iq]|mult[12]_[ab]|x_both|y_[ab]|u_word|update_err"
     r"|basis_gen\.(step|operand_[tp]|mag_low|mag_product|psi[35])|est_x",
     r"term_[iq]|(real|imag)_(high|low)|product|mag_|square_top|phi[35]|\.m2"),
    ("operand selection and fanout", r"in_num|head|queue_tag|event_stage|phase|select|tag3",
     r"queue_|ram_word|mult[12]_a|acc_"),
    ("logic into memory", r".*", r"u_macro/"),
    ("adder width", r".*",
     r"acc_[iq]|acc_(re|im)|acc_[ab]_|round|pending_|pair|total|divide|remainder|write_data"
     r"|retrain_cycles|transform_wait|diff_|term_|phi"),
    ("memory read into logic", r"rdata|read_word|u_macro", r".*"),
    ("crossing", r"u_reg_bridge", r".*"),
]

def unit_of(name):
    if name.startswith("u_lane"):
        return "lanes"
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "ports"

def cause_of(start, end):
    for cause, start_pattern, end_pattern in CAUSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return cause
    return "other"

def main():
    parser = argparse.ArgumentParser(description="Setup endpoints by unit and cause")
    parser.add_argument("report", help="endpoint list written by flow/endpoints.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps")
    args = parser.parse_args()

    count = collections.Counter()
    worst = {}
    with open(args.report) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "endpoint", "startpoint"]:
            sys.exit(f"endpoint_causes: {args.report} is not an endpoint list")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"endpoint_causes: unparsed line: {line.rstrip()}")
            slack, end, start = float(fields[0]), fields[1], fields[2]
            if slack >= args.below:
                continue
            key = (unit_of(end), cause_of(start, end))
            count[key] += 1
            worst[key] = min(worst.get(key, slack), slack)

    print(f"{'Unit':18s} {'Cause':30s} {'Endpoints':>9s} {'Worst ps':>9s}")
    for key, number in sorted(count.items(), key=lambda item: worst[item[0]]):
        print(f"{key[0]:18s} {key[1]:30s} {number:9d} {worst[key]:9.1f}")
    print(f"{'total':18s} {'':30s} {sum(count.values()):9d}")

if __name__ == "__main__":
    main()
