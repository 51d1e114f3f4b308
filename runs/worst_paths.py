#!/usr/bin/env python3
"""Quote the worst setup and hold paths of a sign-off run folder as a reStructuredText excerpt."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FRONTS = {
    "crossings": ("func", "the paths between ck_host and ck_core"),
    "macros": ("func", "the macros' input pins"),
    "scan": ("shift", "the scan shift paths"),
}
HOLD_CORNERS = ("FF", "TT")
TOLERANCE_NS = 0.0005
# The reports print four decimals in ns, so a path from them matches a
# session's to within half of the last digit.
REPORT_TOLERANCE_NS = 0.00006
LONG_PATH = 10


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def ps(value_ns):
    return f"{value_ns * 1000:,.1f}"


def signed_ps(value_ns):
    return ("+" if value_ns >= 0 else "") + ps(value_ns)


def literal(text):
    return f"``{text}``"


# run folder

class Corner:
    def __init__(self, run, mode, corner):
        self.mode = mode
        self.corner = corner
        self.folder = run / "timing" / mode / corner
        self.script = self.folder / "sta.tcl"
        self.sdc = self.folder / "effective.sdc"
        self.facts = self.folder / "sta.tsv"
        for path in (self.script, self.sdc, self.facts):
            require(path.is_file(), f"missing {path}")
        self.read_script(run)

    def read_script(self, run):
        text = self.script.read_text()
        values = {}
        for key in ("here", "odb", "spef", "libs"):
            found = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
            require(found, f"{self.script}: no ::so::{key}")
            values[key] = re.findall(r'"([^"]*)"', found.group(1))
        here = values["here"][0]
        suffix = f"/timing/{self.mode}/{self.corner}"
        require(here.endswith(suffix), f"{self.script}: its folder {here} is not of {self.mode} {self.corner}")
        origin = here[: -len(suffix)]

        # Sign-off names its own files under the folder where it ran, which
        # may since have been copied elsewhere.
        def moved(path):
            return run / path[len(origin) + 1:] if path.startswith(origin + "/") else Path(path)

        self.liberty = [moved(path) for path in values["libs"]]
        require(self.liberty, f"{self.script}: no Liberty files")
        require(values["spef"] and values["spef"][0], f"{self.script}: no SPEF")
        self.spef = moved(values["spef"][0])
        require(values["odb"] and values["odb"][0], f"{self.script}: no layout")
        self.database = moved(values["odb"][0])
        self.netlist = self.database.with_suffix(".v")
        for path in self.liberty + [self.spef, self.netlist]:
            require(path.is_file(), f"missing {path}, which {self.script} reads")
        export = self.database.parent / "export.tcl"
        require(export.is_file(), f"missing {export}")
        top = re.search(r'^set ::so::top "([^"]+)"', export.read_text(), re.M)
        require(top, f"{export}: no top")
        self.top = top.group(1)

    def report(self, check):
        path = self.folder / f"{check}.rpt"
        require(path.is_file(), f"missing {path}")
        paths = read_report(path)
        require(paths, f"{path}: no path in the report")
        return paths


def read_endpoints(path):
    slacks = {"max": {}, "min": {}}
    worst = {}
    macro_pins = set()
    ports = set()
    ended = False
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                side, slack, endpoint, start = fields[1], float(fields[4]), fields[5], fields[6]
                if endpoint not in slacks[side] or slack < slacks[side][endpoint][0]:
                    slacks[side][endpoint] = (slack, start)
            elif kind == "worst":
                worst[fields[1]] = float(fields[2])
            elif kind == "macro_pin":
                macro_pins.add(fields[1])
            elif kind == "port":
                ports.add(fields[1])
            elif kind == "end":
                ended = True
    require(ended, f"{path}: the table ends early")
    for side in ("max", "min"):
        require(slacks[side], f"{path}: no {side} slack")
        require(side in worst, f"{path}: no worst {side} slack")
    return slacks, worst, macro_pins, ports


def read_derates(path):
    derates = {}
    cells = {}
    for line in path.read_text().splitlines():
        found = re.match(r"set_timing_derate (.*)$", line)
        if not found:
            continue
        words = found.group(1)
        side = re.search(r"-(early|late) ([0-9.]+)", words)
        require(side, f"{path}: cannot read {line}")
        cell = re.search(r"get_lib_cells \{?([^}\]]+)", words)
        if cell:
            cells.setdefault(cell.group(1).split("/")[-1], {})[side.group(1)] = float(side.group(2))
        elif "-cell_delay" not in words and "-net_delay" not in words:
            derates[side.group(1)] = float(side.group(2))
    require({"early", "late"} <= set(derates), f"{path}: no early and late derate")
    return derates, cells


# path reports

COLUMNS = ("fanout", "cap", "slew", "delay", "time")
PIN = re.compile(r"^[\^v] (\S+) \(([^)]+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


def read_report(path):
    text = path.read_text()
    chunks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [Report(chunk, path) for chunk in chunks if chunk.startswith("Startpoint: ")]


class Row:
    def __init__(self, line, ends, description_at):
        self.line = line
        self.values = {}
        for token in re.finditer(r"\S+", line[:description_at]):
            for column, end in zip(COLUMNS, ends):
                if token.end() == end:
                    self.values[column] = float(token.group())
        self.description = line[description_at:].strip()
        pin = PIN.match(self.description)
        self.pin = pin.group(1) if pin else None
        self.cell = pin.group(2) if pin else None
        self.instance = None
        if self.pin and self.cell not in ("in", "out"):
            self.instance = self.pin.rsplit("/", 1)[0]

    @property
    def time(self):
        return self.values.get("time")

    @property
    def delay(self):
        return self.values.get("delay", 0.0)

    def named(self, words):
        return self.description.lstrip("^v ").startswith(words)


class Report:
    def __init__(self, text, path):
        self.path = path
        self.lines = text.rstrip("\n").split("\n")
        self.header = {}
        for number, line in enumerate(self.lines):
            found = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if found:
                self.header[found.group(1)] = found.group(2).strip()
                following = self.lines[number + 1].strip() if number + 1 < len(self.lines) else ""
                if found.group(1) in ("Startpoint", "Endpoint") and following.startswith("("):
                    self.header[found.group(1) + " kind"] = following.strip("()")
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            require(key in self.header, f"{path}: a path without '{key}'")
        for key in ("Startpoint", "Endpoint"):
            found = re.match(r"(\S+) \((.*)\)$", self.header[key])
            if found:
                self.header[key] = found.group(1)
                self.header[key + " kind"] = found.group(2)
        self.start = self.header["Startpoint"]
        self.check = "hold" if self.header["Path Type"] == "min" else "setup"

        columns = next((n for n, line in enumerate(self.lines) if line.startswith("Fanout")), None)
        require(columns is not None, f"{path}: path to {self.header['Endpoint']} has no column header")
        heading = self.lines[columns]
        ends = [heading.index(word) + len(word) for word in ("Fanout", "Cap", "Slew", "Delay", "Time")]
        self.rows = [Row(line, ends, ends[-1]) for line in self.lines[columns + 2:]
                     if line.strip() and not line.startswith("---")]
        self.read_rows()

    def find(self, words, rows):
        return next((row for row in rows if row.named(words)), None)

    def read_rows(self):
        endpoint = self.header["Endpoint"]
        arrival = next((n for n, row in enumerate(self.rows) if row.description == "data arrival time"), None)
        required = next((n for n, row in enumerate(self.rows) if row.description == "data required time"), None)
        slack = next((row for row in self.rows if row.description.startswith("slack")), None)
        for name, found in (("data arrival time", arrival), ("data required time", required), ("slack", slack)):
            require(found is not None, f"{self.path}: path to {endpoint} has no '{name}'")
        self.slack = slack.time
        self.met = "(MET)" in slack.description
        self.arrival = self.rows[arrival].time
        self.required = self.rows[required].time
        launch_rows = self.rows[:arrival]
        capture_rows = self.rows[arrival + 1:required + 1]

        # launch side
        first = next((n for n, row in enumerate(launch_rows)
                      if row.instance == self.start or (row.pin == self.start and row.cell == "in")), None)
        require(first is not None, f"{self.path}: path to {endpoint} never reaches its startpoint {self.start}")
        external = self.find("input external delay", launch_rows)
        self.input_delay = external.delay if external else None
        ahead = launch_rows[:launch_rows.index(external)] if external else launch_rows[:first]
        self.launch_edge = self.edge(launch_rows)
        self.launch_tree = [row for row in ahead if row.pin]
        if not external:
            self.launch_arrival = launch_rows[first].time
        elif self.launch_tree:
            self.launch_arrival = self.launch_tree[-1].time
        else:
            self.launch_arrival = self.launch_edge[2] if self.launch_edge else 0.0
        self.data = [row for row in launch_rows[first:] if row.pin]
        require(self.data, f"{self.path}: path to {endpoint} has no data path")
        self.end_pin = self.data[-1].pin

        # capture side
        self.capture_edge = self.edge(capture_rows)
        self.capture_tree = [row for row in capture_rows if row.pin]
        self.capture_arrival = self.capture_tree[-1].time if self.capture_tree else None
        self.items = {}
        for words in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                      "library setup time", "output external delay", "max_delay", "min_delay"):
            row = self.find(words, capture_rows)
            if row:
                self.items[words] = row.delay

    def edge(self, rows):
        for row in rows:
            found = EDGE.match(row.description)
            if found:
                return found.group(1), found.group(2), row.time
        return None

    def cells(self):
        order = []
        for row in self.data:
            if row.instance and row.instance not in order:
                order.append(row.instance)
        end_instance = self.data[-1].instance
        return [name for name in order if name not in (self.start, end_instance)]

    def stage(self, instance):
        rows = [row for row in self.data if row.instance == instance]
        return rows[-1]

    def matches(self, start_pin, end_pin, slack):
        start = start_pin.rsplit("/", 1)[0] if "/" in start_pin else start_pin
        return self.start == start and self.end_pin == end_pin and abs(self.slack - slack) <= REPORT_TOLERANCE_NS

    def root_mux(self, tree):
        for row in tree:
            if row.instance and "clk_mux" in row.instance:
                return row.instance
        return None

    def quote(self):
        kept = []
        header_end = next(n for n, line in enumerate(self.lines) if line.startswith("Fanout"))
        kept.extend(self.lines[:header_end + 2])
        body = self.lines[header_end + 2:]
        rows = {row.line: row for row in self.rows}
        arrival = next(n for n, line in enumerate(body) if line.endswith("data arrival time"))
        first_data = body.index(self.data[0].line)
        kept.extend(trim_tree(body[:first_data], rows))
        data = body[first_data:arrival]
        if len(data) > LONG_PATH:
            kept.extend(data[:4] + [left_out(len(data) - 7, "line")] + data[-3:])
        else:
            kept.extend(data)
        kept.append(body[arrival])
        rest = body[arrival + 1:]
        capture_pin = None
        if self.capture_tree:
            capture_pin = next((n for n, line in enumerate(rest) if line == self.capture_tree[-1].line), None)
        if capture_pin is None:
            kept.extend(rest)
        else:
            kept.extend(trim_tree(rest[:capture_pin + 1], rows))
            kept.extend(rest[capture_pin + 1:])
        return [line.rstrip() for line in kept]


def trim_tree(lines, rows):
    """Keep the clock edge, the root multiplexer, the last buffer and the clock pin."""
    pins = [n for n, line in enumerate(lines) if line in rows and rows[line].pin]
    keep = set(range(len(lines))) - set(pins)
    if pins:
        keep.update(pins[-2:])
        keep.add(pins[0])
        keep.update(n for n in pins if "clk_mux" in (rows[lines[n]].instance or ""))
    kept = []
    skipped = 0
    for number, line in enumerate(lines):
        if number in keep:
            if skipped:
                kept.append(left_out(skipped, "clock tree line"))
                skipped = 0
            kept.append(line)
        else:
            skipped += 1
    if skipped:
        kept.append(left_out(skipped, "clock tree line"))
    return kept


def left_out(count, what):
    return f"{'':20}({count} {what}{'' if count == 1 else 's'} left out)"


# own timing sessions

def run_session(corner, fronts, buffers, work, tool, threads):
    folder = work / f"{corner.mode}_{corner.corner}"
    folder.mkdir(parents=True, exist_ok=True)
    facts = folder / "facts.tsv"
    if facts.exists():
        facts.unlink()
    script = Path(__file__).resolve().with_suffix(".tcl")
    require(script.is_file(), f"missing {script}")
    environment = dict(os.environ)
    environment.update({
        "WORST_LIBERTY": " ".join("{" + str(path) + "}" for path in corner.liberty),
        "WORST_NETLIST": str(corner.netlist),
        "WORST_TOP": corner.top,
        "WORST_SDC": str(corner.sdc),
        "WORST_SPEF": str(corner.spef),
        "WORST_MODE": corner.mode,
        "WORST_CORNER": corner.corner,
        "WORST_FRONTS": " ".join(fronts),
        "WORST_BUFFERS": "1" if buffers else "0",
        "WORST_DIR": str(folder),
    })
    log = folder / "session.log"
    command = [tool, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)]
    print(f"timing session {corner.mode} {corner.corner}: {' '.join(fronts)}", file=sys.stderr)
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    tail = "\n".join(log.read_text().splitlines()[-5:])
    require(result.returncode == 0, f"timing session {corner.mode} {corner.corner} failed (log {log}):\n{tail}")
    require(facts.is_file(), f"timing session {corner.mode} {corner.corner} wrote no facts (log {log})")
    session = Session(facts)
    require(session.done, f"timing session {corner.mode} {corner.corner} stopped early (log {log}):\n{tail}")
    for front in fronts:
        require(front in session.worst, f"timing session {corner.mode} {corner.corner}: no worst path for {front}")
        report = folder / f"{front}.rpt"
        require(report.is_file(), f"missing {report}")
        paths = read_report(report)
        require(paths, f"{report}: no path in the report")
        session.reports[front] = paths[0]
    return session


class Session:
    def __init__(self, path):
        self.ends = {}
        self.paths = {}
        self.worst = {}
        self.buffers = []
        self.cell_area = None
        self.design_worst = None
        self.reports = {}
        self.done = False
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "end":
                ends = self.ends.setdefault(fields[1], {})
                if fields[4] not in ends or float(fields[2]) < ends[fields[4]][0]:
                    ends[fields[4]] = (float(fields[2]), fields[3])
            elif kind == "path":
                self.paths.setdefault(fields[1], []).append(
                    (float(fields[2]), fields[3], fields[4], fields[5], fields[6]))
            elif kind == "worst":
                self.worst[fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5], fields[6])
            elif kind == "design_worst":
                self.design_worst = float(fields[1])
            elif kind == "buffer":
                self.buffers.append((fields[1], fields[2], float(fields[3]), fields[4]))
            elif kind == "cell_area":
                self.cell_area = float(fields[1])
            elif kind == "done":
                self.done = True


def compare(front, session_ends, signoff, where):
    """Every endpoint of the front against sign-off's table; the largest difference in ns."""
    require(session_ends, f"{where}: no endpoint on {front}")
    largest = 0.0
    for endpoint, (slack, _) in session_ends.items():
        require(endpoint in signoff, f"{where}: {front} endpoint {endpoint} is not in sign-off's sta.tsv")
        difference = abs(slack - signoff[endpoint][0])
        require(difference <= TOLERANCE_NS,
                f"{where}: {front} endpoint {endpoint} has {signed_ps(slack)} ps in the session and "
                f"{signed_ps(signoff[endpoint][0])} ps in sign-off's sta.tsv")
        largest = max(largest, difference)
    return largest


