#!/usr/bin/env python3
"""Liberty of the spare cell kinds"""

import argparse
import csv
import gzip
import re
import sys

GROUPS = ["SIMPLE", "AO", "OA", "INVBUF"]


def cell_blocks(text):
    position = 0
    pattern = re.compile(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        start = match.start()
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), text[start:index + 1]
        position = index + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kinds", default="flow/spare_kinds.csv")
    parser.add_argument("--liberty-dir", required=True, help="the kit's NLDM folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--without", action="append", default=[], help="a kind to leave out, as for a change that ran over its stock")
    arguments = parser.parse_args()

    # Logic kinds only: the flip-flops are placed by hand, not mapped
    wanted = {row["master"] for row in csv.DictReader(open(arguments.kinds)) if not row["master"].startswith("SDF")}
    unknown = sorted(set(arguments.without) - wanted)
    if unknown:
        sys.exit(f"spare_liberty: not a spare kind: {', '.join(unknown)}")
    wanted -= set(arguments.without)
    header = None
    found = {}
    for group in GROUPS:
        paths = sorted(__import__("glob").glob(f"{arguments.liberty_dir}/asap7sc7p5t_{group}_LVT_{arguments.corner}_nldm_*.lib.gz"))
        if not paths:
            sys.exit(f"spare_liberty: no {group} LVT {arguments.corner} Liberty in {arguments.liberty_dir}")
        text = gzip.open(paths[0], "rt").read()
        if header is None:
            header = text[:re.search(r'\n\s*cell\s*\(', text).start()]
        for name, block in cell_blocks(text):
            if name in wanted:
                found[name] = block
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"spare_liberty: kinds not found: {', '.join(missing)}")
    with open(arguments.out, "w") as stream:
        stream.write(header + "".join(found[name] for name in sorted(found)) + "\n}\n")
    print(f"spare_liberty: {len(found)} kinds written to {arguments.out}")


if __name__ == "__main__":
    main()
