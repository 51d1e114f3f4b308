#!/usr/bin/env python3
"""Time a final layout on the flow's own extraction and on sign-off's, and tabulate the worst endpoints."""

import argparse
import filecmp
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FRONTS = {
    "crossings": ("func", "paths between ck_host and ck_core"),
    "macros": ("func", "macro input pins"),
    "scan": ("shift", "scan shift paths"),
}
EXTRACTIONS = ("flow", "signoff")
TOLERANCE_PS = 0.5


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def signed(value):
    return f"{value:+,.1f}"


def literal(text):
    return f"``{text}``"


def shown(path):
    relative = os.path.relpath(path)
    return relative if not relative.startswith("..") else str(path)


# sessions

class Session:
    def __init__(self, mode, corner, extraction, spef, sdc, liberty, setup, fronts):
        self.mode = mode
        self.corner = corner
        self.liberty = liberty
        self.extraction = extraction
        self.spef = spef
        self.sdc = sdc
        self.setup = setup
        self.fronts = fronts
        self.worst = {}
        self.ends = {}

    @property
    def label(self):
        return f"{self.mode} {self.corner} on the {self.extraction} SPEF"

    def run(self, arguments, work):
        folder = work / f"{self.mode}_{self.corner}_{self.extraction}"
        folder.mkdir(parents=True, exist_ok=True)
        facts = folder / "facts.tsv"
        if facts.exists():
            facts.unlink()
        environment = dict(os.environ)
        environment.update({
            "CORRELATION_LIBERTY": " ".join("{" + str(path) + "}" for path in self.liberty),
            "CORRELATION_LAYOUT": str(arguments.layout),
            "CORRELATION_TOP": arguments.top,
            "CORRELATION_SPEF": str(self.spef),
            "CORRELATION_SDC": " ".join("{" + str(path) + "}" for path in self.sdc),
            "CORRELATION_MODE": self.mode,
            "CORRELATION_CORNER": self.corner,
            "CORRELATION_SETUP": "1" if self.setup else "0",
            "CORRELATION_FRONTS": " ".join(self.fronts),
            "CORRELATION_FACTS": str(facts),
        })
        script = Path(__file__).resolve().with_suffix(".tcl")
        log = folder / "session.log"
        command = [arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
        print(f"correlation: timing {self.label}", file=sys.stderr)
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
        require(result.returncode == 0 and not errors,
                f"session {self.label} failed (log {log}): {errors[-1] if errors else f'exit {result.returncode}'}")
        self.read(facts, log)

    def read(self, facts, log):
        require(facts.is_file(), f"session {self.label} wrote no facts (log {log})")
        done = False
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst":
                self.worst[fields[1]] = float(fields[2])
            elif fields[0] == "end":
                kind, slack, endpoint, start, launch, capture = fields[1:7]
                ends = self.ends.setdefault(kind, {})
                if endpoint not in ends or float(slack) < ends[endpoint][0]:
                    ends[endpoint] = (float(slack), start, launch, capture)
            elif fields[0] == "done":
                done = True
        require(done, f"session {self.label} stopped early (log {log})")
        kinds = list(self.fronts) + (["setup"] if self.setup else [])
        for kind in kinds:
            require(self.ends.get(kind), f"session {self.label}: no {kind} endpoint")
        require("hold" in self.worst and (not self.setup or "setup" in self.worst),
                f"session {self.label}: no worst slack of the design")


def sessions_of(arguments):
    sessions = []
    for mode, sdc in (("func", arguments.func_sdc), ("shift", arguments.shift_sdc)):
        fronts = [front for front, (front_mode, _) in FRONTS.items() if front_mode == mode]
        for corner in CORNERS:
            liberty = signoff_liberty(arguments.signoff, mode, corner)
            for extraction in EXTRACTIONS:
                spef = arguments.flow_spef if extraction == "flow" else arguments.signoff / "parasitics" / f"{corner}.spef"
                setup = mode == "func" and corner == "SS"
                sessions.append(Session(mode, corner, extraction, spef, sdc, liberty, setup, fronts))
    return sessions


# The kit's SEQ Liberty puts a when condition on the clock gates' CLK to GCLK
# arcs, under which this timer passes only the falling edge of ck_scan
# through a gate in shift mode, so the scan inputs behind the gates go
# untimed (4,221 of 9,884 in release 1.0). Sign-off reads its own copy
# without the conditions, and both extractions are timed with the Liberty
# files of sign-off's session.
def signoff_liberty(run, mode, corner):
    script = run / "timing" / mode / corner / "sta.tcl"
    require(script.is_file(), f"missing {script}")
    text = script.read_text()
    values = {}
    for key in ("here", "libs"):
        found = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        require(found, f"{script}: no ::so::{key}")
        values[key] = re.findall(r'"([^"]*)"', found.group(1))
    require(values["here"] and values["libs"], f"{script}: no folder or no Liberty files")
    suffix = f"/timing/{mode}/{corner}"
    here = values["here"][0]
    require(here.endswith(suffix), f"{script}: its folder {here} is not of {mode} {corner}")
    origin = here[: -len(suffix)] + "/"

    # Sign-off names its own files under the folder where it ran, which may since have moved.
    files = [run / path[len(origin):] if path.startswith(origin) else Path(path) for path in values["libs"]]
    for path in files:
        require(path.is_file(), f"missing {path}, which {script} reads")
    return files


# extractions

def spef_nets(path):
    """{net: (total capacitance in pF, coupling in pF, resistance in ohm)} and the resistor count."""
    scale = {"c": None, "r": None}
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    resistors = 0
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                require(words[2].upper() in units, f"{path}: unknown unit {line.strip()}")
                scale["c" if head == "*C_UNIT" else "r"] = float(words[1]) * units[words[2].upper()]
            elif head == "*D_NET":
                require(None not in scale.values(), f"{path}: no units before the first net")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale["c"], 0.0, 0.0]
                section = None
            elif head == "*END":
                net = None
                section = None
            elif len(words) == 1 and head.startswith("*"):
                section = "names" if head == "*NAME_MAP" else head
            elif section == "names" and len(words) == 2:
                names[head] = words[1]
            elif net is not None and section == "*CAP" and len(words) == 4:
                nets[net][1] += float(words[3]) * scale["c"]
            elif net is not None and section == "*RES" and len(words) == 4:
                nets[net][2] += float(words[3]) * scale["r"]
                resistors += 1
    require(nets, f"{path}: no net")
    return nets, resistors


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def compare_extractions(flow_spef, signoff_spefs):
    flow, flow_resistors = spef_nets(flow_spef)
    distinct = []
    for corner, path in signoff_spefs.items():
        same = next((entry for entry in distinct if filecmp.cmp(entry["path"], path, shallow=False)), None)
        if same:
            same["corners"].append(corner)
        else:
            distinct.append({"path": path, "corners": [corner]})
    for entry in distinct:
        nets, resistors = spef_nets(entry["path"])
        common = [name for name in nets if name in flow]
        require(common, f"{entry['path']} and {flow_spef} have no net in common")
        entry["totals"] = totals(nets, resistors)
        entry["common"] = len(common)
        entry["capacitance"] = median(flow[name][0] / nets[name][0] for name in common if nets[name][0] > 0)
        entry["resistance"] = median(flow[name][2] / nets[name][2] for name in common if nets[name][2] > 0)
    return totals(flow, flow_resistors), distinct


