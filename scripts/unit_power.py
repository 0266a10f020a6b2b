#!/usr/bin/env python3
"""Sum the power of one unit's instances from a sign-off power report (power/instances.tsv).

The instances are those whose name starts with the prefix (u_load. by default). Each is put in one class by
its cell: sequential (flip-flops and latches, sg13g2_*df* and sg13g2_dl*), clock gate (sg13g2_*gcp*) or
combinational (every other cell, tie cells included). The script prints, for each class and in all, the
instance count and the internal, switching, leakage and total power in mW. It fails on a missing file, a
missing column or a line that it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def cell_class(cell):
    if re.match(r"sg13g2_\w*gcp", cell):
        return "clock gate"
    if re.match(r"sg13g2_(s?df|dl)", cell):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--prefix", default="u_load.", help="instance name prefix")
    args = parser.parse_args()

    try:
        lines = Path(args.report).read_text().splitlines()
    except OSError as error:
        sys.exit(f"unit-power: fail, {args.report} cannot be read: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"unit-power: fail, {args.report} does not start with the columns {' '.join(COLUMNS)}")
    sums = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"unit-power: fail, line {number} of {args.report} has {len(fields)} fields")
        if not fields[0].startswith(args.prefix):
            continue
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            sys.exit(f"unit-power: fail, line {number} of {args.report} holds a value that is not a number")
        for name in (cell_class(fields[1]), "all"):
            entry = sums.setdefault(name, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if "all" not in sums:
        sys.exit(f"unit-power: fail, no instance of {args.report} starts with {args.prefix}")
    print(f"{'class':14} {'cells':>6} {'internal_mW':>12} {'switching_mW':>13} {'leakage_mW':>11} {'total_mW':>9}")
    for name in ("combinational", "sequential", "clock gate", "all"):
        count, internal, switching, leakage, total = sums.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{name:14} {count:6d} {internal * 1e3:12.4f} {switching * 1e3:13.4f} {leakage * 1e3:11.6f} {total * 1e3:9.4f}")


if __name__ == "__main__":
    main()
