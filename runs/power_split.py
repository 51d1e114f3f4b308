#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MACROS = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="power by group, from sign-off's power/instances.tsv")
    parser.add_argument("table")
    arguments = parser.parse_args()
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: line {number} has {len(fields)} fields")
            instance, cell = fields[:2]
            values = [float(value) for value in fields[2:]]
            if PHYSICAL.match(cell):
                group = "fill and taps"
            elif MACROS.match(cell):
                group = "macros"
            elif instance.startswith("spare_") and "_dff_" in instance:
                group = "spare flops"
            elif instance.startswith("spare_"):
                group = "spare gates and ties"
            else:
                group = "function's cells"
            entry = totals[group]
            for index in range(4):
                entry[index] += values[index]
            entry[4] += 1
    print(f"{'group':<22} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    for group in ["function's cells", "macros", "spare flops", "spare gates and ties", "fill and taps"]:
        internal, switching, leakage, total, count = totals[group]
        print(f"{group:<22} {count:>7} {internal * 1e3:>12.4f} {switching * 1e3:>13.4f} {leakage * 1e3:>11.5f} {total * 1e3:>9.4f}")
    grand = sum(entry[3] for entry in totals.values())
    print(f"{'all':<22} {sum(entry[4] for entry in totals.values()):>7} {'':>12} {'':>13} {'':>11} {grand * 1e3:>9.4f}")


if __name__ == "__main__":
    main()
