#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
HOLD = re.compile(r"^hold[0-9]+$")
CLOCK_PORTS = ["ck_core", "ck_host", "ck_ring", "ck_scan"]
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}

# memory groups, each with the gate of release 3.1 that each clock pin sits behind
MEMORIES = [
    (re.compile(r"^u_bcast\.u_vec_ram\.g_macro\[\d\]\.u_mem$"), "input vectors",
     {"clk": ("vectors enable", "ck_core")}),
    (re.compile(r"^u_seq([01])\.u_uop_ram\.u_mem$"), "micro-ops",
     {"clk": ("micro-op {0} enable", "ck_core")}),
    (re.compile(r"^u_collector\.g_bank\[([01])\]\.u_psum\.g_macro\[\d\]\.u_mem$"), "partial sums",
     {"rclk": ("partial-sum bank {0} read", "ck_core"), "wclk": ("partial-sum bank {0} write", "ck_core")}),
    (re.compile(r"^u_ingress\.u_fifo\.g_macro\[\d\]\.u_mem$"), "host ingress",
     {"rclk": ("ingress read", "ck_core"), "wclk": ("ingress write", "ck_host")}),
]
GATES = ["vectors enable", "micro-op 0 enable", "micro-op 1 enable", "partial-sum bank 0 read", "partial-sum bank 0 write",
         "partial-sum bank 1 read", "partial-sum bank 1 write", "ingress write", "ingress read"]


# register groups that load on an enable, with the monitor that measures it on the workload and the
# gates they would take (the adders one per stage, opened by the stage's valid)
CANDIDATES = [
    ("collector adders, eight lanes", r"^u_collector\.g_lane\[\d+\]\.u_add\.", "u_collector.u_addend_gate", 4),
    ("broadcast low half", r"^u_bcast\.low_half\[", "u_bcast.u_low_half_duty", 1),
    ("broadcast high half 0", r"^u_bcast\.high_half\[0\]", "u_bcast.u_high_half0_duty", 1),
    ("broadcast high half 1", r"^u_bcast\.high_half\[1\]", "u_bcast.u_high_half1_duty", 1),
    ("write data 0", r"^u_bcast\.dfi0_wrdata\[", "u_bcast.u_wrdata0_duty", 1),
    ("write data 1", r"^u_bcast\.dfi1_wrdata\[", "u_bcast.u_wrdata1_duty", 1),
    ("read data ports 0", r"^u_collector\.u_return0\.port_data\[", "u_collector.u_return0.u_port_data_duty", 1),
    ("read data ports 1", r"^u_collector\.u_return1\.port_data\[", "u_collector.u_return1.u_port_data_duty", 1),
]


def candidate(name):
    for label, pattern, monitor, gates in CANDIDATES:
        if re.match(pattern, name):
            return label
    return None


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header} in {path}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *[float(value) * 1e3 for value in fields[2:]]))
    return rows


def clock_pin_energy(paths):
    # pJ per transition of each clock pin, from the macro views; the tables are flat in slew
    energy = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M).group(1)
        for pin, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if "clock : true" not in body:
                continue
            tables = [[float(value) for value in values.split(",")]
                      for values in re.findall(r"values\s*\(\s*\"([^\"]*)\"", body)]
            if len(tables) != 2 or any(min(table) != max(table) for table in tables):
                fail(f"{path}: clock pin {pin} has no flat rise and fall table")
            energy[(cell, pin)] = (tables[0][0] + tables[1][0]) / 2.0
    return energy


def read_activity(path, names):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    rates[name] = float(match.group(2))
    return rates


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"no instances in {path}")
    return instances


