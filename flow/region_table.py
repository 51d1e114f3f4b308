#!/usr/bin/env python3
"""Cell area against free row area by floorplan region, from a DEF."""

import argparse
import re
from collections import defaultdict

# regions by level, each a list of boxes in um of the die, the first that
# holds a cell's centre taking it
REGIONS = {
    "spare": [
        ("ingress row", [(15.08, 101.28, 113.96, 136.62)]),
        ("west strip", [(1.08, 1.08, 15.08, 136.62)]),
        ("write band", [(15.08, 1.08, 97.96, 17.28)]),
        ("vector block", [(15.08, 17.28, 97.96, 101.28)]),
        ("east", [(97.96, 1.08, 217.84, 136.62), (113.96, 101.28, 217.84, 136.62)]),
    ],
    "compact": [
        ("ingress row", [(15.08, 99.12, 113.96, 127.44)]),
        ("west strip", [(1.08, 1.08, 15.08, 127.44)]),
        ("write band", [(15.08, 1.08, 97.96, 15.12)]),
        ("vector block", [(15.08, 15.12, 97.96, 99.12)]),
        ("east", [(97.96, 1.08, 203.31, 127.44)]),
    ],
}

UNITS = ["u_ingress", "u_decoder", "u_seq", "u_sched", "u_bcast", "u_collector", "u_egress", "u_ring_node", "u_regs"]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            cells.append((name, master, int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    return rows, cells


def region_of(regions, x, y):
    for name, boxes in regions:
        for x0, y0, x1, y1 in boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", choices=sorted(REGIONS), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    regions = REGIONS[args.level]
    rows, cells = read_def(args.def_path)

    free = defaultdict(float)
    for x0, y, x1 in rows:
        # a row is split where it crosses a region edge
        edges = sorted({x0, x1} | {edge for _, boxes in regions for box in boxes for edge in (box[0], box[2]) if x0 < edge < x1})
        for left, right in zip(edges, edges[1:]):
            name = region_of(regions, (left + right) / 2, y + args.row_height / 2)
            if name:
                free[name] += (right - left) * args.row_height

    area = defaultdict(float)
    spares = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for name, master, x, y in cells:
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        width, height = sizes[master]
        if height > 10 * args.row_height:
            continue
        region = region_of(regions, x + width / 2, y + height / 2)
        if region is None:
            raise SystemExit(f"{name} at {x:.2f} {y:.2f} lies in no region")
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("TAPCELL"):
            free[region] -= width * height
        elif name.startswith("spare_"):
            spares[region] += width * height
        else:
            area[region] += width * height
            unit = next((unit for unit in UNITS if name.startswith(unit)), "other")
            units[region][unit] += width * height

    print("region\tfree_um2\tcells_um2\tdensity_pct\tspares_um2\tlargest units (um2)")
    for name, _ in regions:
        largest = sorted(units[name].items(), key=lambda item: -item[1])[:3]
        print(f"{name}\t{free[name]:.0f}\t{area[name]:.0f}\t{100 * area[name] / free[name]:.1f}\t{spares[name]:.0f}\t"
              + ", ".join(f"{unit} {value:.0f}" for unit, value in largest))
    total_free = sum(free.values())
    total = sum(area.values())
    print(f"total\t{total_free:.0f}\t{total:.0f}\t{100 * total / total_free:.1f}\t{sum(spares.values()):.0f}\t")


if __name__ == "__main__":
    main()
