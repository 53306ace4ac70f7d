#!/usr/bin/env python3
# ============================================================================
# break_chains.py : bank netlist with two broken scan chains
# ============================================================================

import argparse
import re
import sys

BYPASS_CHAIN = 2
CUT_CHAIN = 5
LINK = 100


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain scan_in\[(\d+)\]", line)
            if header:
                current = chains.setdefault(int(header[1]), [])
            elif line.startswith("  ") and not line.startswith("  through"):
                current.append(line.strip().replace("\\", ""))
    return chains


def scan_input(netlist, flop):
    """Span of the net on the flop's SI pin"""
    escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
    instance = re.search(r"^\s*SDFH\w+\s+" + escaped + r"\s*\(", netlist, re.M)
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
    chains = chain_flops(args.chains)

    # Bypass: the next flop takes this flop's scan input, so the chain is one
    # flop shorter and of the other polarity
    bypassed = chains[BYPASS_CHAIN][LINK]
    start, end = scan_input(netlist, bypassed)
    bypass_net = netlist[start:end]
    start, end = scan_input(netlist, chains[BYPASS_CHAIN][LINK + 1])
    edits = [(start, end, bypass_net)]

    # Cut: the scan input is left undriven, so the rest of the chain is X
    start, end = scan_input(netlist, chains[CUT_CHAIN][LINK])
    edits.append((start, end, "scan_cut"))

    for start, end, net in sorted(edits, reverse=True):
        netlist = netlist[:start] + net + netlist[end:]
    netlist, count = re.subn(r"^( input \[7:0\] scan_in;\n)", r"\1 wire scan_cut;\n",
                             netlist, count=1, flags=re.M)
    if count != 1:
        sys.exit("break_chains: no scan_in declaration")

    with open(args.output, "w") as handle:
        handle.write(netlist)
    print(f"break_chains: chain {BYPASS_CHAIN} bypasses {bypassed}, "
          f"chain {CUT_CHAIN} is cut at {chains[CUT_CHAIN][LINK]}")


if __name__ == "__main__":
    main()