# excerpt

def derate_text(report, derates, cells):
    early = f"{derates['early']:.2f}"
    late = f"{derates['late']:.2f}"
    if "max_delay" in report.items or "min_delay" in report.items:
        text = f"{late if report.check == 'setup' else early} on the data path, no clock latency"
    elif report.check == "hold":
        text = f"{early} on the launch clock and data, {late} on the capture clock"
    else:
        text = f"{late} on the launch clock and data, {early} on the capture clock"
    used = sorted({row.cell for row in report.data[1:-1] if row.cell in cells})
    for cell in used:
        text += f", {cells[cell].get('early', 1):.2f} and {cells[cell].get('late', 1):.2f} on {literal(cell)}"
    return text


def clock_text(edge, arrival, tree_mux, external=None, external_name="input delay"):
    if edge is None and arrival is None:
        return "none"
    parts = []
    if edge:
        parts.append(f"{edge[0]} {edge[1]} at {ps(edge[2])}")
    if arrival is not None:
        parts.append(f"{ps(arrival)} at the {'reference' if external is not None else 'clock'} pin")
    if tree_mux:
        parts.append(f"through {literal(tree_mux)}")
    if external is not None:
        parts.append(f"then {ps(external)} of {external_name}")
    return ", ".join(parts)


def cells_text(report):
    cells = report.cells()
    buffers = [name for name in cells if re.fullmatch(r"hold[0-9]+", name)]
    text = f"{len(cells)} between startpoint and endpoint"
    if buffers:
        text += f", {len(buffers)} of them hold buffers"
    return text


