#!/usr/bin/env python3
"""Splits a level's sign-off power at the workload into groups of cells."""

import argparse
import csv
import json
import re
import sys

# the first group whose rule matches an instance and its cell takes it
GROUPS = [
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("macros", lambda name, cell: cell == "crd_tile" or cell.startswith("fakeram")),
    ("clock network", lambda name, cell: cell.startswith("ICG") or re.match(r"clk(buf|load|_)", name)),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell)),
    ("fill, decap and tap cells", lambda name, cell: re.match(r"(FILLER|DECAP|TAPCELL)", cell)),
    ("combinational logic", lambda name, cell: True),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["checks"]["power"]["figures"]
        total_mw = figures["power_mw"]["value"]
        macro_mw = figures["macro_power_mw"]["value"]
        sums = {name: [0, 0.0, 0.0, 0.0] for name, rule in GROUPS}
        with open(args.instances, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader) != COLUMNS:
                raise ValueError(f"{args.instances} does not start with the columns {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{args.instances} line {number} has {len(row)} fields")
                name, cell = row[0], row[1]
                internal, switching, leakage, total = (float(value) for value in row[2:])
                group = next(group for group, rule in GROUPS if rule(name, cell))
                sums[group][0] += 1
                sums[group][1] += (internal + switching) * 1e3
                sums[group][2] += leakage * 1e3
                sums[group][3] += total * 1e3
    except (OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL power groups of {args.level} cannot be read: {error}")
        sys.exit(2)

    # sign-off counts a macro with the power of its own run or its stated
    # figure besides its Liberty view, so the macros take sign-off's own sum
    sums["macros"][1:] = [None, None, macro_mw]

    print(f"{'group':<28} {'cells':>7} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9} {'share':>7}")
    summed = sum(values[3] for values in sums.values())
    for group, (count, dynamic, leakage, total) in sums.items():
        share = 100.0 * total / summed if summed else 0.0
        parts = "".join(f" {'':>11}" if value is None else f" {value:>11.4f}" for value in (dynamic, leakage))
        print(f"{group:<28} {count:>7}{parts} {total:>9.4f} {share:>6.2f}%")
    print(f"{'sum':<28} {sum(values[0] for values in sums.values()):>7} {'':>11} {'':>11} {summed:>9.4f}")

    if abs(summed - total_mw) > total_mw * TOLERANCE_PCT / 100.0:
        print(f"FAIL the groups of {args.level} add to {summed:.4f} mW, sign-off gives {total_mw:.4f} mW")
        sys.exit(1)
    print(f"PASS power groups of {args.level} add to sign-off's {total_mw:.4f} mW")


main()
