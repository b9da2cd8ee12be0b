#!/usr/bin/env python3
"""Copy a netlist with one NAND gate turned into a NOR gate."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Change the first instance only, which inverts one net
    gate = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", re.M)
    match = gate.search(text)
    if not match:
        sys.exit(f"change_gate: no sg13g2_nand2_1 in {args.netlist}")
    text = text[:match.start()] + gate.sub(r"\1sg13g2_nor2_1\2\3", match.group(0)) + text[match.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"change_gate: {match.group(3)} is now sg13g2_nor2_1 in {args.output}")


if __name__ == "__main__":
    main()