def main_cells_text(report):
    parts = []
    start_rows = [row for row in report.data if row.instance == report.start]
    if len(start_rows) > 1:
        parts.append(f"launch {literal(start_rows[-1].cell)} clock to output {ps(start_rows[-1].delay)}")
    elif report.data and report.data[0].cell == "in":
        parts.append(f"input port {literal(report.start)} {ps(report.data[0].delay)}")
    cells = report.cells()
    buffers = [report.stage(name) for name in cells if re.fullmatch(r"hold[0-9]+", name)]
    if buffers:
        types = sorted({row.cell for row in buffers})
        parts.append(f"hold buffers ({', '.join(literal(cell) for cell in types)}) "
                     f"{ps(sum(row.delay for row in buffers))} together")
    others = [report.stage(name) for name in cells if not re.fullmatch(r"hold[0-9]+", name)]
    others.sort(key=lambda row: -row.delay)
    for row in others[:3]:
        parts.append(f"{literal(row.instance)} {literal(row.cell)} {ps(row.delay)}")
    if len(others) > 3:
        parts.append(f"{len(others) - 3} more cells {ps(sum(row.delay for row in others[3:]))} together")
    return "; ".join(parts)


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 70", ""]
    for first, second in [("Item", "Value")] + rows:
        lines.append(f"   * - {first}")
        lines.append(f"     - {second}")
    return lines


