#!/usr/bin/env python3
import re
import sys

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


class Netlist:
    """Flat gate-level netlist: cells with scalar pin connections, assigns and ports."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}       # instance -> (master, {pin: net}, start, end)
        self.drivers = {}     # net -> (instance, pin)
        self.aliases = {}     # net -> net it is assigned from
        self.inputs = set()
        self.outputs = set()
        self.parse()

    def statements(self):
        # Comments are blanked to their length, so that offsets still point into the text.
        text = COMMENT.sub(lambda match: " " * len(match.group(0)), self.text)
        tokens = []
        start = None
        for match in TOKEN.finditer(text):
            escaped, name, number, symbol = match.groups()
            if start is None:
                start = match.start()
            if symbol == ";":
                yield tokens, start, match.end()
                tokens = []
                start = None
            elif escaped is not None:
                tokens.append(("name", escaped))
            elif name is not None:
                tokens.append(("name", name))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))

    @staticmethod
    def nets(tokens):
        """Splits a connection or an expression into bit names, one a scalar."""
        names = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "name":
                if index + 3 < len(tokens) and tokens[index + 1] == ("symbol", "[") and tokens[index + 3] == ("symbol", "]"):
                    names.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                    continue
                names.append(value)
            elif kind == "number":
                names.append("'" + value)
            index += 1
        return names

    def parse(self):
        for tokens, start, end in self.statements():
            if not tokens:
                continue
            first = tokens[0][1]
            if first == "module":
                continue
            if first in ("input", "output"):
                self.declare(first, tokens[1:])
                continue
            if first in ("wire", "endmodule", "supply0", "supply1", "tri"):
                continue
            if first == "assign":
                equal = tokens.index(("symbol", "="))
                left = self.nets(tokens[1:equal])
                right = self.nets(tokens[equal + 1:])
                if len(left) == len(right):
                    for target, source in zip(left, right):
                        self.aliases[target] = source
                continue
            if len(tokens) > 2 and tokens[0][0] == "name" and tokens[1][0] == "name" and tokens[2] == ("symbol", "("):
                self.instance(tokens, start, end)

    def declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == ("symbol", "["):
            width = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        for kind, value in tokens:
            if kind != "name":
                continue
            bits = [value] if width is None else [f"{value}[{bit}]" for bit in range(min(width), max(width) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, tokens, start, end):
        master = tokens[0][1]
        name = tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("symbol", ".") and index + 2 < len(tokens):
                pin = tokens[index + 1][1]
                depth = 0
                body = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == ("symbol", "("):
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    body.append(token)
                    index += 1
                bits = self.nets(body)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                    if pin in OUTPUT_PINS:
                        self.drivers[bits[0]] = (name, pin)
            index += 1
        self.cells[name] = (master, pins, start, end)

    def swapped(self, pin, first, second):
        """Text of the netlist with the nets on one pin of two cells exchanged."""
        pattern = re.compile(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)")
        matches = []
        for name in (first, second):
            _, _, start, end = self.cells[name]
            match = pattern.search(self.text, start, end)
            if not match:
                raise KeyError(f"{name} has no pin {pin}")
            matches.append(match)
        later, earlier = sorted(matches, key=lambda match: match.start(), reverse=True)
        text = self.text[:later.start()] + earlier.group(0) + self.text[later.end():]
        return text[:earlier.start()] + later.group(0) + text[earlier.end():]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def trace(netlist, chain):
    """Follows chain's output back to a scan input, through buffers and inverters."""
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        if net in netlist.inputs:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                return flops, inversions, f"starts at input {net}"
            if int(match.group(1)) != chain:
                return flops, inversions, f"starts at scan_in[{match.group(1)}]"
            return flops, inversions, None
        if net not in netlist.drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = netlist.drivers[net]
        if name in visited:
            return flops, inversions, f"loops at {name}"
        visited.add(name)
        master, pins, _, _ = netlist.cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            source = "SI"
        elif BUFFER.match(master):
            source = "A"
        elif INVERTER.match(master):
            inversions += 1
            source = "A"
        else:
            return flops, inversions, f"passes through {master} {name}"
        if source not in pins:
            return flops, inversions, f"{name}/{source} is not connected"
        net = netlist.resolve(pins[source])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST RECORD")
    netlist = Netlist(sys.argv[1])
    count = len([port for port in netlist.outputs if port.startswith("scan_out[")])
    scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell[0]))
    failures = []
    owner = {}
    lengths = []

    # TRACE EACH CHAIN
    with open(sys.argv[2], "w") as record:
        print(f"flops {len(scan_flops)}", file=record)
        for chain in range(count):
            flops, inversions, fault = trace(netlist, chain)
            if fault:
                failures.append(f"chain {chain} is broken: after {len(flops)} flops it {fault}")
            for flop in flops:
                if flop in owner:
                    failures.append(f"{flop} is on chains {owner[flop]} and {chain}")
                owner[flop] = chain
            lengths.append(len(flops))
            print(f"chain {chain} {len(flops)} {inversions % 2}", file=record)
            print(f"scan_chains: chain {chain}: {len(flops)} flops, {inversions} inversions" + (f", BROKEN ({fault})" if fault else ""))

    # COVERAGE AND BALANCE
    if count != 16:
        failures.append(f"{count} scan outputs, not 16")
    missing = [flop for flop in scan_flops if flop not in owner]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    print(f"scan_chains: {len(scan_flops)} scan flops, {sum(lengths)} on chains")
    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
