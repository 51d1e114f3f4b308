#!/usr/bin/env python3
"""Compare the scan chains of a level with spare cells against the level without them, or against its
synthesized flops and the planned chains where no such level exists."""

import argparse
import re
import sys

from netlist import read_netlist
from scan_chains import SCAN_FLOP, SEQUENTIAL, Nets, trace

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


def planned_chains(path):
    """Chains per clock domain, as the stitching script sets chains_per_domain."""
    text = open(path).read()
    found = re.search(r"^set chains_per_domain \{([^}]*)\}", text, re.M)
    if not found:
        raise ValueError(f"no chains_per_domain in {path}")
    fields = found.group(1).split()
    if not fields or len(fields) % 2:
        raise ValueError(f"chains_per_domain in {path} is not a list of clocks and counts")
    return {clock: int(count) for clock, count in zip(fields[::2], fields[1::2])}


def flop_clocks(path):
    """Clock ports behind each scan flop's clock pin, one flop a line: instance, then the ports."""
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                clocks[fields[0]] = set(fields[1:])
    if not clocks:
        raise ValueError(f"no flop in {path}")
    return clocks


def compare_with_level(now, scan_flops, reference, chain_count):
    before, reference_flops = chains(reference, chain_count)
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
    return problems


def first_of(names):
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def compare_with_plan(now, scan_flops, synthesized, plan, clocks):
    """Each chain whole and inside one planned domain, the planned count per domain, and exactly the
    synthesized flops on the chains."""
    problems = 0
    per_domain = {domain: 0 for domain in plan}
    for bit, (flops, problem) in enumerate(now):
        if problem:
            problems += 1
            print(f"FAIL  chain {bit}: {problem} (planned: traced whole)")
            continue
        domains = set()
        for flop in flops:
            found = clocks.get(flop, set()) & set(plan)
            domains.add(" and ".join(sorted(found)) if found else "no planned clock")
        if len(domains) != 1 or next(iter(domains)) not in plan:
            problems += 1
            print(f"FAIL  chain {bit}: {len(flops)} flops on {', '.join(sorted(domains))}, planned inside one tree")
            continue
        domain = next(iter(domains))
        per_domain[domain] += 1
        print(f"ok    chain {bit}: {len(flops)} flops, all on {domain}")

    counted = ", ".join(f"{domain} {count}" for domain, count in per_domain.items())
    planned = ", ".join(f"{domain} {count}" for domain, count in plan.items())
    if per_domain != plan:
        problems += 1
        print(f"FAIL  chains by clock: {counted}, planned {planned}")
    else:
        print(f"ok    chains by clock: {counted}, as planned")

    functional = {instance.name for instance in synthesized.instances if SEQUENTIAL.match(instance.cell)}
    chained = [name for flops, _ in now for name in flops]
    missing = sorted(functional - set(chained))
    strange = sorted(set(chained) - functional)
    if missing or strange or scan_flops != len(functional):
        problems += 1
        wrong = [f"{name} on no chain" for name in missing] + [f"{name} on a chain" for name in strange]
        print(f"FAIL  scan flops: {scan_flops}, {len(functional)} flops synthesized"
              f"{', but ' + first_of(wrong) if wrong else ''}")
    else:
        print(f"ok    scan flops: {scan_flops}, each flop of the synthesized netlist once on a chain")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level with spare cells")
    parser.add_argument("--reference", help="netlist of the level without them")
    parser.add_argument("--synthesized", help="synthesized netlist, where no level without spares exists")
    parser.add_argument("--plan", help="stitching script that sets chains_per_domain")
    parser.add_argument("--clocks", help="clock ports behind each scan flop of the netlist")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()
    if not arguments.reference and not (arguments.synthesized and arguments.plan and arguments.clocks):
        parser.error("give --reference, or --synthesized, --plan and --clocks")

    module = top_module(arguments.netlist)
    now, scan_flops = chains(module, arguments.chains)
    if arguments.reference:
        problems = compare_with_level(now, scan_flops, top_module(arguments.reference), arguments.chains)
    else:
        try:
            plan = planned_chains(arguments.plan)
            clocks = flop_clocks(arguments.clocks)
        except (OSError, ValueError) as error:
            print(f"FAIL  chain plan not read: {error}")
            print("SPARE CHAINS FAIL")
            sys.exit(1)
        if sum(plan.values()) != arguments.chains:
            print(f"FAIL  chain plan: {sum(plan.values())} chains planned for {arguments.chains} scan ports")
            print("SPARE CHAINS FAIL")
            sys.exit(1)
        problems = compare_with_plan(now, scan_flops, top_module(arguments.synthesized), plan, clocks)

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