def path_rows(report, source, derates, cells, signoff_slack, buffers):
    start_kind = report.header.get("Startpoint kind", "")
    end_kind = report.header.get("Endpoint kind", "")
    rows = [
        ("Source", source),
        ("Startpoint", f"{literal(report.start)} ({start_kind})"),
        ("Endpoint", f"{literal(report.end_pin)} ({end_kind})"),
        ("Path group, check", f"{report.header['Path Group']}, {report.check}"),
        ("Cells in the data path", cells_text(report)),
        ("Main cells", main_cells_text(report) or "none"),
    ]
    if report.launch_edge is None and not report.launch_tree:
        delay = f", input delay {ps(report.input_delay)}" if report.input_delay is not None else ""
        rows.append(("Launch", f"no clock{delay}"))
    else:
        rows.append(("Launch clock", clock_text(report.launch_edge, report.launch_arrival,
                                                report.root_mux(report.launch_tree), report.input_delay)))
    if "max_delay" in report.items:
        rows.append(("Capture", f"max_delay {ps(report.items['max_delay'])}, without clock latency"))
    else:
        external = report.items.get("output external delay")
        rows.append(("Capture clock", clock_text(report.capture_edge, report.capture_arrival,
                                                 report.root_mux(report.capture_tree), external, "output delay")))
    library = "library hold time" if report.check == "hold" else "library setup time"
    rows += [
        ("Data arrival", ps(report.arrival)),
        (library[0].upper() + library[1:], ps(abs(report.items[library])) if library in report.items else "none"),
        ("Uncertainty", ps(abs(report.items["clock uncertainty"])) if "clock uncertainty" in report.items else "none"),
        ("Reconvergence credit", ps(abs(report.items.get("clock reconvergence pessimism", 0.0)))),
        ("Derate", derate_text(report, derates, cells)),
        ("Data required", ps(report.required)),
        ("Slack", signed_ps(report.slack) + ("" if report.met else " (violated)")),
        ("Sign-off's sta.tsv at the endpoint", signed_ps(signoff_slack)),
    ]
    if buffers is not None:
        count, area, share = buffers
        rows.append(("Hold buffers of the front", f"{count:,}, {area:,.1f} um2, {share:.2f}% of the standard-cell area"))
    return rows


