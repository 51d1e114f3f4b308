#!/usr/bin/env python3
"""Cell changes of a functional ECO, from the resynthesized netlist against the released layout's netlist.

Both netlists are simulated with random values on every register output, input port and macro output,
in functional mode. A register input, macro input, clock-gate enable or output port whose values differ
is a changed point. Its new logic is copied from the resynthesized netlist, down to nets that the
released netlist already holds with the same values, and the Tcl written here makes those cells and
connections. Random simulation only proposes the patch: equivalence of the patched layout with the
resynthesized netlist is proved by sign-off.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
QUIET_INPUTS = re.compile(r"^scan_(en|mode)$")
MATCH_TRIES = 40


# Liberty: pin directions, output functions, and which cells hold state

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {}, "state": False}
            cell["state"] = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if not brace:
            sys.exit("unbalanced Liberty group")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start:index - 1]


# Liberty function strings, as trees of ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), pins and constants

def parse_function(function, pins):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = ("not", parse_unary())
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token in pins:
            value = ("pin", token)
        else:
            raise ValueError(f"pin {token} in {function}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(function)
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_text(tree[1])} & MASK)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], inputs)})"
    return f"({kind} {smt_text(tree[1], inputs)} {smt_text(tree[2], inputs)})"


# structural Verilog, as synthesis and the layout tools write it

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"no module {top} in {path}")
    netlist = {"inputs": [], "outputs": [], "instances": {}, "aliases": []}
    for statement in split_statements(module.group(1)):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output"):
            netlist[keyword + "s"] += expand_declaration(words[1] if len(words) > 1 else "")
        elif keyword in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            netlist["aliases"].append((net_name(left), net_name(right)))
        elif keyword.startswith("("):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                connection = pin.group(2).strip()
                if connection.startswith("{"):
                    bits = [net_name(bit) for bit in connection.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
                elif connection:
                    pins[pin.group(1)] = net_name(connection)
            netlist["instances"][unescape(name)] = (master, pins)
    return netlist


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def expand_declaration(text):
    match = re.match(r"(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text.strip(), re.S)
    names = [unescape(name) for name in match.group(4).split(",") if name.strip()]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    bits = range(low, high + 1) if high >= low else range(high, low + 1)
    return [f"{name}[{bit}]" for name in names for bit in bits]


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"1'b([01])", text)
    if constant:
        return "1'b" + constant.group(1)
    return unescape(text).replace(" ", "")


# values of every net

def stable_random(key):
    digest = hashlib.sha512(repr(key).encode()).digest()
    return int.from_bytes(digest, "little") & MASK


def smt_symbol(key):
    return "|" + ":".join(str(part) for part in key).replace("|", "_") + "|"


def smt_net(net):
    return re.sub(r"[^A-Za-z0-9_.$]", "_", net) + "_" + hashlib.md5(net.encode()).hexdigest()[:6]


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        alias = {}
        for left, right in netlist["aliases"]:
            alias[left] = right
        self.alias = alias
        for name, (master, pins) in netlist["instances"].items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"{label}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["state"] and "D" in cell["inputs"]:
                self.registers[register_key(name)] = name

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.cells[master]["outputs"]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source_key(self, name, pin, master):
        if master.startswith("fake"):
            return ("macro", name, pin)
        if self.cells[master]["state"]:
            return ("state", register_key(name), pin)
        return None

    def simulate(self):
        values = {"1'b0": 0, "1'b1": MASK}
        self.leaf = {"1'b0": "false", "1'b1": "true"}
        for port in self.netlist["inputs"]:
            if QUIET_INPUTS.match(port):
                values[port] = 0
                self.leaf[port] = "false"
            else:
                values[port] = stable_random(("port", port))
                self.leaf[port] = smt_symbol(("port", port))
        for name, (master, pins) in self.netlist["instances"].items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    key = self.source_key(name, pin, master)
                    if key is not None:
                        values[net] = stable_random(key)
                        self.leaf[net] = smt_symbol(key)
        self.undriven = set()
        self.compiled = {}
        order = []
        state = {}
        for net in list(self.driver):
            if net not in values:
                self.visit(net, values, state, order)
        for net in order:
            name, pin = self.driver[net]
            master, pins = self.netlist["instances"][name]
            inputs = {input_pin: values.get(pins.get(input_pin), 0) for input_pin in self.cells[master]["inputs"]}
            values[net] = self.function(master, pin)(inputs)
        for net in self.undriven:
            self.leaf[net] = "false"
        self.values = values
        return values

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.cells[master]["outputs"][pin]
            if function is None:
                sys.exit(f"{self.label}: {master}.{pin} has no function")
            tree = parse_function(function, self.cells[master]["inputs"])
            self.compiled[key] = eval(f"lambda v: {python_text(tree)}", {"MASK": MASK})
            self.compiled[key].tree = tree
        return self.compiled[key]

    # the cone of a net as SMT definitions, down to the leaves that both netlists share
    def smt(self, net, prefix, lines, defined):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in self.leaf or current in defined:
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist["instances"][name]
            sources = [pins.get(input_pin) for input_pin in self.cells[master]["inputs"]]
            if not done:
                stack.append((current, True))
                stack.extend((source, False) for source in sources if source is not None)
                continue
            inputs = {}
            for input_pin in self.cells[master]["inputs"]:
                source = pins.get(input_pin)
                inputs[input_pin] = self.smt_name(source, prefix) if source is not None else "false"
            lines.append(f"(define-fun {prefix}{smt_net(current)} () Bool "
                         f"{smt_text(self.function(master, pin).tree, inputs)})")
            defined.add(current)
        return self.smt_name(net, prefix)

    # nets of the combinational cone of a net
    def cone(self, net):
        nets = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in self.leaf or current not in self.driver:
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist["instances"][name]
            pending.extend(pins[pin] for pin in self.cells[master]["inputs"] if pin in pins)
        return nets

    def smt_name(self, net, prefix):
        return self.leaf[net] if net in self.leaf else prefix + smt_net(net)

    def visit(self, net, values, state, order):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if current in values or state.get(current):
                continue
            if current not in self.driver:
                values[current] = 0
                self.undriven.add(current)
                continue
            state[current] = 1
            stack.append((current, True))
            name, _ = self.driver[current]
            master, pins = self.netlist["instances"][name]
            for input_pin in self.cells[master]["inputs"]:
                source = pins.get(input_pin)
                if source is not None and source not in values and not state.get(source):
                    stack.append((source, False))
                elif source is not None and state.get(source) == 1:
                    sys.exit(f"{self.label}: combinational loop through {source}")

    # points whose function a change can move: register data, macro and clock-gate inputs, output ports
    def points(self):
        points = {}
        for name, (master, pins) in self.netlist["instances"].items():
            cell = self.cells[master]
            if master.startswith("fake"):
                for pin, net in pins.items():
                    if not self.is_output(master, pin) and not re.search(r"clk", pin, re.I):
                        points[("macro", name, pin)] = net
            elif cell["state"] and "D" in cell["inputs"] and "D" in pins:
                points[("register", register_key(name), "D")] = pins["D"]
            elif cell["state"] and "ENA" in cell["inputs"] and "ENA" in pins:
                points[("gate", name, "ENA")] = pins["ENA"]
        for port in self.netlist["outputs"]:
            if not port.startswith("scan_out"):
                points[("port", port, "")] = self.resolve(port)
        return points


# the patch: new cells from the resynthesized netlist, down to nets that the layout holds

def derive(layout, synthesized, positions):
    changed = []
    layout_points = layout.points()
    synthesized_points = synthesized.points()
    missing = sorted(set(synthesized_points) - set(layout_points))
    extra = sorted(set(layout_points) - set(synthesized_points))
    for point in sorted(set(layout_points) & set(synthesized_points)):
        if layout.values.get(layout_points[point], 0) != synthesized.values.get(synthesized_points[point], 0):
            changed.append(point)

    by_value = {}
    for net, value in layout.values.items():
        if net in layout.driver or net in layout.netlist["inputs"]:
            by_value.setdefault(value, []).append(net)

    cells = []
    nets = {}
    reused = {}
    connections = []

    # where the old logic of the point stands, else the point itself
    def target_position(point):
        old = layout_points[point]
        if old in layout.driver and positions.get(layout.driver[old][0]):
            return positions[layout.driver[old][0]]
        name = layout.registers.get(point[1], point[1]) if point[0] == "register" else point[1]
        return positions.get(name)

    def nearest(candidates, place):
        def distance(net):
            if net in layout.driver:
                spot = positions.get(layout.driver[net][0])
                if spot and place:
                    return abs(spot[0] - place[0]) + abs(spot[1] - place[1])
            return 1 << 60
        return min((distance(net), net) for net in candidates)

    def build(net, place, near):
        value = synthesized.values[net]
        candidates = by_value.get(value, [])
        ranked = sorted(candidates, key=lambda candidate: (candidate not in near, nearest([candidate], place)))
        for layout_net in ranked[:MATCH_TRIES]:
            if prove_equal(layout, layout_net, synthesized, net):
                reused[layout_net] = net
                return layout_net
        if net in nets:
            return nets[net]
        if net not in synthesized.driver:
            sys.exit(f"the resynthesized net {net} has no driver and no match in the layout")
        name, pin = synthesized.driver[net]
        master, pins = synthesized.netlist["instances"][name]
        if synthesized.cells[master]["state"] or master.startswith("fake"):
            sys.exit(f"the patch reaches {name} ({master}), which the layout lacks")
        new_net = f"eco1_net_{len(nets)}"
        nets[net] = new_net
        inputs = {}
        for input_pin in synthesized.cells[master]["inputs"]:
            if input_pin in pins:
                inputs[input_pin] = build(pins[input_pin], place, near)
        cells.append({"name": f"eco1_cell_{len(cells)}", "master": master, "source": name,
                      "inputs": inputs, "output": (pin, new_net), "place": place})
        return new_net

    for point in changed:
        place = target_position(point)
        near = layout.cone(layout_points[point])
        new_net = build(synthesized_points[point], place, near)
        if point[0] == "port":
            sys.exit(f"output port {point[1]} changed; the stage connects only cell pins")
        instance = layout.registers[point[1]] if point[0] == "register" else point[1]
        connections.append({"point": point, "instance": instance, "pin": point[2],
                            "old": layout_points[point], "new": new_net})
    return {"changed": changed, "missing": missing, "extra": extra, "cells": cells,
            "connections": connections, "reused": sorted(reused)}


def prove_equal(layout, layout_net, synthesized, synthesized_net):
    lines = []
    left = layout.smt(layout_net, "l_", lines, set())
    right = synthesized.smt(synthesized_net, "s_", lines, set())
    symbols = sorted(set(re.findall(r"\|[^|]*\|", "\n".join(lines) + left + right)))
    text = "\n".join([f"(declare-const {symbol} Bool)" for symbol in symbols] + lines
                     + [f"(assert (not (= {left} {right})))", "(check-sat)"])
    result = subprocess.run(["z3", "-in", "-T:60"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        print(f"note: no proof for {layout_net} against {synthesized_net} ({answer or result.stderr.strip()})")
    return answer == "unsat"


def read_positions(def_path):
    positions = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return positions


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(patch, path):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]",
             "proc eco_find {kind name} {",
             "  set object [$::block find$kind $name]",
             "  if {$object eq \"NULL\"} {",
             "    error \"eco: the layout has no [string tolower $kind] $name\"",
             "  }",
             "  return $object",
             "}",
             "set eco_cells {}", "set eco_reconnected {}", "set eco_released {}", ""]
    for new_net in sorted({cell["output"][1] for cell in patch["cells"]}, key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"odb::dbNet_create $block {new_net}")
    lines.append("")
    for cell in patch["cells"]:
        lines.append(f"# {cell['name']} from {cell['source']}")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {cell['name']}]")
        lines.append("lappend eco_cells $inst")
        if cell["place"]:
            lines.append(f"$inst setLocation {cell['place'][0]} {cell['place'][1]}")
            lines.append("$inst setPlacementStatus PLACED")
        for pin, net in list(cell["inputs"].items()) + [cell["output"]]:
            lines.append(f"[$inst findITerm {pin}] connect [eco_find Net {tcl_name(net)}]")
        lines.append("")
    for connection in patch["connections"]:
        lines.append(f"# {connection['point'][0]} {connection['point'][1]}")
        lines.append(f"set iterm [[eco_find Inst {tcl_name(connection['instance'])}] findITerm {connection['pin']}]")
        lines.append("lappend eco_released [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_find Net {tcl_name(connection['new'])}]")
        lines.append("lappend eco_reconnected $iterm")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the released layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the released layout's DEF, for positions")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="avocet_pims")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Design(read_netlist(args.layout, args.top), cells, "layout")
    synthesized = Design(read_netlist(args.synth, args.top), cells, "synthesis")
    layout.simulate()
    synthesized.simulate()
    patch = derive(layout, synthesized, read_positions(args.def_path))

    lines = [f"compare points: {len(layout.points())} in the layout, {len(synthesized.points())} resynthesized",
             f"undriven nets: {len(layout.undriven)} in the layout, {len(synthesized.undriven)} resynthesized"]
    for point in patch["missing"]:
        lines.append(f"FAIL  only the resynthesized netlist has {point}")
    for point in patch["extra"]:
        lines.append(f"FAIL  only the layout has {point}")
    for point in patch["changed"]:
        lines.append(f"changed: {point[0]} {point[1]} {point[2]}")
    for cell in patch["cells"]:
        lines.append(f"new cell: {cell['name']} {cell['master']} (from {cell['source']}) "
                     + " ".join(f"{pin}={net}" for pin, net in cell["inputs"].items())
                     + f" {cell['output'][0]}={cell['output'][1]}")
    for connection in patch["connections"]:
        lines.append(f"reconnect: {connection['instance']}/{connection['pin']} from {connection['old']} to {connection['new']}")
    lines.append(f"layout nets reused: {' '.join(patch['reused'])}")
    lines.append(f"summary: {len(patch['changed'])} changed points, {len(patch['cells'])} new cells, "
                 f"{len(patch['connections'])} pins reconnected")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    write_tcl(patch, args.tcl)
    if patch["missing"] or patch["extra"] or not patch["changed"]:
        sys.exit("the netlists do not pair up, or nothing changed")


if __name__ == "__main__":
    main()
