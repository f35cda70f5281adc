#!/usr/bin/env python3
"""Flow stage stamp."""

import argparse
import hashlib
import os
import sys


def section(path, name):
    # A section starts at a comment line of its own name after a blank line
    # and runs to the next comment line that follows a blank line.
    lines = open(path).read().splitlines()
    found = None
    for index, line in enumerate(lines):
        starts = line.startswith("# ") and (index == 0 or not lines[index - 1].strip())
        if found is not None and starts:
            return lines[found:index]
        if starts and line[2:].strip() == name:
            found = index
    if found is None:
        sys.exit(f"stage_hash: no section '{name}' in {path}")
    return lines[found:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    digest = hashlib.sha256()

    # Hash the settings of the stage, without comments and blank lines
    for name in arguments.section:
        digest.update(f"section {name}\n".encode())
        for line in section(arguments.config, name):
            if line.strip() and not line.lstrip().startswith("#"):
                digest.update((line + "\n").encode())

    # Hash settings given on the command line
    for text in arguments.text:
        words = " ".join(text.split())
        digest.update(f"text {words}\n".encode())

    # Hash the input files, the previous stage's stamp among them
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: input {path} does not exist")
        # Name a file by its path from the project root, so that a checkout in
        # another folder still matches the stamps in build/
        name = os.path.relpath(os.path.abspath(path), os.getcwd())
        if name.startswith(".."):
            name = path
        digest.update(f"file {name}\n".encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())

    with open(arguments.out, "w") as stamp:
        stamp.write(digest.hexdigest() + "\n")


if __name__ == "__main__":
    main()
