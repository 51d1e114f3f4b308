#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import port_bits, read_netlist

SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SPARE_FLOP = re.compile(r"^(spare_[a-z]+_x[0-9]+_y[0-9]+)_dff_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}


class Nets:
    """Connectivity of the top module, with assigned nets merged."""

    def __init__(self, module):
        self.parent = {}
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                self.join(target, source)
        self.loads = defaultdict(list)
        self.outputs = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if self.is_output(instance, pin):
                    self.outputs[(instance.name, pin)] = net
                else:
                    self.loads[net].append((instance, pin))
        self.ports = defaultdict(set)
        for port, (direction, _) in module.directions.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.ports[self.find(bit)].add(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def is_output(instance, pin):
        return pin in OUTPUT_PINS

    def reach(self, net, inversions=0, depth=0):
        """Scan inputs and output ports that a net drives, through repeaters."""
        found = []
        for port in sorted(self.ports.get(net, ())):
            found.append(("port", port, inversions))
        for instance, pin in self.loads.get(net, ()):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif REPEATER.match(instance.cell) and pin == "A" and depth < 40:
                output = self.outputs.get((instance.name, "Y"))
                if output is not None:
                    step = 1 if INVERTER.match(instance.cell) else 0
                    found.extend(self.reach(output, inversions + step, depth + 1))
        return found


def trace(nets, bit, flops_on_chain=None):
    """Follow chain bit; returns (length, inversions, problem or None)."""
    net = nets.find(f"scan_in[{bit}]")
    length = 0
    inversions = 0
    seen = set()
    if flops_on_chain is None:
        flops_on_chain = []
    while True:
        found = nets.reach(net)
        flops = [entry for entry in found if entry[0] == "flop"]
        ports = [entry for entry in found if entry[0] == "port" and entry[1].startswith("scan_out[")]
        if len(flops) > 1:
            return length, inversions, f"branches into {len(flops)} scan inputs after {length} flops"
        if flops and ports:
            return length, inversions, f"reaches {ports[0][1]} and a scan input after {length} flops"
        if ports:
            _, port, extra = ports[0]
            if port != f"scan_out[{bit}]":
                return length, inversions, f"ends at {port} after {length} flops"
            return length, inversions + extra, None
        if not flops:
            return length, inversions, f"broken after {length} flops, at net {net}"
        _, flop, extra = flops[0]
        if flop.name in seen:
            return length, inversions, f"loops at {flop.name}"
        seen.add(flop.name)
        flops_on_chain.append(flop)
        length += 1
        output = "QN" if (flop.name, "QN") in nets.outputs else "Q"
        inversions += extra + (1 if output == "QN" else 0)
        net = nets.outputs.get((flop.name, output))
        if net is None:
            return length, inversions, f"broken at {flop.name}, whose output is open"


def read_record(path):
    """Cells of an ECO record (instance, cell, purpose, place, tab-separated), by name."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[0]:
                cells[fields[0]] = (fields[1], fields[2])
    return cells


def non_scan_flops(module, nets, record):
    """Sort the flops without scan: spares in use by the record, unused spares, and the rest."""
    in_use = []
    unused = 0
    problems = []
    found = set()
    for instance in module.instances:
        if not SEQUENTIAL.match(instance.cell) or SCAN_FLOP.match(instance.cell):
            continue
        spare = SPARE_FLOP.match(instance.name)
        data = instance.pins.get("D", [])
        tied = spare is not None and len(data) == 1 and nets.find(data[0]) == nets.find(f"{spare.group(1)}_low")
        if instance.name in record:
            found.add(instance.name)
            if tied:
                problems.append(f"{instance.name} is in the ECO record but its data pin is on its tie net")
            else:
                in_use.append((instance.name, record[instance.name][1]))
        elif tied:
            unused += 1
        elif spare:
            problems.append(f"{instance.name} is a spare in use but not in the ECO record")
        else:
            problems.append(f"{instance.name} ({instance.cell}) must be scanned")
    for name, (cell, _) in sorted(record.items()):
        if SEQUENTIAL.match(cell) and name not in found:
            problems.append(f"{name} is in the ECO record but no flop without scan of the netlist")
    return in_use, unused, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--used", help="ECO record of the spare cells in use")
    parser.add_argument("-o", "--output", required=True, help="chain table for the shift simulation")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL  expected one top module in {arguments.netlist}, found {tops}")
    module = modules[tops[0]]
    nets = Nets(module)

    scan_flops = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
    problems = 0
    chained = 0
    with open(arguments.output, "w") as handle:
        for bit in range(arguments.chains):
            length, inversions, problem = trace(nets, bit)
            chained += length
            handle.write(f"{bit} {length} {inversions % 2} {0 if problem else 1}\n")
            if problem:
                problems += 1
                print(f"FAIL  chain {bit}: {problem}")
            else:
                print(f"ok    chain {bit}: {length} flops, {inversions} inversions")

    if chained != scan_flops:
        problems += 1
        print(f"FAIL  {chained} of {scan_flops} scan flops lie on the traced chains")
    else:
        print(f"ok    all {scan_flops} scan flops lie on the {arguments.chains} chains")

    # Flops without scan are spares: unused ones on their tie nets, and those
    # that an ECO took into use as functional registers, which its record lists.
    try:
        record = read_record(arguments.used) if arguments.used else {}
    except OSError as error:
        problems += 1
        record = {}
        print(f"FAIL  missing input: {arguments.used} ({error.strerror})")
    in_use, unused, strays = non_scan_flops(module, nets, record)
    counted = f"{unused} unused spare flop{'' if unused == 1 else 's'}"
    if record:
        counted += f", {len(in_use)} spare flop{'' if len(in_use) == 1 else 's'} in use as functional registers"
    if strays:
        problems += 1
        print(f"FAIL  non-scan flops: {counted}, and {len(strays)} other: {strays[0]}")
        for stray in strays:
            print(f"      {stray}")
    else:
        print(f"ok    non-scan flops: {counted}, none that must be scanned")
    for name, purpose in sorted(in_use, key=lambda entry: entry[1]):
        print(f"      functional, outside the chains: {name} ({purpose})")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