def shown(path):
    try:
        relative = os.path.relpath(path)
    except ValueError:
        return str(path)
    return relative if not relative.startswith("..") else str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder, e.g. build/signoff/avocet_pims")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText excerpt to write")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions (default: beside --out)")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work or arguments.out.parent / (arguments.out.stem + "_sessions")
    try:
        text = build(arguments.run, work, arguments.sta, min(arguments.threads, 4))
    except Failure as failure:
        print(f"worst_paths: FAIL: {failure}", file=sys.stderr)
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"worst_paths: wrote {arguments.out}", file=sys.stderr)
    return 0


def build(run, work, tool, threads):
    require(run.is_dir(), f"no run folder {run}")
    corners = {}
    for mode in ("func", "shift"):
        for corner in ("SS",) + HOLD_CORNERS:
            corners[mode, corner] = Corner(run, mode, corner)
    tables = {key: read_endpoints(corner.facts) for key, corner in corners.items()}
    sections = []
    checks = []

    # setup at SS from sign-off's reports
    for mode in ("func", "shift"):
        corner = corners[mode, "SS"]
        slacks, worst, _, _ = tables[mode, "SS"]
        paths = corner.report("setup")
        report = min(paths, key=lambda path: path.slack)
        name = f"timing/{mode}/SS/setup.rpt"
        require(abs(report.slack - worst["max"]) <= TOLERANCE_NS,
                f"{name}: worst {signed_ps(report.slack)} ps, sta.tsv {signed_ps(worst['max'])} ps")
        require(report.end_pin in slacks["max"], f"{name}: {report.end_pin} is not in sta.tsv")
        groups = {}
        for path in paths:
            group = path.header["Path Group"]
            if group != report.header["Path Group"] and (group not in groups or path.slack < groups[group].slack):
                groups[group] = path
        derates, cells = read_derates(corner.sdc)
        sections.append({
            "title": f"Setup at SS, {mode} mode",
            "report": report,
            "quoted": f"sign-off's {name}",
            "rows": path_rows(report, f"sign-off's report {name}", derates, cells,
                              slacks["max"][report.end_pin][0], None),
            "groups": groups,
        })

    hold_reports = {(mode, corner): corners[mode, corner].report("hold")
                    for mode in ("func", "shift") for corner in HOLD_CORNERS}

    # hold fronts from own sessions, one corner loaded at a time
    sessions = {}
    for corner_name in HOLD_CORNERS:
        for mode in ("func", "shift"):
            fronts = [front for front, (front_mode, _) in FRONTS.items() if front_mode == mode]
            buffers = mode == "func" and corner_name == "TT"
            sessions[mode, corner_name] = run_session(corners[mode, corner_name], fronts, buffers, work, tool, threads)

    buffer_session = sessions["func", "TT"]
    require(buffer_session.cell_area, "the func TT session gave no standard-cell area")
    require(buffer_session.buffers, "the func TT session found no hold buffer")
    by_cause = {}
    for _, _, area, cause in buffer_session.buffers:
        count, total = by_cause.get(cause, (0, 0.0))
        by_cause[cause] = (count + 1, total + area)

    # sessions against sign-off's table
    for key, session in sessions.items():
        mode, corner_name = key
        slacks, worst, macro_pins, ports = tables[key]
        where = f"session {mode} {corner_name}"
        require(session.design_worst is not None, f"{where}: no worst hold slack of the design")
        require(abs(session.design_worst - worst["min"]) <= TOLERANCE_NS,
                f"{where}: worst hold {signed_ps(session.design_worst)} ps, sta.tsv {signed_ps(worst['min'])} ps")
        for front in session.worst:
            largest = compare(front, session.ends.get(front, {}), slacks["min"], where)
            expected = None
            if front == "macros":
                expected = {pin for pin in slacks["min"] if pin in macro_pins}
            elif front == "scan":
                expected = {pin for pin in slacks["min"] if pin.endswith("/SI") or
                            (pin in ports and pin.startswith("scan_out"))}
            if expected is not None:
                missing = sorted(expected - set(session.ends[front]))
                if missing:
                    raise Failure(f"{where}: {front} leaves out {len(missing)} of sign-off's endpoints, "
                                  f"such as {missing[0]}")
            directions = {}
            for _, _, _, launch, capture in session.paths.get(front, []):
                directions[launch, capture] = directions.get((launch, capture), 0) + 1
            checks.append((mode, corner_name, front, len(session.ends[front]), largest, directions))

    # hold fronts, from sign-off's report where it holds the path
    for corner_name in HOLD_CORNERS:
        for front, (mode, description) in FRONTS.items():
            session = sessions[mode, corner_name]
            slack, start, end, launch, capture = session.worst[front]
            name = f"timing/{mode}/{corner_name}/hold.rpt"
            report = next((path for path in hold_reports[mode, corner_name]
                           if path.matches(start, end, slack)), None)
            if report:
                source = f"sign-off's report {name}"
                quoted = f"sign-off's {name}"
            else:
                report = session.reports[front]
                require(report.matches(start, end, slack),
                        f"session {mode} {corner_name}: its report of {front} is not its worst path to {end}")
                source = f"own timing session ({mode}, {corner_name}); {name} does not hold it"
                quoted = f"the own timing session ({mode}, {corner_name})"
            derates, cells = read_derates(corners[mode, corner_name].sdc)
            slacks = tables[mode, corner_name][0]["min"]
            count, area = by_cause.get(front, (0, 0.0))
            share = 100.0 * area / buffer_session.cell_area
            sections.append({
                "title": f"Hold at {corner_name}, {description}",
                "report": report,
                "quoted": quoted,
                "rows": path_rows(report, source, derates, cells, slacks[end][0], (count, area, share)),
                "groups": None,
            })

    macros = len({pin.rsplit("/", 1)[0] for pin in tables["func", "FF"][2]})
    return excerpt(run, sections, checks, by_cause, buffer_session.cell_area, macros)


