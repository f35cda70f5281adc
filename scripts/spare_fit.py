#!/usr/bin/env python3
"""Fit of a mapped change onto the spare stock"""

import argparse
import csv
import re
import sys

CLUSTERS_IN_REACH = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="mapped change, written by Yosys as Verilog")
    parser.add_argument("--kinds", default="flow/spare_kinds.csv")
    arguments = parser.parse_args()

    stock = {row["master"]: int(row["per_cluster"]) * CLUSTERS_IN_REACH for row in csv.DictReader(open(arguments.kinds))}
    text = open(arguments.netlist).read()

    # Count the cells and anything that is not a spare kind
    used = {}
    problems = []
    for match in re.finditer(r"^[ \t]*(\\?[A-Za-z_$][^\s(]*)[ \t]+(\\?[^\s(]+)[ \t]*\(", text, re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "endmodule", "reg", "always"):
            continue
        used[cell] = used.get(cell, 0) + 1
    for cell, count in sorted(used.items()):
        if cell not in stock:
            problems.append(f"{count} {cell} is no spare kind")
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*\d+'[bhd][0-9a-fA-FxXzZ]+\s*;", text, re.M):
        problems.append(f"{match.group(1)} is a constant, which takes a tied spare INVx2 or a tie net")
    registers = len(re.findall(r"^\s*always\b", text, re.M))
    if registers:
        problems.append(f"{registers} registers left unmapped, each of which takes a spare SDFHx1 and its reset a spare AND2x2")
    if not used:
        problems.append("no cells found")

    print(f"spare_fit: {sum(used.values())} cells against the stock of {CLUSTERS_IN_REACH} clusters")
    print(f"  {'kind':22s} {'used':>5s} {'stock':>6s}")
    for master in sorted(stock, key=lambda name: -used.get(name, 0)):
        mark = "" if used.get(master, 0) <= stock[master] else "  over"
        print(f"  {master:22s} {used.get(master, 0):5d} {stock[master]:6d}{mark}")
        if mark:
            problems.append(f"{used[master]} {master} against a stock of {stock[master]}")
    if problems:
        print(f"spare_fit: FAIL ({'; '.join(problems)})")
        sys.exit(1)
    print("spare_fit: PASS (every cell is a spare kind within the stock of four clusters)")


if __name__ == "__main__":
    main()
