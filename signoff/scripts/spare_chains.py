#!/usr/bin/env python3
"""Compare the scan chains of a level with spare cells against the level without them."""

import argparse
import re
import sys

from netlist import read_netlist
from scan_chains import SCAN_FLOP, Nets, trace

SPARE = re.compile(r"^spare_([a-z]+)_x([0-9]+)_y([0-9]+)_")
SCAN_PINS = ("SI", "SE")


def top_module(path):
    modules = read_netlist(path)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL  expected one top module in {path}, found {tops}\nSPARE CHAINS FAIL")
    return modules[tops[0]]


def chains(module, count):
    nets = Nets(module)
    found = []
    for bit in range(count):
        flops = []
        _, _, problem = trace(nets, bit, flops)
        found.append(([flop.name for flop in flops], problem))
    scan_flops = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
    return found, scan_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level with spare cells")
    parser.add_argument("--reference", required=True, help="netlist of the level without them")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    module = top_module(arguments.netlist)
    reference = top_module(arguments.reference)
    now, scan_flops = chains(module, arguments.chains)
    before, reference_flops = chains(reference, arguments.chains)
    problems = 0

    for bit, ((flops, problem), (reference_order, reference_problem)) in enumerate(zip(now, before)):
        if problem or reference_problem:
            problems += 1
            print(f"FAIL  chain {bit}: {problem or 'traced whole'} (without spares: {reference_problem or 'traced whole'})")
        elif flops != reference_order:
            problems += 1
            position = next((index for index, (first, second) in enumerate(zip(flops, reference_order))
                             if first != second), min(len(flops), len(reference_order)))
            print(f"FAIL  chain {bit}: {len(flops)} flops, {len(reference_order)} without spares, "
                  f"first difference at flop {position}")
        else:
            print(f"ok    chain {bit}: {len(flops)} flops in the order of the level without spares")

    if scan_flops != reference_flops:
        problems += 1
        print(f"FAIL  scan flops: {scan_flops}, {reference_flops} without spares")
    else:
        print(f"ok    scan flops: {scan_flops}, as without spares")

    # A spare on a chain, or one whose scan pins are connected elsewhere than to its tie net.
    chained = {name for flops, _ in now for name in flops}
    misused = []
    for instance in module.instances:
        match = SPARE.match(instance.name)
        if not match:
            continue
        tie = "spare_{}_x{}_y{}_low".format(*match.groups())
        if instance.name in chained:
            misused.append(f"{instance.name} on a chain")
        for pin in SCAN_PINS:
            bits = instance.pins.get(pin)
            if bits and bits != [tie]:
                misused.append(f"{instance.name}/{pin} on {bits[0]}")
    if misused:
        problems += 1
        print(f"FAIL  spare scan pins: {', '.join(misused[:3])}{' and more' if len(misused) > 3 else ''}")
    else:
        print("ok    spare scan pins: no spare on a chain, no scan input or enable of a spare off its tie net")

    print("SPARE CHAINS FAIL" if problems else "SPARE CHAINS PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
