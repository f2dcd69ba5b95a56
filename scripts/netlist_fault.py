#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import Netlist  # noqa: E402

USAGE = """usage: netlist_fault.py NETLIST COPY swap PIN CELL CELL
       netlist_fault.py NETLIST COPY high PIN CELL
A cell is named as a register (its name up to any $ suffix) or as port:NAME, the cell that drives that output."""


def find(netlist, cell):
    if cell.startswith("port:"):
        net = netlist.resolve(cell[5:])
        if net not in netlist.drivers:
            sys.exit(f"netlist_fault: no cell drives {cell[5:]}")
        return netlist.drivers[net][0]
    names = [name for name in netlist.cells if name == cell or name.split("$")[0] == cell]
    if len(names) != 1:
        sys.exit(f"netlist_fault: {len(names)} cells are named {cell}")
    return names[0]


def tied_high(netlist, name, pin):
    """Text of the netlist with one pin moved onto the net of a tie-high cell."""
    ties = [cell[1]["H"] for cell in netlist.cells.values() if cell[0].startswith("TIEHI") and "H" in cell[1]]
    if not ties:
        sys.exit("netlist_fault: the netlist has no tie-high cell")
    _, _, start, end = netlist.cells[name]
    match = re.compile(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)").search(netlist.text, start, end)
    if not match:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    net = ties[0]
    written = f"\\{net} " if re.search(r"[^A-Za-z0-9_]", net) else net
    return netlist.text[:match.start()] + f".{pin}({written})" + netlist.text[match.end():]


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5 or arguments[2] not in ("swap", "high"):
        sys.exit(USAGE)
    netlist = Netlist(arguments[0])
    kind, pin = arguments[2], arguments[3]
    cells = [find(netlist, cell) for cell in arguments[4:]]
    if kind == "swap" and len(cells) == 2:
        try:
            text = netlist.swapped(pin, *cells)
        except KeyError as error:
            sys.exit(f"netlist_fault: {error.args[0]}")
    elif kind == "high" and len(cells) == 1:
        text = tied_high(netlist, cells[0], pin)
    else:
        sys.exit(USAGE)
    with open(arguments[1], "w") as handle:
        handle.write(text)
    print(f"netlist_fault: {kind} on {pin} of {', '.join(arguments[4:])} ({', '.join(cells)})")


if __name__ == "__main__":
    main()
