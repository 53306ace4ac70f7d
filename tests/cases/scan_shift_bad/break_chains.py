#!/usr/bin/env python3
# ============================================================================
# break_chains.py : netlist copy with two broken scan chains
# ============================================================================

import argparse
import re
import sys

BYPASS_CHAIN = 2
CUT_CHAIN = 5
LINK = 100


def chain_links(path):
    """Links of each chain from scan_in on, a flop name or None for a block"""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain scan_in\[(\d+)\]", line)
            if header:
                current = chains.setdefault(int(header[1]), [])
            elif line.startswith("  through "):
                current.append(None)
            elif line.startswith("  "):
                current.append(line.strip().replace("\\", ""))
    return chains


def scan_input(netlist, flop):
    """Span of the net on the flop's SI pin"""
    if re.search(r"\W", flop):
        name = re.escape("\\" + flop) + r"\s"
    else:
        name = re.escape(flop) + r"\s"
    instance = re.search(r"^\s*SDFH\w+\s+" + name + r"\s*\(", netlist, re.M)
    if not instance:
        sys.exit(f"break_chains: flop {flop} not found")
    pin = re.compile(r"\.SI\(\s*([^()\s]+)\s*\)").search(netlist, instance.end())
    end = netlist.index(");", instance.end())
    if not pin or pin.start() > end:
        sys.exit(f"break_chains: flop {flop} has no SI pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    chains = chain_links(args.chains)
    bypassed, following = chains[BYPASS_CHAIN][LINK:LINK + 2]
    cut = chains[CUT_CHAIN][LINK]
    if None in (bypassed, following, cut):
        sys.exit(f"break_chains: link {LINK} or the one after it is not a flop")

    # Bypass: the following flop takes this flop's scan input, so the chain
    # is one flop shorter and of the other polarity
    start, end = scan_input(netlist, bypassed)
    bypass_net = netlist[start:end]
    start, end = scan_input(netlist, following)
    edits = [(start, end, bypass_net)]

    # Cut: the scan input is left undriven, so the rest of the chain is X
    start, end = scan_input(netlist, cut)
    edits.append((start, end, "scan_cut"))

    for start, end, net in sorted(edits, reverse=True):
        netlist = netlist[:start] + net + netlist[end:]
    netlist, count = re.subn(r"^( input \[\d+:0\] scan_in;\n)", r"\1 wire scan_cut;\n",
                             netlist, count=1, flags=re.M)
    if count != 1:
        sys.exit("break_chains: no scan_in declaration")

    with open(args.output, "w") as handle:
        handle.write(netlist)
    print(f"break_chains: chain {BYPASS_CHAIN} bypasses {bypassed}, "
          f"chain {CUT_CHAIN} is cut at {cut}")


if __name__ == "__main__":
    main()
