#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare-cell group centres of one level, region by region
# ============================================================================
#
# Input is a JSON file written by the layout step:
#   {"reach": 45, "need": 2, "sample": 2.0, "grid": 1.5,
#    "footprint": [w, h],
#    "regions": [{"name", "clock", "pitch", "rects": [[x0, y0, x1, y1], ...],
#                 optional "line" (the axis line) and "ends" (gaps at the low
#                 and high end of the axis)}],
#    "blocks": [[x0, y0, x1, y1], ...]}
# Output is one line a group: REGION X Y (group centre, um).
#
# Groups first stand at the region's pitch along its long axis. Every place
# where a cell may stand must then see `need` groups of its own region
# within `reach` (Manhattan), and groups are added where most places still
# see too few, until none does.

import argparse
import json
import math
import sys

import numpy as np


def inside_any(x, y, rects):
    for x0, y0, x1, y1 in rects:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return True
    return False


def box_free(x, y, w, h, rects, blocks):
    corners = [(x - w / 2, y - h / 2), (x + w / 2, y - h / 2), (x - w / 2, y + h / 2), (x + w / 2, y + h / 2)]
    if not all(inside_any(cx, cy, rects) for cx, cy in corners):
        return False
    for bx0, by0, bx1, by1 in blocks:
        if x + w / 2 > bx0 and x - w / 2 < bx1 and y + h / 2 > by0 and y - h / 2 < by1:
            return False
    return True


def grid_points(rects, step, keep):
    points = []
    for x0, y0, x1, y1 in rects:
        nx = max(1, int(math.floor((x1 - x0) / step)))
        ny = max(1, int(math.floor((y1 - y0) / step)))
        for i in range(nx + 1):
            for j in range(ny + 1):
                x = x0 + (x1 - x0) * i / nx
                y = y0 + (y1 - y0) * j / ny
                if keep(x, y):
                    points.append((x, y))
    return np.array(sorted(set(points)))


def plan_region(region, blocks, settings):
    rects = region["rects"]
    w, h = settings["footprint"]
    reach = settings["reach"]
    need = settings["need"]
    xs0 = min(r[0] for r in rects)
    ys0 = min(r[1] for r in rects)
    xs1 = max(r[2] for r in rects)
    ys1 = max(r[3] for r in rects)
    along_x = (xs1 - xs0) >= (ys1 - ys0)

    def in_block(x, y):
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks)

    places = grid_points(rects, settings["sample"], lambda x, y: not in_block(x, y))
    candidates = grid_points(rects, settings["grid"], lambda x, y: box_free(x, y, w, h, rects, blocks))
    if len(places) == 0 or len(candidates) == 0:
        raise SystemExit(f"spare_plan: region {region['name']} has no free place")

    # Seeds evenly along the long axis on one line, close enough that every
    # place on the line's far edge still sees two of them, and one beside
    # each end of the region
    length = (xs1 - xs0) if along_x else (ys1 - ys0)
    middle = region.get("line", (ys0 + ys1) / 2 if along_x else (xs0 + xs1) / 2)
    spread = max(ys1 - middle, middle - ys0) if along_x else max(xs1 - middle, middle - xs0)
    first, last = region.get("ends", [settings["end"], settings["end"]])
    step = min(region["pitch"], reach - spread - (w if along_x else h) / 2 - max(first, last))
    if step <= 0:
        raise SystemExit(f"spare_plan: region {region['name']} is too wide for one line of groups")
    count = int(math.ceil((length - first - last) / step - 1e-9)) + 1
    chosen = []
    for i in range(count):
        t = (xs0 if along_x else ys0) + first + (length - first - last) * i / max(1, count - 1)
        sx, sy = (t, middle) if along_x else (middle, t)
        along = np.abs(candidates[:, 0] - sx) if along_x else np.abs(candidates[:, 1] - sy)
        across = np.abs(candidates[:, 1] - sy) if along_x else np.abs(candidates[:, 0] - sx)
        best = int(np.argmin(4 * along + across))
        if best not in chosen:
            chosen.append(best)

    def cover(indices):
        counts = np.zeros(len(places), dtype=int)
        for k in indices:
            cx, cy = candidates[k]
            counts += (np.abs(places[:, 0] - cx) + np.abs(places[:, 1] - cy) <= reach).astype(int)
        return counts

    counts = cover(chosen)
    while (counts < need).any():
        short = places[counts < need]
        deficit = (need - counts[counts < need]).astype(float)
        gain = np.zeros(len(candidates))
        for (px, py), d in zip(short, deficit):
            gain += d * (np.abs(candidates[:, 0] - px) + np.abs(candidates[:, 1] - py) <= reach)
        gain[chosen] = -1
        best = int(np.argmax(gain))
        if gain[best] <= 0:
            raise SystemExit(f"spare_plan: region {region['name']} cannot cover {len(short)} places")
        chosen.append(best)
        counts = cover(chosen)

    # The pitch holds between every two neighbours along the axis, except
    # across a stretch of the axis that the region does not reach
    axis = 0 if along_x else 1
    spans = sorted((r[axis], r[axis + 2]) for r in rects)

    def reached(lo, hi):
        point = lo
        for a, b in spans:
            if a <= point + 1e-6 and b > point:
                point = b
        return point >= hi - 1e-6

    while True:
        order = sorted(chosen, key=lambda k: candidates[k][axis])
        gaps = [(candidates[b][axis] - candidates[a][axis], a, b) for a, b in zip(order, order[1:])
                if reached(candidates[a][axis], candidates[b][axis])]
        wide = [g for g in gaps if g[0] > region["pitch"] + 1e-6]
        if not wide:
            break
        _, a, b = wide[0]
        mid = (candidates[a] + candidates[b]) / 2
        best = int(np.argmin(np.abs(candidates[:, 0] - mid[0]) + np.abs(candidates[:, 1] - mid[1])))
        if best in chosen:
            raise SystemExit(f"spare_plan: region {region['name']} cannot keep its pitch")
        chosen.append(best)

    return [(region["name"], float(candidates[k][0]), float(candidates[k][1]))
            for k in sorted(chosen, key=lambda k: (candidates[k][axis], candidates[k][1 - axis]))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan_input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.plan_input) as handle:
        settings = json.load(handle)
    groups = []
    for region in settings["regions"]:
        groups += plan_region(region, settings["blocks"], settings)
    with open(args.out, "w") as handle:
        handle.write("# region x y (group centres, um), written by scripts/spare_plan.py\n")
        for name, x, y in groups:
            handle.write(f"{name} {x:.3f} {y:.3f}\n")
    per = {}
    for name, _, _ in groups:
        per[name] = per.get(name, 0) + 1
    print("spare plan: " + ", ".join(f"{k} {v}" for k, v in per.items()) + f", {len(groups)} groups")


if __name__ == "__main__":
    sys.exit(main())