def totals(nets, resistors):
    return {
        "nets": len(nets),
        "resistors": resistors,
        "capacitance": sum(value[0] for value in nets.values()),
        "coupling": sum(value[1] for value in nets.values()),
        "resistance": sum(value[2] for value in nets.values()) / 1000,
    }


# sign-off's own figures

def read_signoff_table(path):
    require(path.is_file(), f"missing {path}")
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            side, endpoint, slack = fields[1], fields[5], float(fields[4]) * 1000
            slacks[side][endpoint] = min(slack, slacks[side].get(endpoint, slack))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "end":
            ended = True
    require(ended, f"{path}: the table ends early")
    require({"max", "min"} <= set(worst), f"{path}: no worst slack")
    return slacks, worst


def check_against_signoff(session, table):
    """The session on sign-off's SPEF must time as sign-off did; the largest difference in ps."""
    slacks, worst = table
    where = f"session {session.label}"
    largest = 0.0
    pairs = [("hold", worst["min"])] + ([("setup", worst["max"])] if session.setup else [])
    for check, expected in pairs:
        difference = abs(session.worst[check] - expected)
        require(difference <= TOLERANCE_PS, f"{where}: worst {check} {signed(session.worst[check])} ps, "
                                            f"sign-off {signed(expected)} ps")
        largest = max(largest, difference)
    for kind, ends in session.ends.items():
        side = "max" if kind == "setup" else "min"
        for endpoint, (slack, _, _, _) in ends.items():
            require(endpoint in slacks[side], f"{where}: {kind} endpoint {endpoint} is not in sign-off's table")
            expected = slacks[side][endpoint]
            # A crossing path is one of several to its endpoint, so it can only be as bad or better.
            if kind == "crossings":
                require(slack >= expected - TOLERANCE_PS,
                        f"{where}: {endpoint} {signed(slack)} ps across the clocks, {signed(expected)} ps in sign-off")
                continue
            difference = abs(slack - expected)
            require(difference <= TOLERANCE_PS,
                    f"{where}: {kind} endpoint {endpoint} {signed(slack)} ps, sign-off {signed(expected)} ps")
            largest = max(largest, difference)
    return largest


