#!/usr/bin/env python3
"""Put the wiring of the rerouted nets into the edited layout's DEF.

The edited DEF holds every net as the released layout had it, with the
changed nets unrouted. The routing session's DEF holds the changed nets
routed and every other net as special wiring. Only the changed nets' entries
are taken from it, so that every other net keeps its text.
"""

import argparse
import re
import sys


def net_entries(lines):
    """The NETS section's entries by net name, each as (first line, last line)."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"unparsed line {index + 1} in NETS: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def connections(lines, first, last):
    text = " ".join(line.strip() for line in lines[first:last + 1])
    return text.split(" + ")[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edit = open(args.edit).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.nets).read().split() if name]
    edit_entries = net_entries(edit)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        key = name
        if key not in edit_entries or key not in routed_entries:
            sys.exit(f"net {name} is missing from a DEF")
        first, last = routed_entries[key]
        text = routed[first:last + 1]
        if "+ ROUTED" not in " ".join(text):
            sys.exit(f"net {name} has no wiring in the routed DEF")
        if connections(edit, *edit_entries[key]) != connections(routed, first, last):
            sys.exit(f"net {name} has other pins in the routed DEF")
        replacements[edit_entries[key][0]] = (edit_entries[key][1], text)

    out = []
    index = 0
    while index < len(edit):
        if index in replacements:
            last, text = replacements[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(edit[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"metal eco: wiring of {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
