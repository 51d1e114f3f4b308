#!/usr/bin/env python3
"""Setup slack at SS of the control endpoints, by unit, from sign-off's timing table."""

import argparse
import re
import sys

# the first unit whose pattern matches an endpoint's instance takes it
UNITS = [
    ("scheduler 0", r"u_sched0\."),
    ("scheduler 1", r"u_sched1\."),
    ("sequencer 0", r"u_seq0\."),
    ("sequencer 1", r"u_seq1\."),
    ("job queue", r"u_decoder\.u_jobq\."),
    ("decoder", r"u_decoder\."),
    ("registers", r"u_regs\."),
    ("adder datapath", r"u_collector\.g_lane\[\d+\]\.u_add\."),
    ("collector control", r"u_collector\."),
]
NOT_CONTROL = {"adder datapath"}
MARGIN_PS = 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sta.tsv of the func mode at SS")
    arguments = parser.parse_args()

    try:
        handle = open(arguments.timing)
    except OSError as error:
        print(f"FAIL  missing input: {arguments.timing} ({error.strerror})")
        print("CONTROL SLACK FAIL")
        sys.exit(1)

    worst = {}
    problems = []
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                slack = float(fields[4]) * 1000.0
                endpoint = fields[5]
                if not endpoint:
                    raise ValueError("no endpoint")
            except ValueError as error:
                problems.append(f"line {number} ({error})")
                continue
            worst[endpoint] = min(slack, worst.get(endpoint, slack))

    if problems:
        print(f"FAIL  {arguments.timing}: {len(problems)} setup rows not read, first {problems[0]}")
    if not worst:
        problems.append("no rows")
        print(f"FAIL  {arguments.timing}: no setup rows")

    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
    slacks = {unit: [] for unit, _ in UNITS}
    for endpoint, slack in worst.items():
        instance = endpoint.rsplit("/", 1)[0]
        for unit, pattern in patterns:
            if pattern.match(instance):
                slacks[unit].append((slack, endpoint))
                break

    print(f"      {'unit':<18} {'prefix':<38} {'endpoints':>9} {'worst ps':>9} {'under 100 ps':>12}  worst endpoint")
    control = 0
    under = 0
    for unit, pattern in UNITS:
        if unit in NOT_CONTROL:
            continue
        values = slacks[unit]
        prefix = pattern.replace("\\", "")
        if unit == "collector control":
            prefix += " except g_lane[*].u_add."
        if not values:
            problems.append(unit)
            print(f"FAIL  {unit}: no endpoint matches {prefix}")
            continue
        short = sum(1 for value, _ in values if value < MARGIN_PS)
        control += len(values)
        under += short
        least, endpoint = min(values)
        print(f"      {unit:<18} {prefix:<38} {len(values):>9} {least:>9.1f} {short:>12}  {endpoint}")
    print(f"control endpoints {control} of {len(worst)} setup endpoints at SS, {under} under {MARGIN_PS:.0f} ps")

    print("CONTROL SLACK FAIL" if problems else "CONTROL SLACK PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
