#!/usr/bin/env python3
"""Static IR drop of both levels together, per rail.

The sign-off command analyses each level on its own: the partition with its supply pins held at
the supply, and the top with each partition drawing its own run's power at its pins. A cell
inside a partition therefore sees the top's drop at that copy's pins plus the partition's own
drop below them. This check adds, for each copy of das_head and each rail, the worst drop of
the top's grid at the copy's supply pins to the worst drop inside the partition, and fails
when the sum exceeds the limit (3% of the supply per rail, from the Mezdra-DAS specification).
Both worst points need not lie above each other, so the sum is an upper bound.

Inputs are the two sign-off folders' ir/NET.voltage.csv (instance, terminal, layer, x, y,
voltage) and the top's ir/NET.tcl, which gives the supply. A missing file, an unparsed line, a
copy without pins or a rail without rows fails.

usage: ir_total.py TOP_SIGNOFF_DIR HEAD_SIGNOFF_DIR [--limit-pct 3.0] [--copies 8]
"""

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = (("VDD", "power"), ("VSS", "ground"))
COPY = re.compile(r"^u_head_(\d+)$")


class CheckError(Exception):
    pass


def read_voltages(path):
    """Rows of a voltage file as (instance, terminal, volts)."""
    if not path.is_file():
        raise CheckError(f"no file {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:2]] != ["Instance", "Terminal"] \
                or header[-1].strip() != "Voltage":
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
            try:
                volts = float(row[-1])
            except ValueError as error:
                raise CheckError(f"{path} line {number}: voltage '{row[-1]}' unparsed") from error
            rows.append((row[0].strip(), row[1].strip(), volts))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def supply_volts(path):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', path.read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no supply voltage")
    return float(match.group(1))


def drop(volts, supply, kind):
    return supply - volts if kind == "power" else volts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", type=Path)
    parser.add_argument("head", type=Path)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    failed = False
    try:
        for rail, kind in RAILS:
            supply = supply_volts(args.top / "ir" / f"{rail}.tcl")
            head_rows = read_voltages(args.head / "ir" / f"{rail}.voltage.csv")
            head_drop = max(drop(volts, supply, kind) for _, _, volts in head_rows)
            top_rows = read_voltages(args.top / "ir" / f"{rail}.voltage.csv")
            at_copy = {}
            for instance, terminal, volts in top_rows:
                match = COPY.match(instance)
                if match and terminal == rail:
                    copy = int(match.group(1))
                    at_copy[copy] = max(at_copy.get(copy, 0.0), drop(volts, supply, kind))
            missing = sorted(set(range(args.copies)) - set(at_copy))
            if missing:
                raise CheckError(f"{rail}: no {rail} pin of u_head_{missing[0]} in the top's analysis")
            if len(at_copy) != args.copies:
                raise CheckError(f"{rail}: {len(at_copy)} copies in the top's analysis, expected {args.copies}")
            for copy in sorted(at_copy):
                total = at_copy[copy] + head_drop
                percent = 100.0 * total / supply
                verdict = "pass" if percent <= args.limit_pct else "FAIL"
                failed |= verdict == "FAIL"
                print(f"ir_total: {rail} u_head_{copy}: top {1000 * at_copy[copy]:.2f} mV + partition "
                      f"{1000 * head_drop:.2f} mV = {1000 * total:.2f} mV, {percent:.2f}% "
                      f"(at most {args.limit_pct}%) {verdict}")
    except CheckError as error:
        print(f"ir_total: FAIL {error}")
        return 1
    print("ir_total: FAIL" if failed else "ir_total: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
