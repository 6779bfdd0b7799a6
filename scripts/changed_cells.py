#!/usr/bin/env python3
"""Cells that an ECO added to and removed from a layout, from the two netlists written from it."""

import argparse
import re

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def instances(path):
    with open(path) as file:
        text = file.read()
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        found[name.lstrip("\\")] = master
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--added", required=True, help="file to list the added cells in")
    arguments = parser.parse_args()

    start = instances(arguments.start)
    final = instances(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    with open(arguments.added, "w") as file:
        file.write("".join(name + "\n" for name in added))
    print("changed_cells: %d added, %d removed, %d with another master, of %d start cells" %
          (len(added), len(removed), len(resized), len(start)))


if __name__ == "__main__":
    main()
