#!/usr/bin/env python3
# ============================================================================
# drop_sum.py : static drop of both levels summed per rail
# ============================================================================
import argparse
import csv
import json
import re
import sys

NOMINAL_VOLTS = 0.7
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def top_drop_at_banks(folder, rail, banks):
    path = f"{folder}/{rail}.voltage.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    worst = None
    seen = set()
    for row in rows:
        name = row.get("Instance", "")
        if not re.fullmatch(banks, name):
            continue
        try:
            volts = float(row["Voltage"])
        except (KeyError, ValueError):
            fail(f"{path}: unparsed voltage for {name}")
        drop = NOMINAL_VOLTS - volts if rail == "VDD" else volts
        seen.add(name)
        if worst is None or drop > worst[0]:
            worst = (drop, name)
    if worst is None:
        fail(f"{path}: no supply node of a bank")
    return 100.0 * worst[0] / NOMINAL_VOLTS, worst[1], len(seen)


def bank_own_drop(report, rail):
    try:
        with open(report) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{report}: {error}")
    items = checks.get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not match:
                fail(f"{report}: unparsed drop/{rail}: {item.get('text')!r}")
            return float(match.group(1))
    fail(f"{report}: no drop/{rail} item in its ir check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top's ir folder of its sign-off run")
    parser.add_argument("--bank-report", required=True, help="the bank's report.json")
    parser.add_argument("--banks", default=r"u_bank[0-3]")
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()

    failed = False
    for rail in RAILS:
        top, node, count = top_drop_at_banks(args.top_ir, rail, args.banks)
        if count != args.count:
            fail(f"{rail}: {count} bank supply nodes in the top's analysis, expected {args.count}")
        own = bank_own_drop(args.bank_report, rail)
        total = top + own
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"{verdict}  {rail}: {top:.3f}% at {node} + {own:.3f}% in the bank = "
              f"{total:.3f}% (at most {LIMIT_PCT}%)")
    print("result " + ("fail" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
