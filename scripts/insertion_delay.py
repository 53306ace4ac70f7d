#!/usr/bin/env python3
# ============================================================================
# insertion_delay.py : clock insertion-delay arcs of timing views
# ============================================================================
"""Reads the min_clock_tree_path and max_clock_tree_path tables of Liberty
views, writes them as a table, or compares them with a reference table."""

import argparse
import csv
import re
import sys

FIELDS = ["corner", "pin", "kind", "edge", "slew_ps", "delay_ps"]


class ViewError(Exception):
    pass


def corner_of(path):
    match = re.search(r"_(slow|typical|fast)\.lib$", path)
    if not match:
        raise ViewError(f"{path}: no corner (slow, typical or fast) in the file name")
    return match.group(1)


def templates(text, path):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\("([^"]*)"\)', match.group(2))
        if index:
            found[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    if not found:
        raise ViewError(f"{path}: no table template")
    return found


def arcs(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    corner = corner_of(path)
    indexes = templates(text, path)
    rows = []
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = pin.end()
        following = re.search(r'\n\s*pin\("', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)\n\s{6}\}", body, re.S):
            kind = timing.group(1)
            for table in re.finditer(r'cell_(rise|fall)\((\w+)\)\s*\{\s*values\("([^"]*)"\)', timing.group(2)):
                edge, template, values = table.groups()
                if template not in indexes:
                    raise ViewError(f"{path}: pin {pin.group(1)}: unknown template {template}")
                delays = values.split(",")
                if len(delays) != len(indexes[template]):
                    raise ViewError(f"{path}: pin {pin.group(1)}: {kind} {edge} has {len(delays)} values "
                                    f"for {len(indexes[template])} slews")
                for slew, delay in zip(indexes[template], delays):
                    try:
                        value = float(delay)
                    except ValueError:
                        raise ViewError(f"{path}: pin {pin.group(1)}: unparsed value {delay!r}")
                    rows.append({"corner": corner, "pin": pin.group(1), "kind": kind, "edge": edge,
                                 "slew_ps": f"{slew:g}", "delay_ps": f"{value:.2f}"})
    if not rows:
        raise ViewError(f"{path}: no insertion-delay arc")
    return rows


def group_of(row):
    return (row["corner"], row["pin"], row["kind"], row["edge"])


def read_reference(path):
    try:
        with open(path) as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        raise ViewError(f"{path}: columns {reader.fieldnames}, not {FIELDS}")
    curves = {}
    for number, row in enumerate(reader, start=2):
        try:
            point = (float(row["slew_ps"]), float(row["delay_ps"]))
        except (TypeError, ValueError):
            raise ViewError(f"{path}: row {number}: unparsed slew or delay")
        curves.setdefault(group_of(row), []).append(point)
    if not curves:
        raise ViewError(f"{path}: no row")
    return {group: sorted(points) for group, points in curves.items()}


# The last slew of a table is the pin's own transition limit, which moves
# with the design, so the reference is read at the view's slew, linearly
# between its two nearest points.
def at_slew(points, slew):
    if len(points) == 1:
        return points[0][1]
    for (low_slew, low), (high_slew, high) in zip(points, points[1:]):
        if slew <= high_slew or (high_slew, high) == points[-1]:
            return low + (high - low) * (slew - low_slew) / (high_slew - low_slew)
    return points[-1][1]


def write(views, header):
    writer = csv.DictWriter(sys.stdout, FIELDS, lineterminator="\n")
    for line in header:
        print(f"# {line}")
    writer.writeheader()
    for path in views:
        for row in arcs(path):
            writer.writerow(row)


def compare(views, reference_path, tolerance):
    reference = read_reference(reference_path)
    seen = set()
    worst = {}
    failed = 0
    total = 0
    print("corner\tpin\tkind\tedge\tslew_ps\treference_ps\tview_ps\tdifference_ps\tresult")
    for path in views:
        for row in arcs(path):
            group = group_of(row)
            if group not in reference:
                raise ViewError(f"{path}: {' '.join(group)} is not in {reference_path}")
            seen.add(group)
            old = at_slew(reference[group], float(row["slew_ps"]))
            new = float(row["delay_ps"])
            difference = new - old
            result = "pass" if abs(difference) <= tolerance else "FAIL"
            failed += result == "FAIL"
            total += 1
            if group[:3] not in worst or abs(difference) > abs(worst[group[:3]]):
                worst[group[:3]] = difference
            print("\t".join([*group, row["slew_ps"], f"{old:.2f}", f"{new:.2f}", f"{difference:+.2f}", result]))
    corners = {group[0] for group in seen}
    missing = [group for group in reference if group[0] in corners and group not in seen]
    if missing:
        raise ViewError(f"{reference_path}: {len(missing)} tables missing from the views, "
                        f"such as {' '.join(missing[0])}")
    print()
    for group, difference in sorted(worst.items()):
        print(f"worst\t{group[0]}\t{group[1]}\t{group[2]}\t{difference:+.2f} ps")
    print(f"{'FAIL' if failed else 'pass'}  {total - failed} of {total} arcs within {tolerance:g} ps "
          f"of {reference_path}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="Liberty views named LEVEL_CORNER.lib")
    parser.add_argument("--reference", help="reference table to compare with")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--header", action="append", default=[], help="comment line of a written table")
    arguments = parser.parse_args()
    try:
        if arguments.reference:
            return compare(arguments.views, arguments.reference, arguments.tolerance)
        write(arguments.views, arguments.header)
        return 0
    except ViewError as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