def trace_clocks(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    tree = {}
    sinks = {}
    stray = collections.Counter()
    pending = [(port, port, False) for port in CLOCK_PORTS]
    while pending:
        net, clock, gated = pending.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            output = None
            if pin in OUTPUTS and not MACRO.match(cell):
                continue
            if BUFFER.match(cell) and pin == "A":
                output = "Y"
            elif GATE.match(cell) and pin == "CLK":
                output = "GCLK"
            elif cell.startswith("AO22") and name.endswith("clk_mux.u_mux"):
                # the scan clock ends at the mux, so that every sink is counted under its own clock
                if pin != "A1":
                    continue
                output = "Y"
            elif (REGISTER.match(cell) and pin == "CLK") or MACRO.match(cell):
                sinks[(name, pin)] = (clock, gated, net)
                continue
            else:
                stray[cell] += 1
                continue
            if name in tree:
                continue
            driven = instances[name][1].get(output)
            tree[name] = (clock, gated, driven)
            pending.append((driven, clock, gated or bool(GATE.match(cell))))
    return tree, sinks, loads, stray


def memory_group(instance, pin):
    for pattern, group, pins in MEMORIES:
        match = pattern.match(instance)
        if match and pin in pins:
            gate, clock = pins[pin]
            return group, gate.format(*match.groups()), clock
    return None


def subtree_gates(tree, sinks, loads, instances):
    # the clock pins of each memory gate below each tree cell, and whether any register hangs there too
    below = {}

    def visit(name):
        if name in below:
            return below[name]
        counts = collections.Counter()
        net = tree[name][2]
        for load, pin in loads.get(net, []):
            if load in tree and load != name:
                counts.update(visit(load))
            elif (load, pin) in sinks:
                group = memory_group(load, pin)
                counts[group[1] if group else candidate(load) or "registers"] += 1
        below[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    for name in tree:
        visit(name)
    return below


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power by group, from sign-off's power/instances.tsv")
    parser.add_argument("signoff", help="sign-off folder of the level, holding power/ and activity/")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--duty", help="enable duty table of release 3.1's gates")
    parser.add_argument("--gates", help="power table of release 3.1's gates")
    parser.add_argument("--limits", help="limits file with the access power per macro")
    parser.add_argument("--run", help="name of the run that wrote the table")
    parser.add_argument("--candidates", type=float, default=0.5, help="least saving in mW to list a register group")
    arguments = parser.parse_args()

    power = os.path.join(arguments.signoff, "power")
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    level = report.get("name", "?")
    report = report["figures"]
    rows = read_instances(os.path.join(power, "instances.tsv"))
    energy = clock_pin_energy(sorted(os.path.join(power, name) for name in os.listdir(power)
                                     if re.match(r"macro\d+\.lib$", name)))
    macro_names = {name: cell for name, cell, *_ in rows if MACRO.match(cell)}
    rates = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"),
                          {f"{name}.{pin}" for name, cell in macro_names.items()
                           for known_cell, pin in energy if known_cell == cell})
    access = {}
    if arguments.limits:
        text = open(arguments.limits).read()
        section = re.search(r"^\[power\.macro_mw\]\n(.*?)(?:\n\[|\Z)", text, re.M | re.S).group(1)
        access = {cell: float(value) for cell, value in re.findall(r"^(\w+)\s*=\s*([0-9.]+)", section, re.M)}
    instances = read_netlist(arguments.netlist)
    tree, sinks, loads, stray = trace_clocks(instances)
    below = subtree_gates(tree, sinks, loads, instances)

    # macros by group and clock pin
    pin_power = collections.defaultdict(float)
    pin_count = collections.Counter()
    gate_of = {}
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if not MACRO.match(cell):
            continue
        clock_part = 0.0
        matched = False
        for (known_cell, pin), pin_energy in energy.items():
            if known_cell != cell:
                continue
            found = memory_group(name, pin)
            if found is None:
                fail(f"macro {name} pin {pin} is in no memory group")
            group, gate, clock = found
            key = f"{name}.{pin}"
            if key not in rates:
                fail(f"no activity for {key}")
            milliwatts = pin_energy * rates[key] * 1e-9
            pin_power[(group, pin, clock, gate)] += milliwatts
            pin_count[(group, pin, clock, gate)] += 1
            clock_part += milliwatts
            matched = True
        if not matched:
            fail(f"no clock pin view for {cell}")
        if clock_part > internal + 1e-6:
            fail(f"{name}: clock pins take {clock_part:.4f} mW of {internal:.4f} mW internal")
        groups[group]["signal pins"] += internal - clock_part + switching
        groups[group]["leakage"] += leakage
        groups[group]["access"] += access.get(cell, 0.0)
        groups[group]["count"] += 1

    # cells by kind
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    tree_power = {}
    registers = {}
    power_rows = {row[0]: row for row in rows}
    for name, cell, internal, switching, leakage, total in rows:
        if MACRO.match(cell):
            continue
        if PHYSICAL.match(cell):
            kind = "fill, taps and decaps"
        elif name.startswith("spare_"):
            kind = "spares"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif name in tree:
            kind = "clock tree"
            tree_power[name] = total
        elif REGISTER.match(cell):
            kind = "registers"
            registers[name] = (cell, total)
        else:
            kind = "logic"
        entry = cells[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value

    print(f"Power by group of level {level} at TT on its workload of {report['workload_ns']:.0f} ns, "
          f"from sign-off's instance table {os.path.abspath(os.path.join(power, 'instances.tsv'))}"
          f"{' of run ' + arguments.run if arguments.run else ''}. Sign-off reads power_mw {report['power_mw']:.2f}.")
    print()

    print("Macro clock pins")
    print()
    table = []
    clock_total = 0.0
    for (group, pin, clock, gate), milliwatts in sorted(pin_power.items(), key=lambda item: GATES.index(item[0][3])):
        table.append([group, gate, f"{pin_count[(group, pin, clock, gate)]} {pin}", clock, f"{milliwatts:.2f}"])
        clock_total += milliwatts
    table.append(["all", "", str(sum(pin_count.values())), "", f"{clock_total:.2f}"])
    print(rst_table(["group", "gate in release 3.1", "pins", "clock", "mW"], table))
    print()

    print("Macros other than their clock pins")
    print()
    table = []
    sums = collections.defaultdict(float)
    for group in ["input vectors", "micro-ops", "partial sums", "host ingress"]:
        values = groups[group]
        table.append([group, str(int(values["count"])), f"{values['access']:.2f}", f"{values['leakage']:.3f}",
                      f"{values['signal pins']:.3f}"])
        for key in ("access", "leakage", "signal pins"):
            sums[key] += values[key]
    count = sum(int(groups[group]["count"]) for group in ["input vectors", "micro-ops", "partial sums", "host ingress"])
    table.append(["all", str(count), f"{sums['access']:.2f}", f"{sums['leakage']:.3f}", f"{sums['signal pins']:.3f}"])
    print(rst_table(["group", "macros", "access (macro_mw)", "leakage", "signal pins"], table))
    print()

    print("Cells")
    print()
    table = []
    cell_total = 0.0
    for kind in ["clock tree", "registers", "logic", "hold buffers", "spares", "fill, taps and decaps"]:
        count, internal, switching, leakage, total = cells[kind]
        table.append([kind, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
        cell_total += total
    table.append(["all", str(sum(entry[0] for entry in cells.values())), "", "", "", f"{cell_total:.3f}"])
    print(rst_table(["kind", "cells", "internal", "switching", "leakage", "total mW"], table))
    print()

    macro_total = clock_total + sums["access"] + sums["leakage"] + sums["signal pins"]
    grand = macro_total + cell_total
    print("Sum")
    print()
    table = [["macro clock pins", f"{clock_total:.3f}"], ["macro access power", f"{sums['access']:.3f}"],
             ["macro leakage", f"{sums['leakage']:.3f}"], ["macro signal pins", f"{sums['signal pins']:.3f}"],
             ["cells", f"{cell_total:.3f}"], ["sum", f"{grand:.3f}"],
             ["sign-off power_mw", f"{report['power_mw']:.3f}"], ["sign-off macro_power_mw", f"{report['macro_power_mw']:.3f}"]]
    print(rst_table(["part", "mW"], table))
    print()
    if abs(grand - report["power_mw"]) > 0.1:
        fail(f"groups sum to {grand:.3f} mW against sign-off's {report['power_mw']:.3f} mW")
    if abs(macro_total - report["macro_power_mw"]) > 0.1:
        fail(f"macros sum to {macro_total:.3f} mW against sign-off's {report['macro_power_mw']:.3f} mW")
    if stray:
        print("Cells fed by a clock net and not part of the tree: " +
              ", ".join(f"{count} {cell}" for cell, count in sorted(stray.items())))
        print()

    # tree cells whose every sink is behind one memory gate, or spread over several
    branch = collections.defaultdict(float)
    shared = 0.0
    for name, milliwatts in tree_power.items():
        counts = below.get(name, {})
        if len(counts) == 1 and next(iter(counts)) in [label for label, *_ in CANDIDATES]:
            branch[next(iter(counts))] += milliwatts
        elif counts and "registers" not in counts and not any(candidate_label in counts for candidate_label, *_ in CANDIDATES):
            pins = sum(counts.values())
            for gate, count in counts.items():
                branch[gate] += milliwatts * count / pins
        else:
            shared += milliwatts
    print("Clock tree cells by what they drive")
    print()
    table = [[gate, f"{branch[gate]:.3f}"] for gate in GATES]
    table += [[label, f"{branch[label]:.3f}"] for label, *_ in CANDIDATES]
    table.append(["registers or mixed", f"{shared:.3f}"])
    print(rst_table(["memory gate or register group", "mW"], table))
    print()

    # ungated register groups
    by_group = collections.defaultdict(lambda: [0, 0.0])
    for (name, pin), (clock, gated, net) in sinks.items():
        if name not in registers:
            continue
        key = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+$", "", name))
        key = re.sub(r"(\.[^.]*)$", "", key) if "." in key else key
        key = f"{key} ({clock}, {'gated' if gated else 'ungated'})"
        by_group[key][0] += 1
        by_group[key][1] += registers[name][1]
    print("Register groups above 0.2 mW")
    print()
    table = [[key, str(count), f"{milliwatts:.3f}"]
             for key, (count, milliwatts) in sorted(by_group.items(), key=lambda item: -item[1][1]) if milliwatts >= 0.2]
    print(rst_table(["module (clock)", "flops", "mW"], table))
    print()

    if not arguments.duty:
        return
    duty = {}
    with open(arguments.duty) as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        for record in reader:
            if record["name"] in GATES:
                duty[record["name"]] = float(record["window_duty"])
            duty[record["gate"]] = float(record["window_duty"])
    missing = [gate for gate in GATES if gate not in duty]
    if missing:
        fail(f"no enable duty for {', '.join(missing)} in {arguments.duty}")
    gate_power = {}
    if arguments.gates:
        with open(arguments.gates) as handle:
            for record in csv.DictReader(handle, delimiter="\t"):
                gate_power[record["gate"]] = (record["cell"], float(record["load_ff"]), float(record["mw"]),
                                              float(record["lower_mw"]))
    missing = [gate for gate in GATES if gate not in gate_power]
    if missing:
        fail(f"no gate power for {', '.join(missing)}")

    print("Release 3.1 from the measured duty")
    print()
    table = []
    saved_pins = saved_tree = added = added_lower = 0.0
    for gate in GATES:
        pins = sum(value for key, value in pin_power.items() if key[3] == gate)
        pin_saving = pins * (1.0 - duty[gate])
        tree_saving = branch[gate] * (1.0 - duty[gate])
        cell, load, milliwatts, lower = gate_power[gate]
        added_lower += lower
        table.append([gate, f"{duty[gate]:.4f}", f"{pins:.2f}", f"{pin_saving:.2f}", f"{tree_saving:.3f}",
                      f"{cell} at {load:.0f} fF", f"{milliwatts:.4f}"])
        saved_pins += pin_saving
        saved_tree += tree_saving
        added += milliwatts
    table.append(["all", "", f"{clock_total:.2f}", f"{saved_pins:.2f}", f"{saved_tree:.3f}", "", f"{added:.3f}"])
    print(rst_table(["gate", "duty", "pins now mW", "pins saved", "tree saved", "gate cell", "gate mW"], table))
    print()
    estimate = report["power_mw"] - saved_pins - saved_tree + added
    table = [["release 3.0 (sign-off)", f"{report['power_mw']:.2f}"], ["macro clock pins saved", f"-{saved_pins:.2f}"],
             ["clock tree behind the gates saved", f"-{saved_tree:.2f}"], ["nine gates", f"+{added:.3f}"],
             ["release 3.1 estimate", f"{estimate:.2f}"], ["5% band", f"{estimate * 0.95:.2f} to {estimate * 1.05:.2f}"]]
    print(rst_table(["part", "mW"], table))
    print()
    print(f"The gates are taken at the larger size and load in the table; at the smaller they take {added_lower:.3f} mW.")
    print()

    print(f"Register groups that further gating could save at least {arguments.candidates} mW on")
    print()
    flops = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, total) in registers.items():
        label = candidate(name)
        if label:
            flops[label][0] += 1
            flops[label][1] += next(row[2] for row in [power_rows[name]])
    table = []
    families = collections.defaultdict(lambda: [0, 0.0, 0])
    for label, pattern, monitor, gates in CANDIDATES:
        if monitor not in duty:
            fail(f"no duty for {monitor} in {arguments.duty}")
        count, internal = flops[label]
        saving = (internal + branch[label]) * (1.0 - duty[monitor])
        table.append([label, str(count), f"{internal:.3f}", f"{branch[label]:.3f}", f"{duty[monitor]:.4f}",
                      f"{saving:.2f}"])
        family = re.sub(r" [01]$", "", label).replace(" low half", "").replace(" high half", "")
        family = {"broadcast": "broadcast staging", "write data": "broadcast staging"}.get(family, family)
        families[family][0] += count
        families[family][1] += saving
        families[family][2] += gates
    print(rst_table(["register", "flops", "flop internal mW", "own tree mW", "enable duty", "saving mW"], table))
    print()
    table = [[family, str(gates), str(count), f"{saving:.2f}", "yes" if saving >= arguments.candidates else "no"]
             for family, (count, saving, gates) in families.items()]
    table.append(["all", str(sum(entry[2] for entry in families.values())),
                  str(sum(entry[0] for entry in families.values())),
                  f"{sum(entry[1] for entry in families.values()):.2f}", ""])
    print(rst_table(["group", "gates", "flops", "saving mW", f"at least {arguments.candidates} mW"], table))


if __name__ == "__main__":
    main()
