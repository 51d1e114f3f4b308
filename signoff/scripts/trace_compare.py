#!/usr/bin/env python3
"""Compare the port traces of two RTLs run by run and name the first difference of each."""

import argparse
import json
import os
import sys

CLOCKS = {"core": "ck_core", "host": "ck_host", "ring": "ck_ring"}


def parse(line):
    words = line.split()
    if words[0] == "end":
        return "end", None, None, {}
    changes = dict(word.split("=", 1) for word in words[3:])
    return words[0], int(words[1]), float(words[2]), changes


def first_difference(reference_path, candidate_path, names):
    for path in (reference_path, candidate_path):
        if not os.path.exists(path):
            return f"no trace {path}"
        if os.path.getsize(path) == 0:
            return f"empty trace {path}"
    values = {domain: {} for domain in CLOCKS}
    with open(reference_path) as reference, open(candidate_path) as candidate:
        lines = 0
        while True:
            left = reference.readline()
            right = candidate.readline()
            lines += 1
            if left == right:
                if not left:
                    return f"both traces end without their closing line after {lines - 1} lines"
                domain, _, _, changes = parse(left)
                if domain == "end":
                    return None
                values[domain].update(changes)
                continue
            if not left or not right:
                path = reference_path if not left else candidate_path
                return f"trace {path} ends without its closing line at line {lines}"
            a = parse(left)
            b = parse(right)
            if a[0] == "end" or b[0] == "end":
                ended, going = (a, b) if a[0] == "end" else (b, a)
                who = names[0] if ended is a else names[1]
                return (f"{who} ended its run while the other went on to {CLOCKS[going[0]]} edge {going[1]} "
                        f"({going[2]:.3f} ns)")
            if (a[0], a[1]) == (b[0], b[1]):
                domain, edge, time = a[0], a[1], a[2]
                ports = list(a[3]) + [port for port in b[3] if port not in a[3]]
            else:
                domain, edge, time = min((a[0], a[1], a[2]), (b[0], b[1], b[2]), key=lambda item: item[2])
                ports = list(a[3] if (a[0], a[1]) == (domain, edge) else b[3])
            here_a = a[3] if (a[0], a[1]) == (domain, edge) else {}
            here_b = b[3] if (b[0], b[1]) == (domain, edge) else {}
            for port in ports:
                value_a = here_a.get(port, values[domain].get(port))
                value_b = here_b.get(port, values[domain].get(port))
                if value_a != value_b:
                    return (f"first difference at {CLOCKS[domain]} edge {edge} ({time:.3f} ns), port {port}: "
                            f"{names[0]} {value_a}, {names[1]} {value_b}")
            return f"traces differ at line {lines} with no port value apart"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON whose bench plusargs name the runs")
    parser.add_argument("--names", default="reference,candidate")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    names = args.names.split(",")

    runs = json.load(open(args.design))["bench"]["plusargs"]
    if not runs:
        print("TRACE COMPARE FAIL: the design names no runs")
        return 1
    failed = 0
    for number, plusargs in enumerate(runs, 1):
        test = next((word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")), plusargs)
        result = first_difference(os.path.join(args.reference, f"run{number}.trace"),
                                  os.path.join(args.candidate, f"run{number}.trace"), names)
        if result is None:
            print(f"same  run {number} ({test})")
        else:
            failed += 1
            print(f"DIFF  run {number} ({test}): {result}")
    if failed:
        print(f"TRACE COMPARE FAIL: {failed} of {len(runs)} runs differ")
        return 1
    print(f"TRACE COMPARE PASS: {len(runs)} runs, every port the same at every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
