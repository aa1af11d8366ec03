#!/usr/bin/env python3
"""Broken scan chain netlists

Writes two copies of a level's netlist with a fault in its scan chains, for the shift
simulation to reject:

  cut.v   one scan flop's SI moved to a new net that nothing drives
  swap.v  the SI nets of two scan flops exchanged

  python3 tests/cases/scan_bad_netlists.py build/fdb_cache/finish.v build/scan/cases
"""
import os
import re
import sys

# Scan flops to break, by their order in the netlist
CUT_FLOP = 5000
SWAP_FLOPS = (3000, 12000)


def scan_inputs(text):
    """Return (instance name, span of its SI net) of each scan flop."""
    flops = []
    for match in re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        si = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        start = match.start(2) + si.start(1)
        flops.append((match.group(1), start, start + len(si.group(1))))
    return flops


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    flops = scan_inputs(text)
    print(f"scan_bad_netlists: {len(flops)} scan flops in {source}")

    # Cut one link
    name, start, end = flops[CUT_FLOP]
    cut = text[:start] + "scan_cut_link" + text[end:]
    cut = cut.replace("\n wire ", "\n wire scan_cut_link;\n wire ", 1)
    with open(os.path.join(out, "cut.v"), "w") as handle:
        handle.write(cut)
    print(f"scan_bad_netlists: cut.v: SI of {name} ({text[start:end]}) is left undriven")

    # Swap two links, the later span first so that the earlier offsets hold
    (first, first_start, first_end), (second, second_start, second_end) = \
        flops[SWAP_FLOPS[0]], flops[SWAP_FLOPS[1]]
    first_net, second_net = text[first_start:first_end], text[second_start:second_end]
    swap = text[:second_start] + first_net + text[second_end:]
    swap = swap[:first_start] + second_net + swap[first_end:]
    with open(os.path.join(out, "swap.v"), "w") as handle:
        handle.write(swap)
    print(f"scan_bad_netlists: swap.v: SI of {first} ({first_net}) and of {second} ({second_net}) exchanged")


if __name__ == "__main__":
    main()
