#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST COPY PORT...")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    header_end = text.index(";") + 1
    header = text[:header_end]
    body = text[header_end:]

    # Each output leaves the port list and stays as a wire, so that its drivers keep a net.
    for port in sys.argv[3:]:
        header, removed = re.subn(r"\s*\b" + re.escape(port) + r"\b\s*,|,\s*\b" + re.escape(port) + r"\b(?=\s*\))", "", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if removed != 1 or declared != 1:
            sys.exit(f"remove_outputs: {port} is not an output port of {sys.argv[1]}")

    with open(sys.argv[2], "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