def excerpt(run, sections, checks, by_cause, cell_area, macros):
    lines = ["Worst paths", "-----------", ""]
    lines += wrap(
        f"These are the worst setup paths at SS in both modes and the worst hold paths at FF and TT on "
        f"the three hold fronts, read from the sign-off run folder {literal(shown(run))}. Times are in ps. "
        f"The crossing front holds every hold path launched on one of ck_host and ck_core and captured "
        f"on the other, in func mode. The macro front holds the input pins of the {macros} macros, in func "
        f"mode. The scan front holds the scan inputs (SI) of every scan flop and the scan_out ports, in "
        f"shift mode, where ck_scan reaches the three trees through their root multiplexers.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Path", "     - Slack (ps)", "     - Endpoint",
              "     - Quoted from"]
    for section in sections:
        report = section["report"]
        lines += [f"   * - {section['title']}", f"     - {signed_ps(report.slack)}",
                  f"     - {literal(report.end_pin)}", f"     - {section['quoted']}"]
    lines.append("")
    lines += wrap(
        "The setup paths are the worst of sign-off's setup.rpt, whose worst slack equals the worst of its "
        "sta.tsv. The endpoints of each hold front were found in an own timing session (OpenSTA) for each "
        "mode and corner, which read the run's netlist (layout/final.v, written from the database that "
        "sign-off timed), the corner's SPEF, the mode's effective.sdc and the Liberty files of sign-off's "
        "sta.tcl. A front's worst path is quoted from sign-off's hold.rpt where that report holds it, and "
        "from the session's own report otherwise. At every endpoint of a front the session's worst slack "
        "agrees with sign-off's sta.tsv to within 0.5 ps, and so does the design's worst hold slack:")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Mode, corner", "     - Front",
              "     - Endpoints", "     - Largest difference (ps)"]
    for mode, corner, front, count, largest, directions in checks:
        split = ""
        if front == "crossings":
            split = " (" + ", ".join(f"{number:,} from {launch} to {capture}"
                                     for (launch, capture), number in sorted(directions.items())) + ")"
        lines += [f"   * - {mode}, {corner}", f"     - {front}", f"     - {count:,}{split}",
                  f"     - {largest * 1000:.3f}"]
    lines.append("")
    lines += wrap(
        "Hold buffers are the cells that the repair named hold<N> in the run's netlist. The func TT "
        "session sorts them by cause as the own hold check does: by what they drive through repeaters "
        "(a macro input first, then a scan input), then by a min path through them between ck_host and "
        "ck_core, and otherwise as other.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Cause", "     - Buffers", "     - Area (um2)",
              "     - Share of the standard-cell area"]
    for cause in ("crossings", "macros", "scan", "other"):
        count, area = by_cause.get(cause, (0, 0.0))
        lines += [f"   * - {cause}", f"     - {count:,}", f"     - {area:,.1f}",
                  f"     - {100.0 * area / cell_area:.2f}%"]
    total_count = sum(count for count, _ in by_cause.values())
    total_area = sum(area for _, area in by_cause.values())
    lines += ["   * - total", f"     - {total_count:,}", f"     - {total_area:,.1f}",
              f"     - {100.0 * total_area / cell_area:.2f}% of {cell_area:,.1f} um2"]
    lines.append("")

    for section in sections:
        title = section["title"]
        lines += [title, "~" * len(title), ""]
        lines += table(section["rows"])
        lines.append("")
        if section["groups"]:
            others = ", ".join(f"{group} {signed_ps(path.slack)} ps ({literal(path.end_pin)})"
                               for group, path in sorted(section["groups"].items(), key=lambda item: item[1].slack))
            lines += wrap(f"The worst of the other path groups in the same report: {others}.")
            lines.append("")
        lines.append(f"The path as {section['quoted']} reports it::")
        lines.append("")
        lines += ["   " + line if line else "" for line in section["report"].quote()]
        lines.append("")
    return "\n".join(lines)


def wrap(text, width=78):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


if __name__ == "__main__":
    sys.exit(main())
