#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two flops of one chain swapped."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop from scan_in")
    parser.add_argument("--second", type=int, default=105)
    args = parser.parse_args()

    instances, driver = scan_chains.read_netlist(args.netlist)
    flops, _, problem = scan_chains.trace(instances, driver, args.chain)
    if problem:
        sys.exit(f"break chain: chain {args.chain} is already broken: {problem}")
    if not 0 < args.first < args.second < len(flops):
        sys.exit(f"break chain: positions {args.first} and {args.second} are not inside chain {args.chain} of {len(flops)}")

    first = flops[args.first]
    second = flops[args.second]
    first_net = instances[first][1]["SCD"]
    second_net = instances[second][1]["SCD"]

    with open(args.netlist) as handle:
        text = handle.read()

    # Rewrite the SCD pin inside each of the two instances
    def swap(text, name, old, new):
        start = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
        if not start:
            sys.exit(f"break chain: {name} not found")
        end = text.index(");", start.end())
        body = text[start.end():end]
        pin = ".SCD(" + old + (" )" if old.startswith("\\") else ")")
        if body.count(pin) != 1:
            sys.exit(f"break chain: SCD of {name} not found as {pin}")
        replacement = ".SCD(" + new + (" )" if new.startswith("\\") else ")")
        return text[:start.end()] + body.replace(pin, replacement) + text[end:]

    text = swap(text, first, first_net, second_net)
    text = swap(text, second, second_net, first_net)

    with open(args.output, "w") as handle:
        handle.write(text)
    shorter = len(flops) - (args.second - args.first)
    print(f"break chain: swapped SCD of {first} and {second} in chain {args.chain} in {args.output}")
    print(f"break chain: chain {args.chain} now runs {shorter} flops from scan_in to scan_out, the layout has {len(flops)}")


if __name__ == "__main__":
    main()
