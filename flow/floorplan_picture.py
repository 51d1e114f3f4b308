"""Draws the final layout's floorplan without routing: macros by group, cells by unit and pins by interface."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units in legend order, with their top-level instances
UNITS = [
    ("ingress", 0x1F77B4, ["u_ingress"]),
    ("decoder and job queue", 0xFF7F0E, ["u_decoder"]),
    ("sequencers", 0x2CA02C, ["u_seq0", "u_seq1"]),
    ("schedulers", 0xD62728, ["u_sched0", "u_sched1"]),
    ("broadcast", 0x9467BD, ["u_bcast"]),
    ("collector", 0x17BECF, ["u_collector"]),
    ("egress", 0xE377C2, ["u_egress"]),
    ("ring", 0xBCBD22, ["u_ring_node", "u_regs"]),
    ("spare cells", 0x000000, []),
    ("spare cells taken by the ECO", 0xFF00FF, []),
    ("clock tree, scan and other", 0xA0A0A0, []),
]
SPARE = len(UNITS) - 3
USED = len(UNITS) - 2
OTHER = len(UNITS) - 1
UNIT_OF_BLOCK = {block: index for index, (_, _, blocks) in enumerate(UNITS) for block in blocks}

MACRO_GROUPS = {
    "fakeram_256x128": ("vector memories", "vector", 0xFFF2CC),
    "fakeram7_256x256": ("vector memories", "vector", 0xFFF2CC),
    "fakeram_256x64": ("micro-op memories", "micro-op", 0xE2F0D9),
    "fakeregfile_128x64": ("partial-sum memories", "psum", 0xDEEBF7),
    "fakeregfile_64x64": ("ingress memories", "ingress", 0xFBE5D6),
}

PIN_GROUPS = [
    ("host", 0x1F4E9C, re.compile(r"host_")),
    ("DFI", 0xC0392B, re.compile(r"dfi\d_")),
    ("ring", 0x7D8C00, re.compile(r"ring_")),
    ("scan", 0x6C3483, re.compile(r"scan_")),
    ("clocks and resets", 0x000000, re.compile(r"(ck|rst)_")),
]
PORT_OTHER = {"scan", "clocks and resets"}

# Clock and scan pins join every unit, so they take no part in the vote.
GLOBAL_PINS = {"CLK", "GCLK", "SE", "SI", "clk", "wclk", "rclk"}
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")


def section(text, name, statement):
    start = text.index(f"\n{name} ")
    body = text[start:text.index(f"\nEND {name}", start)]
    declared = int(re.match(rf"\n{name} (\d+)", body).group(1))
    matches = list(re.finditer(statement, body, re.M | re.S))
    if len(matches) != declared:
        sys.exit(f"floorplan_picture: {len(matches)} of the {declared} {name} read")
    return matches


def pin_group(name):
    return next((index for index, (_, _, pattern) in enumerate(PIN_GROUPS) if pattern.match(name)), None)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the masters' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="in pixels")
    parser.add_argument("--used", help="an ECO's list of the spare cells that it takes, the instance first on each line")
    parser.add_argument("--nets", help="an ECO's list of the nets that it routes again, drawn with their wires")
    parser.add_argument("--congestion", help="a global route's congestion report, whose gcell edges over the "
                        "router's reserve are marked")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split()[0] for line in pathlib.Path(args.used).read_text().splitlines() if line.strip()}

    masters, sites = read_lef(args.lef)
    text = pathlib.Path(args.def_file).read_text()
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    # core from the rows
    core = [float("inf"), float("inf"), 0.0, 0.0]
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = int(x) / dbu, int(y) / dbu
        core = [min(core[0], x), min(core[1], y),
                max(core[2], x + int(count) * int(step) / dbu), max(core[3], y + sites[site][1])]

    # placed cells and macros
    names = []
    boxes = []
    macros = []
    component = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in section(text, "COMPONENTS", component):
        name, master, x, y, orient = match.groups()
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in masters:
            sys.exit(f"floorplan_picture: no LEF for master {master}")
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        if kind == "BLOCK":
            if master not in MACRO_GROUPS:
                sys.exit(f"floorplan_picture: macro {name} of master {master} is in no group")
            macros.append((len(names), master))
        names.append(name)
        boxes.append((x, y, x + width, y + height))
    index_of = {name: index for index, name in enumerate(names)}

    # signal pins
    pins = []
    for match in section(text, "PINS", r"^\s*- (\S+) \+ NET \S+(.*?);"):
        name, body = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        group = pin_group(name)
        if place is None or group is None:
            sys.exit(f"floorplan_picture: pin {name} is unplaced or in no interface")
        pins.append((name, group, int(place.group(1)) / dbu, int(place.group(2)) / dbu))

    # Registers and macros keep the RTL's hierarchical names and go by their
    # top-level instance. Cells on the nets of the clock, reset and scan
    # ports, and cells on clock nets alone (the clock tree), are other.
    # Every remaining cell takes the unit that most of its neighbours belong
    # to, a neighbour being a cell on one of its signal nets, counted once per
    # shared net. The vote runs first in waves outward from the named cells,
    # each cell counting only neighbours assigned before it, and is then
    # repeated over all of them with the latest units until no cell changes.
    # A cell that no vote reaches is other.
    unit = [-1] * len(names)
    fixed = [False] * len(names)
    for index, name in enumerate(names):
        block = re.match(r"(u_\w+?)[.\\]", name)
        if name.startswith("spare_"):
            unit[index] = USED if name in used else SPARE
            fixed[index] = True
        elif block:
            unit[index] = UNIT_OF_BLOCK.get(block.group(1), OTHER)
            fixed[index] = True
    named = sum(fixed)

    members = []
    cell_nets = collections.defaultdict(list)
    off_clock = [False] * len(names)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for match in section(text, "NETS", r"^\s*- \S+((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(?:\+ USE (\w+))?"):
        connections = [(instance, pin) for instance, pin in connection.findall(match.group(1))
                       if instance == "PIN" or instance in index_of]
        ports = {pin_group(pin) for instance, pin in connections if instance == "PIN"}
        if any(group is not None and PIN_GROUPS[group][0] in PORT_OTHER for group in ports):
            for instance, _ in connections:
                if instance != "PIN" and not fixed[index_of[instance]]:
                    unit[index_of[instance]] = OTHER
                    fixed[index_of[instance]] = True
        if match.group(2) == "CLOCK":
            continue
        voters = list(dict.fromkeys(index_of[instance] for instance, pin in connections
                                    if instance != "PIN" and pin not in GLOBAL_PINS))
        for index in voters:
            off_clock[index] = True
            cell_nets[index].append(len(members))
        members.append(voters)
    missing = used - {names[index] for index in range(len(names)) if unit[index] == USED}
    if missing:
        sys.exit(f"floorplan_picture: used spare cells not in the layout: {sorted(missing)}")
    for index in range(len(names)):
        if not fixed[index] and not off_clock[index]:
            unit[index] = OTHER
            fixed[index] = True
    free = [index for index in range(len(names)) if not fixed[index]]

    def vote(index, current):
        votes = [0] * len(UNITS)
        for net in cell_nets[index]:
            for neighbour in members[net]:
                if neighbour != index and current[neighbour] >= 0 and current[neighbour] not in (SPARE, USED):
                    votes[current[neighbour]] += 1
        return max(range(len(UNITS)), key=lambda candidate: (votes[candidate], candidate == unit[index])), votes

    waves = 0
    changed = True
    while changed:
        changed = False
        assigned = list(unit)
        for index in (index for index in free if assigned[index] < 0):
            best, votes = vote(index, assigned)
            if votes[best] > 0:
                unit[index] = best
                changed = True
        waves += changed

    passes = 0
    changed = True
    while changed and passes < 50:
        passes += 1
        changed = False
        for index in free:
            best, votes = vote(index, unit)
            if votes[best] > 0 and best != unit[index]:
                unit[index] = best
                changed = True
    if changed:
        sys.exit(f"floorplan_picture: the vote did not settle in {passes} passes")
    unreached = sum(1 for index in free if unit[index] < 0)
    for index in free:
        if unit[index] < 0:
            unit[index] = OTHER

    # counts
    macro_indices = {index for index, _ in macros}
    counts = collections.Counter(unit[index] for index in range(len(names)) if index not in macro_indices)
    voted_counts = collections.Counter(unit[index] for index in free)
    print(f"floorplan_picture: {len(names) - len(macros)} standard cells, {named - len(macros)} by name,"
          f" {len(names) - named - len(free)} clock tree or port cells, {len(free)} by vote"
          f" ({waves} waves, {passes} passes), {unreached} reached by no vote")
    print(f"{'unit':<28} {'cells':>7} {'by vote':>8}")
    for index, (unit_name, _, _) in enumerate(UNITS):
        print(f"{unit_name:<28} {counts[index]:>7} {voted_counts[index]:>8}")
    macro_counts = collections.Counter(master for _, master in macros)
    for master, (group_name, _, _) in MACRO_GROUPS.items():
        print(f"{group_name:<28} {macro_counts[master]:>7} {master}")

    # layers, drawn in order
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    styles = []

    def layer(color, fill=True, width=1, style=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, color, fill, width, style))
        return top.shapes(index)

    macro_fills = {master: layer(color) for master, (_, _, color) in MACRO_GROUPS.items()}
    cell_layers = [layer(color) for _, color, _ in UNITS]
    macro_frames = layer(0x303030, fill=False, width=2)
    core_frame = layer(0x808080, fill=False, style=2)
    die_frame = layer(0x000000, fill=False, width=2)
    pin_layers = [layer(color) for _, color, _ in PIN_GROUPS]
    wire_layer = layer(0xFF00FF)
    congestion_layer = layer(0xFF0000, fill=False, width=3)
    # Texts take the view's text colour. Their layer is white, so that the
    # origin mark that the view draws at every text is not seen.
    text_layer = layer(0xFFFFFF, fill=False)

    def label(string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter, rotation=db.DTrans.R0):
        text = db.DText(string, db.DTrans(rotation, x, y))
        text.size = size
        text.halign = halign
        text.valign = valign
        text_layer.insert(text)

    # cells and macros
    for index, box in enumerate(boxes):
        if index not in macro_indices:
            cell_layers[unit[index]].insert(db.DBox(*box))
    for index, master in macros:
        box = db.DBox(*boxes[index])
        macro_fills[master].insert(box)
        macro_frames.insert(box)
        number = ".".join(re.findall(r"\d+", names[index]))
        label(f"{MACRO_GROUPS[master][1]} {number}", box.center().x, box.center().y, 3.2,
              db.HAlign.HAlignCenter, db.VAlign.VAlignCenter, db.DTrans.R90)

    # Used spares are drawn with a margin round them, and the rerouted nets as
    # their wires' centre lines, so that both stand out at the picture's scale.
    for index in range(len(names)):
        if unit[index] == USED:
            cell_layers[USED].insert(db.DBox(*boxes[index]).enlarged(1.2, 1.2))
    # A gcell edge is about half a micron, so each is marked by a square of 3 um.
    congested = []
    if args.congestion:
        report = pathlib.Path(args.congestion).read_text()
        congested = [[float(value) for value in match] for match in
                     re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report)]
        if report.count("violation type") != len(congested):
            sys.exit(f"floorplan_picture: {args.congestion} has entries without a box")
        for x0, y0, x1, y1 in congested:
            centre = db.DBox(x0, y0, x1, y1).center()
            congestion_layer.insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))
    rerouted = []
    if args.nets:
        rerouted = [name for name in pathlib.Path(args.nets).read_text().split() if name]
        entries = {match.group(1): match.group(2) for match in
                   section(text, "NETS", r"^\s*- (\S+)(.*?;)\s*$")}
        for net in rerouted:
            if net not in entries or "+ ROUTED" not in entries[net]:
                sys.exit(f"floorplan_picture: net {net} has no wiring in the DEF")
            routing = entries[net].split("+ ROUTED", 1)[1]
            for segment in re.split(r"\bNEW\b", routing):
                point = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0]):
                    x = point[0] if x == "*" else int(x) / dbu
                    y = point[1] if y == "*" else int(y) / dbu
                    if point is not None and (x, y) != point:
                        wire_layer.insert(db.DPath([db.DPoint(*point), db.DPoint(x, y)], 0.8))
                    point = (x, y)

    core_frame.insert(db.DBox(*core))
    die_frame.insert(db.DBox(*die))

    # Pins are drawn as marks outside the die edge, clock and reset pins
    # larger, because they would be lost among the buses.
    sides = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, group, x, y in pins:
        size, tick = (0.5, 4.0) if PIN_GROUPS[group][0] == "clocks and resets" else (0.15, 2.5)
        side = min([(y - die[1], "south"), (die[3] - y, "north"), (x - die[0], "west"), (die[2] - x, "east")])[1]
        marks = {
            "south": db.DBox(x - size, die[1] - tick, x + size, die[1]),
            "north": db.DBox(x - size, die[3], x + size, die[3] + tick),
            "west": db.DBox(die[0] - tick, y - size, die[0], y + size),
            "east": db.DBox(die[2], y - size, die[2] + tick, y + size),
        }
        pin_layers[group].insert(marks[side])
        sides[side][group].append(name)

    # edge labels
    gap = 5.0
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    placement = {
        "north": (middle[0], die[3] + gap, db.VAlign.VAlignBottom, db.DTrans.R0),
        "south": (middle[0], die[1] - gap, db.VAlign.VAlignTop, db.DTrans.R0),
        "west": (die[0] - gap, middle[1], db.VAlign.VAlignBottom, db.DTrans.R90),
        "east": (die[2] + gap, middle[1], db.VAlign.VAlignTop, db.DTrans.R90),
    }
    for side, groups in sides.items():
        interfaces = []
        for group, pin_names in sorted(groups.items(), key=lambda item: -len(item[1])):
            few = PIN_GROUPS[group][0] == "clocks and resets" and len(pin_names) <= 2
            interfaces.append(" and ".join(pin_names) if few else PIN_GROUPS[group][0])
        interfaces = ", ".join(interfaces)
        x, y, valign, rotation = placement[side]
        label(f"{side} edge: {interfaces}", x, y, 3.4, db.HAlign.HAlignCenter, valign, rotation)

    left = die[0] - 14
    title = f"{design}, final layout: floorplan with routing and supply mesh hidden"
    if rerouted:
        title += ", the ECO's nets drawn"
    label(title, left, die[3] + 14, 4.4,
          valign=db.VAlign.VAlignBottom)

    # legend
    x0 = die[2] + 9
    x1 = x0 + 112
    row = 5.4
    y = die[3] - 1

    def heading(string):
        nonlocal y
        label(string, x0, y, 4.2)
        y -= row

    def entry(string, count, swatches, note=None):
        nonlocal y
        for shapes in swatches:
            shapes.insert(db.DBox(x0, y - 1.8, x0 + 5, y + 1.8))
        label(string, x0 + 7, y, 3.8)
        label(f"{count:,}", x1, y, 3.8, db.HAlign.HAlignRight)
        if note:
            label(note, x0 + 7, y - 4.6, 3.3)
            y -= 4.6
        y -= row

    heading("standard cells by unit")
    for index, (name, _, _) in enumerate(UNITS):
        if index not in (SPARE, USED) or counts[index]:
            entry(name, counts[index], [cell_layers[index]])
    if rerouted:
        entry("nets routed by the ECO", len(rerouted), [wire_layer])
    if args.congestion:
        entry("gcell edges over the reserve", len(congested), [congestion_layer],
              pathlib.Path(args.congestion).name)
    y -= row / 2
    heading("macros")
    for master, (name, _, _) in MACRO_GROUPS.items():
        if macro_counts[master]:
            entry(name, macro_counts[master], [macro_fills[master], macro_frames], master)
    y -= row / 2
    heading("pins")
    pin_counts = collections.Counter(group for _, group, _, _ in pins)
    for group, (name, _, _) in enumerate(PIN_GROUPS):
        entry(name, pin_counts[group], [pin_layers[group]])

    # picture
    view = lay.LayoutView()
    for option, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                          ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", "#000000")]:
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color, fill, width, style in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0 if fill else 1
        node.width = width
        node.line_style = style
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = db.DBox(left - 2, min(die[1] - 12, y), x1 + 4, die[3] + 21)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)
    print(f"floorplan_picture: {args.out} written, {args.width} x {height} px")


if __name__ == "__main__":
    main()
