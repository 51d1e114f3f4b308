#!/usr/bin/env python3

import argparse
import heapq
import math
from collections import defaultdict

SAMPLE_STEP = 1.0
SAMPLE_ROWS = 4
CANDIDATE_STEP = 1.08
CANDIDATE_ROWS = 2
ROW_HEIGHT = 0.27



def sample_slack(sample_rows):
    """Samples are covered this much inside the reach, so that every point of
    the rows between them is within it."""
    return (SAMPLE_STEP + sample_rows * ROW_HEIGHT) / 2


def read_layout(path):
    layout = {"rows": [], "taken": defaultdict(list), "regions": [], "widths": {}, "seeds": [],
              "sample_rows": SAMPLE_ROWS}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind == "row":
                layout["rows"].append(tuple(float(value) for value in values))
            elif kind == "taken":
                y, x0, x1 = (float(value) for value in values)
                layout["taken"][round(y, 3)].append((x0, x1))
            elif kind == "region":
                name, x0, y0, x1, y1, reach = values
                layout["regions"].append((name, float(x0), float(y0), float(x1), float(y1), float(reach)))
            elif kind == "width":
                layout["widths"][values[0]] = (float(values[1]), float(values[2]))
            elif kind == "sample_rows":
                layout["sample_rows"] = int(values[0])
            elif kind == "seed":
                x0, y0, x1, y1 = (float(value) for value in values[1:])
                layout["seeds"].append((values[0], x0, y0, x1, y1))
            else:
                raise SystemExit(f"unknown line in {path}: {line.strip()}")
    return layout


def region_of(regions, x, y):
    for region in regions:
        name, x0, y0, x1, y1, reach = region
        if x0 <= x < x1 and y0 <= y < y1:
            return region
    return None


def free_spans(rows, taken):
    """Each row's stretches clear of fixed cells, by row bottom."""
    spans = defaultdict(list)
    for y, x0, x1 in rows:
        y = round(y, 3)
        edges = [x0]
        for start, end in sorted(taken.get(y, [])):
            if end <= x0 or start >= x1:
                continue
            edges += [start, end]
        edges.append(x1)
        for start, end in zip(edges[0::2], edges[1::2]):
            if end - start > 1e-6:
                spans[y].append((start, end))
    return spans


def inside(spans, y, x0, x1):
    return any(start <= x0 + 1e-6 and x1 <= end + 1e-6 for start, end in spans.get(round(y, 3), []))


def distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("sites")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    regions = layout["regions"]
    spans = free_spans(layout["rows"], layout["taken"])
    row_ys = sorted(spans)

    # points that must be within reach: along every few rows
    sample_rows = layout["sample_rows"]
    slack = sample_slack(sample_rows)
    samples = []
    for index, y in enumerate(row_ys):
        if index % sample_rows:
            continue
        for start, end in spans[y]:
            count = max(1, int(math.ceil((end - start) / SAMPLE_STEP)))
            for step in range(count + 1):
                x = min(start + step * SAMPLE_STEP, end)
                region = region_of(regions, x, y + ROW_HEIGHT / 2)
                if region is not None:
                    samples.append((x, y + ROW_HEIGHT / 2, region[5] - slack))
    max_reach = max(region[5] for region in regions)

    # module outlines on two rows, or on one where two don't fit, on a coarse step
    candidates = []
    for index, y in enumerate(row_ys):
        upper = round(y + ROW_HEIGHT, 3)
        for start, end in spans[y]:
            x = start
            while x < end:
                region = region_of(regions, x, y + ROW_HEIGHT)
                if region is not None and region[0] in layout["widths"]:
                    double, single = layout["widths"][region[0]]
                    if index % CANDIDATE_ROWS == 0 and inside(spans, y, x, x + double) \
                            and inside(spans, upper, x, x + double):
                        candidates.append((region[0], 2, x, y, x + double, y + 2 * ROW_HEIGHT))
                    elif not inside(spans, upper, x, x + double) and inside(spans, y, x, x + single) \
                            and not inside(spans, round(y - ROW_HEIGHT, 3), x, x + double):
                        candidates.append((region[0], 1, x, y, x + single, y + ROW_HEIGHT))
                x += CANDIDATE_STEP

    # samples by bucket, for the coverage of each candidate
    bucket = max_reach
    buckets = defaultdict(list)
    for index, (x, y, reach) in enumerate(samples):
        buckets[(int(x // bucket), int(y // bucket))].append(index)

    def covered_by(box):
        found = []
        x0, y0, x1, y1 = box
        for bx in range(int((x0 - max_reach) // bucket), int((x1 + max_reach) // bucket) + 1):
            for by in range(int((y0 - max_reach) // bucket), int((y1 + max_reach) // bucket) + 1):
                for index in buckets.get((bx, by), []):
                    x, y, reach = samples[index]
                    if distance((x, y), box) <= reach:
                        found.append(index)
        return found

    uncovered = set(range(len(samples)))
    for seed in layout["seeds"]:
        uncovered.difference_update(covered_by(seed[1:]))

    coverage = [covered_by(candidate[2:]) for candidate in candidates]
    heap = [(-len(points), index) for index, points in enumerate(coverage)]
    heapq.heapify(heap)
    def overlaps(first, second):
        return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]

    chosen = []
    while uncovered and heap:
        count, index = heapq.heappop(heap)
        if any(overlaps(candidates[index][2:], candidates[other][2:]) for other in chosen):
            continue
        fresh = [point for point in coverage[index] if point in uncovered]
        if not fresh:
            continue
        if len(fresh) < -count:
            heapq.heappush(heap, (-len(fresh), index))
            continue
        chosen.append(index)
        uncovered.difference_update(fresh)
    if uncovered:
        x, y, reach = samples[min(uncovered)]
        raise SystemExit(f"{len(uncovered)} points out of reach of any module site, such as {x:.2f} {y:.2f}")

    # drop a chosen module whose points all lie within reach of another
    count = defaultdict(int)
    for index in chosen:
        for point in coverage[index]:
            count[point] += 1
    for seed in layout["seeds"]:
        for point in covered_by(seed[1:]):
            count[point] += 1
    kept = []
    for index in sorted(chosen, key=lambda index: len(coverage[index])):
        if all(count[point] > 1 for point in coverage[index]):
            for point in coverage[index]:
                count[point] -= 1
        else:
            kept.append(index)

    with open(args.sites, "w") as handle:
        for index in sorted(kept, key=lambda index: (candidates[index][3], candidates[index][2])):
            region, rows, x0, y0, x1, y1 = candidates[index]
            handle.write(f"{region} {x0:.3f} {y0:.3f} {rows}\n")
    print(f"spare plan: {len(samples)} points, {len(candidates)} candidate sites, {len(kept)} modules")


if __name__ == "__main__":
    main()