# record

def rows_of(flow, signoff, kind, count, where):
    """The worst endpoints on sign-off's SPEF, looked up on the flow's."""
    ranked = sorted(signoff.ends[kind].items(), key=lambda item: (item[1][0], item[0]))
    rows = []
    for endpoint, (slack, start, launch, capture) in ranked[:count]:
        require(endpoint in flow.ends[kind], f"{where}: {endpoint} is not timed on the flow's SPEF")
        rows.append((endpoint, launch, flow.ends[kind][endpoint][0], slack))
    return rows


def spread(flow, signoff, kind, where):
    """Count, mean and extremes of flow minus sign-off over every endpoint of the kind."""
    missing = sorted(set(signoff.ends[kind]) - set(flow.ends[kind]))
    require(not missing, f"{where}: {len(missing)} {kind} endpoints are not timed on the flow's SPEF, "
                         f"such as {missing[0] if missing else ''}")
    differences = [flow.ends[kind][endpoint][0] - slack for endpoint, (slack, _, _, _) in signoff.ends[kind].items()]
    return len(differences), sum(differences) / len(differences), min(differences), max(differences)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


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


def record(arguments, by_key, agreement, extractions):
    count = arguments.count
    lines = [f".. generated by runs/correlation.py from {shown(arguments.layout)}; do not edit", ""]
    title = f"Extraction correlation, {arguments.title}"
    lines += [title, "=" * len(title), ""]
    lines += wrap(
        f"The layout {literal(shown(arguments.layout))} was timed twice at each corner and mode, once on "
        f"the flow's own extraction ({literal(shown(arguments.flow_spef))}) and once on sign-off's "
        f"({literal(shown(arguments.signoff / 'parasitics'))}), with the same cells, constraints and "
        f"timer (OpenROAD, in which sign-off times). Every session reads the Liberty files of sign-off's "
        f"session for its mode and corner, the mode's SDC and one SPEF, with propagated clocks and "
        f"on-chip variation. Times are in ps, and a difference is the flow's slack less sign-off's, so "
        f"a positive one means that the flow's extraction is optimistic.")
    lines.append("")

    lines += ["Extractions", "-----------", ""]
    flow_totals, distinct = extractions
    header = ["Sum over the nets", "Flow's SPEF"]
    header += [f"Sign-off's {', '.join(entry['corners'])}" for entry in distinct]
    items = [("nets", "Nets", "{:,}"), ("resistors", "Resistors", "{:,}"),
             ("capacitance", "Capacitance (pF)", "{:,.2f}"), ("coupling", "of it coupling (pF)", "{:,.2f}"),
             ("resistance", "Resistance (kohm)", "{:,.1f}")]
    rows = [[label] + [form.format(flow_totals[key])] + [form.format(entry["totals"][key]) for entry in distinct]
            for key, label, form in items]
    lines += list_table(header, rows)
    lines.append("")
    for entry in distinct:
        lines += wrap(
            f"Net by net over the {entry['common']:,} nets in both, the flow's extraction holds a median "
            f"{entry['capacitance']:.3f} times the capacitance and {entry['resistance']:.3f} times the "
            f"resistance of sign-off's {', '.join(entry['corners'])} file. A net's capacitance is its "
            f"total, coupling to other nets included, and its resistance the sum of its resistors.")
        lines.append("")

    lines += ["Whole design", "------------", ""]
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            flow, signoff = by_key[mode, corner, "flow"], by_key[mode, corner, "signoff"]
            checks = ["setup", "hold"] if signoff.setup else ["hold"]
            for check in checks:
                rows.append([f"{mode}, {corner}", check, signed(flow.worst[check]), signed(signoff.worst[check]),
                             signed(flow.worst[check] - signoff.worst[check]),
                             signed(agreement[mode, corner]["worst"][check])])
    lines += list_table(["Mode, corner", "Check", "Flow's SPEF", "Sign-off's SPEF", "Difference",
                         "Sign-off's own run"], rows)
    lines.append("")
    largest = max(entry["largest"] for entry in agreement.values())
    lines += wrap(
        f"The column of sign-off's SPEF agrees with sign-off's own run ({literal('timing/MODE/CORNER/sta.tsv')}) "
        f"to within {largest:.3f} ps at every setup endpoint, at every endpoint of the macro and scan fronts "
        f"and in the worst slack of each session. The "
        f"script fails where they differ by more than {TOLERANCE_PS} ps. A crossing path is compared only "
        f"as no worse than its endpoint's slack in sign-off's table, which also holds paths from the "
        f"endpoint's own clock.")
    lines.append("")

    sections = [("setup", "func", ("SS",), "Setup at SS, func mode")]
    for front, (mode, description) in FRONTS.items():
        sections.append((front, mode, CORNERS, f"Hold, {description} ({mode} mode)"))
    for kind, mode, corners, title in sections:
        lines += [title, "-" * len(title), ""]
        rows = []
        summary = []
        for corner in corners:
            flow, signoff = by_key[mode, corner, "flow"], by_key[mode, corner, "signoff"]
            where = f"{mode} {corner}"
            for endpoint, launch, flow_slack, signoff_slack in rows_of(flow, signoff, kind, count, where):
                launched = f" from {launch}" if kind == "crossings" else ""
                rows.append([corner, literal(endpoint) + launched, signed(flow_slack), signed(signoff_slack),
                             signed(flow_slack - signoff_slack)])
            number, mean, low, high = spread(flow, signoff, kind, where)
            summary.append([corner, f"{number:,}", signed(mean), signed(low), signed(high)])
        lines += wrap(f"The {count} worst endpoints of each corner on sign-off's SPEF, looked up on the flow's:")
        lines.append("")
        lines += list_table(["Corner", "Endpoint", "Flow's SPEF", "Sign-off's SPEF", "Difference"], rows,
                            [8, 56, 12, 12, 12])
        lines.append("")
        lines += wrap("The difference over every endpoint of the front:" if kind != "setup" else
                      "The difference over every setup endpoint:")
        lines.append("")
        lines += list_table(["Corner", "Endpoints", "Mean difference", "Least", "Greatest"], summary)
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=Path, help="final DEF, or a netlist with --top")
    parser.add_argument("--top", default="avocet_pims")
    parser.add_argument("--flow-spef", required=True, type=Path, help="the flow's own extraction")
    parser.add_argument("--signoff", required=True, type=Path,
                        help="sign-off run folder, with parasitics/CORNER.spef and timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--func-sdc", required=True, type=Path, nargs="+", help="constraint files, read in order")
    parser.add_argument("--shift-sdc", required=True, type=Path, nargs="+", help="constraint files, read in order")
    parser.add_argument("--count", type=int, default=5, help="endpoints per front and corner")
    parser.add_argument("--title", default="avocet_pims")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="folder for the sessions")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    arguments = parser.parse_args()
    try:
        text = build(arguments)
    except Failure as failure:
        print(f"correlation: FAIL: {failure}", file=sys.stderr)
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"correlation: wrote {arguments.out}", file=sys.stderr)
    return 0


