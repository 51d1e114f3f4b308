#!/usr/bin/env python3
"""Setup slack at SS of the control endpoints, by unit, from sign-off's timing table."""

import argparse
import re
import sys

# The control registers are those of control_units in the spare plan's
# parameter file; the first unit whose prefix matches one takes it.
UNITS = [
    ("scheduler 0", r"u_sched0\."),
    ("scheduler 1", r"u_sched1\."),
    ("sequencer 0", r"u_seq0\."),
    ("sequencer 1", r"u_seq1\."),
    ("job queue", r"u_decoder\.u_jobq\."),
    ("decoder", r"u_decoder\."),
    ("registers", r"u_regs\."),
    ("abort, host phase", r"u_(abort|host_phase)\."),
    ("collector control", r"u_collector\."),
]
MARGIN_PS = 100.0


def control_patterns(path):
    text = open(path).read()
    block = re.search(r"^set control_units \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise ValueError(f"no control_units in {path}")
    patterns = [re.compile(line.strip()[1:-1]) for line in block.group(1).splitlines() if line.strip()]
    if not patterns:
        raise ValueError(f"control_units in {path} is empty")
    return patterns


def record_flops(path):
    """Flops of an ECO record: instance, cell, purpose and place, tab-separated."""
    flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1].startswith("DFF"):
                flops[fields[0]] = fields[2]
    if not flops:
        raise ValueError(f"no flop in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sta.tsv of the func mode at SS")
    parser.add_argument("--units", required=True, help="the Tcl file that sets control_units")
    parser.add_argument("--used", help="ECO record of the spare cells in use, whose flops are control registers")
    arguments = parser.parse_args()
    try:
        control = control_patterns(arguments.units)
        added = record_flops(arguments.used) if arguments.used else {}
    except (OSError, ValueError, re.error) as error:
        print(f"FAIL  control units not read: {error}")
        print("CONTROL SLACK FAIL")
        sys.exit(1)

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

    # Spare flops that an ECO made into control registers form a unit of
    # their own, named by their instances.
    units = list(UNITS)
    if added:
        units.insert(0, ("CTRL hold bits", "|".join(re.escape(name) + "$" for name in sorted(added))))
    patterns = [(unit, re.compile(pattern)) for unit, pattern in units]
    slacks = {unit: [] for unit, _ in units}
    for endpoint, slack in worst.items():
        instance, _, pin = endpoint.rpartition("/")
        if pin == "SI" or not (instance in added or any(pattern.match(instance) for pattern in control)):
            continue
        for unit, pattern in patterns:
            if pattern.match(instance):
                slacks[unit].append((slack, endpoint))
                break

    print(f"      {'unit':<18} {'prefix':<38} {'endpoints':>9} {'worst ps':>9} {'under 100 ps':>12}  worst endpoint")
    control = 0
    under = 0
    for unit, pattern in units:
        values = slacks[unit]
        prefix = pattern.replace("\\", "")
        if unit == "collector control":
            prefix += " but data"
        if unit == "CTRL hold bits":
            prefix = f"{len(added)} flops of the ECO record"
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
    for name, purpose in sorted(added.items(), key=lambda item: item[1]):
        for slack, endpoint in sorted(value for value in slacks["CTRL hold bits"] if value[1].startswith(name + "/")):
            print(f"      {purpose:<18} {endpoint:<48} {slack:>9.1f} ps")

    print("CONTROL SLACK FAIL" if problems else "CONTROL SLACK PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
