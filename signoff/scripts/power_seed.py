#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re

from power_groups import (GATES, HOLD, MACRO, PHYSICAL, REGISTER, clock_pin_energy, fail, memory_group, read_activity,
                          read_instances, read_netlist, rst_table, trace_clocks)

CELL_KINDS = ["clock tree", "registers", "logic", "hold buffers", "spares", "fill, taps and decaps"]


def read_pin_rates(path):
    rates = {}
    with open(path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            rates[record["pin"]] = float(record["rate"])
    return rates


def read_duty(path):
    duty = {}
    with open(path) as handle:
        for record in csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            if record["name"] in GATES:
                duty[record["name"]] = float(record["window_duty"])
    missing = [gate for gate in GATES if gate not in duty]
    if missing:
        fail(f"no enable duty for {', '.join(missing)} in {path}")
    return duty


def group_power(rows, rates, energy, access, tree):
    groups = collections.OrderedDict((f"clock pins behind {gate}", 0.0) for gate in GATES)
    groups.update((key, 0.0) for key in ["macro clock pins", "macro access power", "macro leakage and signal pins"]
                  + CELL_KINDS)
    macros = 0
    for name, cell, internal, switching, leakage, total in rows:
        if MACRO.match(cell):
            macros += 1
            clock_part = 0.0
            pins = [pin for known_cell, pin in energy if known_cell == cell]
            if not pins:
                fail(f"no clock pin view for {cell}")
            for pin in pins:
                found = memory_group(name, pin)
                if found is None:
                    fail(f"macro {name} pin {pin} is in no memory group")
                key = f"{name}.{pin}"
                if key not in rates:
                    fail(f"no activity for {key}")
                milliwatts = energy[(cell, pin)] * rates[key] * 1e-9
                groups[f"clock pins behind {found[1]}"] += milliwatts
                clock_part += milliwatts
            if cell not in access:
                fail(f"no access power for {cell} in the limits")
            groups["macro clock pins"] += clock_part
            groups["macro access power"] += access[cell]
            groups["macro leakage and signal pins"] += internal - clock_part + switching + leakage
        elif PHYSICAL.match(cell):
            groups["fill, taps and decaps"] += total
        elif name.startswith("spare_"):
            groups["spares"] += total
        elif HOLD.match(name):
            groups["hold buffers"] += total
        elif name in tree:
            groups["clock tree"] += total
        elif REGISTER.match(cell):
            groups["registers"] += total
        else:
            groups["logic"] += total
    if macros == 0:
        fail("no macro in the instance table")
    groups["all"] = sum(groups[key] for key in ["macro clock pins", "macro access power",
                                                 "macro leakage and signal pins"] + CELL_KINDS)
    return groups


def main():
    parser = argparse.ArgumentParser(description="power by group and gate duty of a second workload seed")
    parser.add_argument("signoff", help="sign-off folder of the level, holding power/, activity/ and report.json")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--limits", required=True, help="limits file with the access power per macro")
    parser.add_argument("--seed", required=True, help="the second seed")
    parser.add_argument("--reference", nargs=3, required=True, metavar=("INSTANCES", "PINS", "DUTY"),
                        help="own instance table, macro pin activity and enable duty of sign-off's seed")
    parser.add_argument("--other", nargs=3, required=True, metavar=("INSTANCES", "PINS", "DUTY"),
                        help="the same of the second seed")
    arguments = parser.parse_args()

    power = os.path.join(arguments.signoff, "power")
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    figures = report["figures"]
    energy = clock_pin_energy(sorted(os.path.join(power, name) for name in os.listdir(power)
                                     if re.match(r"macro\d+\.lib$", name)))
    if not energy:
        fail(f"no macro views in {power}")
    text = open(arguments.limits).read()
    section = re.search(r"^\[power\.macro_mw\]\n(.*?)(?:\n\[|\Z)", text, re.M | re.S)
    if not section:
        fail(f"no [power.macro_mw] in {arguments.limits}")
    access = {cell: float(value) for cell, value in re.findall(r"^(\w+)\s*=\s*([0-9.]+)", section.group(1), re.M)}
    tree = trace_clocks(read_netlist(arguments.netlist))[0]

    rows = read_instances(os.path.join(power, "instances.tsv"))
    macro_pins = {f"{name}.{pin}" for name, cell, *_ in rows if MACRO.match(cell)
                  for known_cell, pin in energy if known_cell == cell}
    signoff = group_power(rows, read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"), macro_pins),
                          energy, access, tree)
    if abs(signoff["all"] - figures["power_mw"]) > 0.1:
        fail(f"sign-off's instance table sums to {signoff['all']:.3f} mW against its power_mw {figures['power_mw']:.3f}")
    reference = group_power(read_instances(arguments.reference[0]), read_pin_rates(arguments.reference[1]),
                            energy, access, tree)
    other = group_power(read_instances(arguments.other[0]), read_pin_rates(arguments.other[1]), energy, access, tree)

    seed = arguments.seed
    print(f"Power by group of level {report.get('name', '?')} at TT, mW. Sign-off's figure is its instance table of "
          f"the workload run with seed 1 (power_mw {figures['power_mw']:.2f}); the own figures come from the "
          f"final netlist's workload runs with seeds 1 and {seed}, timed on the final layout's TT parasitics.")
    print()
    table = []
    for key in signoff:
        difference = other[key] - reference[key]
        share = f"{100.0 * difference / reference[key]:+.1f}%" if reference[key] > 0.0005 else ""
        table.append([key, f"{signoff[key]:.3f}", f"{reference[key]:.3f}", f"{other[key]:.3f}",
                      f"{difference:+.3f}", share])
    print(rst_table(["group", "seed 1, sign-off", "seed 1, own", f"seed {seed}, own", f"seed {seed} - seed 1",
                     "change"], table))
    print()

    duty = read_duty(arguments.reference[2])
    duty_other = read_duty(arguments.other[2])
    print(f"Enable duty of the memory clock gates over each whole run, seeds 1 and {seed}")
    print()
    table = [[gate, f"{duty[gate]:.5f}", f"{duty_other[gate]:.5f}", f"{duty_other[gate] - duty[gate]:+.5f}"]
             for gate in GATES]
    print(rst_table(["gate", "seed 1", f"seed {seed}", "difference"], table))
    print()

    gap = reference["all"] - signoff["all"]
    print(f"The own script reads {reference['all']:.2f} mW on seed 1 against sign-off's {signoff['all']:.2f} mW "
          f"({gap:+.2f} mW), and {other['all']:.2f} mW on seed {seed} ({other['all'] - reference['all']:+.3f} mW "
          f"from its own seed 1).")


if __name__ == "__main__":
    main()
