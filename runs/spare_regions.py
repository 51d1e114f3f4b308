#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


def regions_of(layout):
    regions = []
    with open(layout) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "region":
                regions.append((fields[1], *map(float, fields[2:7])))
    return regions


def places(def_path):
    text = open(def_path).read()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body):
        found[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the spare step's region list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sta", required=True, help="sign-off's func SS sta.tsv")
    parser.add_argument("--control", nargs="+", required=True, help="control register name patterns")
    args = parser.parse_args()

    regions = regions_of(args.layout)
    where = places(args.def_path)
    control = [re.compile(pattern) for pattern in args.control]
    worst = {}
    with open(args.sta) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            endpoint = fields[5].rsplit("/", 1)[0]
            worst[endpoint] = min(worst.get(endpoint, 1e9), float(fields[4]) * 1000)
    if not worst:
        sys.exit("spare_regions: no setup slack read")

    found = defaultdict(list)
    for endpoint, slack in worst.items():
        if endpoint not in where:
            continue
        x, y = where[endpoint]
        region = next((r for r in regions if r[1] <= x < r[3] and r[2] <= y < r[4]), None)
        if region is None:
            continue
        found[region[0]].append((slack, any(pattern.match(endpoint) for pattern in control)))
    print(f"{'region':<10} {'endpoints':>9} {'worst':>7} {'control':>8} {'worst':>7} {'under 100':>9}")
    for name in dict.fromkeys(region[0] for region in regions):
        entries = found.get(name, [])
        if not entries:
            print(f"{name:<10} {0:>9}")
            continue
        controls = [slack for slack, is_control in entries if is_control]
        print(f"{name:<10} {len(entries):>9} {min(s for s, _ in entries):>7.1f} {len(controls):>8} "
              f"{(min(controls) if controls else float('nan')):>7.1f} {sum(s < 100 for s in controls):>9}")


if __name__ == "__main__":
    main()
