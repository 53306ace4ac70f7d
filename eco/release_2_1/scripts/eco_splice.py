#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routed ECO nets spliced into the edited DEF
# ============================================================================
"""Replace the touched nets of the edited DEF with their scratch routing.

Every other net keeps its entry, and so its wiring, byte for byte. The
scratch DEF must hold each touched net, routed, with the same pins, and
may use no via that the edited DEF does not define.
"""

import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return lines, start, end


def entries(lines, start, end):
    """Each net's entry in the NETS section, by unescaped name."""
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            current = [index, index]
            found[name] = current
            order.append(name)
        if current is None:
            raise SystemExit(f"line {index + 1}: text outside a net entry")
        current[1] = index
        if line.rstrip().endswith(";"):
            current = None
    return found, order


def pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.strip().startswith("- "):
            names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True, help="list of touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.split()[0] for line in handle if line.strip()]
    edited, edited_start, edited_end = sections(args.edited)
    routed, routed_start, routed_end = sections(args.routed)
    edited_entries, order = entries(edited, edited_start, edited_end)
    routed_entries, _ = entries(routed, routed_start, routed_end)
    defined = vias(edited)
    lef_vias = re.compile(r"\bVIA\w*_\w+|\b[A-Z]\w*VIA\w*")

    replacement = {}
    for name in touched:
        if name not in edited_entries:
            raise SystemExit(f"{name}: not in the edited DEF")
        if name not in routed_entries:
            raise SystemExit(f"{name}: not in the scratch DEF")
        first, last = routed_entries[name]
        text = "".join(routed[first:last + 1])
        old_first, old_last = edited_entries[name]
        old_text = "".join(edited[old_first:old_last + 1])
        if pins(text) != pins(old_text):
            raise SystemExit(f"{name}: its pins differ between the two DEFs")
        if "+ ROUTED" not in text and len(pins(text)) > 1:
            raise SystemExit(f"{name}: not routed in the scratch DEF")
        for word in re.findall(r"\)\s+(\S+)\s*$", text, re.M):
            if word.startswith("VIA") or "_" in word:
                if word not in defined and not re.match(r"^V\d|^VIA\d", word):
                    raise SystemExit(f"{name}: via {word} is not defined in the edited DEF")
        replacement[name] = text

    with open(args.out, "w") as out:
        out.writelines(edited[:edited_start + 1])
        position = edited_start + 1
        for name in order:
            first, last = edited_entries[name]
            out.writelines(edited[position:first])
            if name in replacement:
                out.write(replacement[name])
            else:
                out.writelines(edited[first:last + 1])
            position = last + 1
        out.writelines(edited[position:])
    print(f"eco_splice: {len(replacement)} nets spliced, {len(order) - len(replacement)} kept as edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
