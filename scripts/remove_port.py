#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Split off the port list of the first module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()

    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_port: {args.netlist} has no port {port}")
        ports.remove(port)

        # Keep the net as a wire, so the cells that drive it stay connected
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text_after, count = declaration.subn(r"\1wire\2", text[body_start:], count=1)
        if count != 1:
            sys.exit(f"remove_port: no output declaration of {port} in {args.netlist}")
        text = text[:body_start] + text_after

    port_list = ",\n    ".join(ports)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"remove_port: {args.output} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
