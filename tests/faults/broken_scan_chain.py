#!/usr/bin/env python3
"""Broken scan chain in a routed netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist to damage in place")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same layout")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    # Pick the flop in the middle of the chain
    flops = []
    with open(arguments.chains) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, _, instance = line.split()[:4]
            if int(chain) == arguments.chain:
                flops.append((int(position), instance))
    if not flops:
        sys.exit("broken_scan_chain: no chain %d in %s" % (arguments.chain, arguments.chains))
    flops.sort()
    position, victim = flops[len(flops) // 2]

    # Tie its scan input low, which cuts the chain in two
    with open(arguments.netlist) as file:
        text = file.read()
    name = re.escape(victim if re.fullmatch(r"[A-Za-z_]\w*", victim) else "\\" + victim + " ")
    found = re.search(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", text)
    if not found:
        sys.exit("broken_scan_chain: no SI pin of %s in %s" % (victim, arguments.netlist))
    text = text[:found.start(2)] + "1'b0" + text[found.end(2):]
    with open(arguments.netlist, "w") as file:
        file.write(text)
    print("broken_scan_chain: chain %d cut at position %d of %d, %s SI tied low (was %s)"
          % (arguments.chain, position, len(flops), victim, found.group(2)))


if __name__ == "__main__":
    main()