def build(arguments):
    require(arguments.count > 0, "--count must be positive")
    require(1 <= arguments.jobs <= 4, "--jobs must be 1 to 4")
    sessions = sessions_of(arguments)
    inputs = {arguments.layout, *arguments.func_sdc, *arguments.shift_sdc}
    inputs |= {session.spef for session in sessions}
    tables = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            tables[mode, corner] = arguments.signoff / "timing" / mode / corner / "sta.tsv"
    for path in sorted(inputs | set(tables.values())):
        require(path.is_file(), f"missing {path}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session.run, arguments, arguments.work) for session in sessions]
        failures = []
        for future in futures:
            try:
                future.result()
            except Failure as failure:
                failures.append(str(failure))
    require(not failures, "; ".join(failures))

    by_key = {(session.mode, session.corner, session.extraction): session for session in sessions}
    agreement = {}
    for (mode, corner), path in tables.items():
        table = read_signoff_table(path)
        session = by_key[mode, corner, "signoff"]
        largest = check_against_signoff(session, table)
        agreement[mode, corner] = {"largest": largest,
                                   "worst": {"hold": table[1]["min"], "setup": table[1]["max"]}}
    extractions = compare_extractions(arguments.flow_spef, {corner: arguments.signoff / "parasitics" / f"{corner}.spef"
                                                            for corner in CORNERS})
    return record(arguments, by_key, agreement, extractions)


if __name__ == "__main__":
    sys.exit(main())
