#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import Netlist, trace  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_break.py NETLIST BROKEN_NETLIST")
    netlist = Netlist(sys.argv[1])

    # Chain 3 takes its scan data from chain 4 part way along, and chain 4 from
    # chain 3 further along, so both lengths and both data streams change.
    first, first_at = 3, 100
    second, second_at = 4, 300
    names = []
    for chain, position in ((first, first_at), (second, second_at)):
        flops, _, fault = trace(netlist, chain)
        if fault or len(flops) <= position:
            sys.exit(f"scan_break: chain {chain} cannot be cut at flop {position}")
        names.append(flops[position])
    with open(sys.argv[2], "w") as handle:
        handle.write(netlist.swapped("SI", *names))
    first_name, second_name = names
    print(f"scan_break: swapped the scan inputs of {first_name} (chain {first}) and {second_name} (chain {second})")


if __name__ == "__main__":
    main()
