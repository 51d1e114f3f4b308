#!/usr/bin/env python3
"""Join the endpoint slacks of the start and ECO layouts, and summarise them by group."""

import argparse
import csv
import sys

COLUMNS = ["setup_ss", "setup_tt", "setup_ff", "hold_ss", "hold_tt", "hold_ff"]


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"no endpoints in {path}")
    return {row["endpoint"]: row for row in rows}


def number(text):
    return None if text == "none" else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        sys.exit("the two tables list other endpoints")

    with open(args.table, "w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["endpoint", "group", "mode"] + [f"{column}_{when}" for column in COLUMNS
                                                        for when in ("before", "after")])
        for name in sorted(after):
            row = [name, after[name]["group"], after[name]["mode"]]
            for column in COLUMNS:
                row += [before[name][column], after[name][column]]
            writer.writerow(row)

    lines = []
    groups = sorted({(row["group"], row["mode"]) for row in after.values()})
    for group, mode in groups:
        names = [name for name, row in after.items() if row["group"] == group and row["mode"] == mode]
        lines.append(f"{group}, {mode} mode: {len(names)} endpoints")
        for column in COLUMNS:
            old = worst(number(before[name][column]) for name in names)
            new = worst(number(after[name][column]) for name in names)
            lines.append(f"  {column}: worst {show(old)} before, {show(new)} after (ps)")
        changes = []
        for name in names:
            old = number(before[name]["setup_ss"])
            new = number(after[name]["setup_ss"])
            if old is not None and new is not None:
                changes.append((new - old, name, old, new))
        for change, name, old, new in sorted(changes)[:3]:
            lines.append(f"  largest setup_ss loss: {name} {old:.1f} -> {new:.1f} ({change:+.1f})")
        new_only = [name for name in names if number(before[name]["setup_ss"]) is None
                    and number(after[name]["setup_ss"]) is not None]
        for name in new_only:
            values = ", ".join(f"{column} {after[name][column]}" for column in COLUMNS)
            lines.append(f"  timed only after the change: {name}: {values}")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
