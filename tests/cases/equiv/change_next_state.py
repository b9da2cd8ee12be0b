#!/usr/bin/env python3
"""Copy a netlist with the gate in front of one state register changed."""

import argparse
import re
import sys
from collections import Counter

# Cells swapped for a cell of the other function with the same pins
DUALS = {
    "o21ai_1": "a21oi_1",
    "nand2_1": "nor2_1",
    "nand2_2": "nor2_2",
    "nand3_1": "nor3_1",
    "nand4_1": "nor4_1",
    "and2_1": "or2_1",
    "and2_2": "or2_2",
    "and3_1": "or3_1",
    "and3_2": "or3_2",
    "and4_1": "or4_1",
    "and4_2": "or4_2",
}
DUALS.update({second: first for first, second in list(DUALS.items())})

INSTANCE = re.compile(r"^[ \t]*(?!module\b)(\w+)[ \t]+(\\\S+ |\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+ |[^()\s]*)\s*\)", re.S)
NET = re.compile(r"\\\S+|[^\s{},]+")
OUTPUT_PINS = ("X", "Y")


def net_name(text):
    return text.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_regfile/u_ahb_slave/state[0]",
                        help="net on the Q pin of the state register, as the RTL names the bit")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Read every cell and the nets on its pins
    cells = []
    readers = Counter()
    for match in INSTANCE.finditer(text):
        connections = PIN.findall(match.group(3))
        pins = {pin: net_name(nets) for pin, nets in connections}
        cells.append((match, pins))
        for pin, nets in connections:
            if pin not in OUTPUT_PINS + ("Q",):
                readers.update(net_name(net) for net in NET.findall(nets))
    print(f"change_next_state: {len(cells)} cells read from {args.netlist}")

    # Find the register and the net on its D pin
    registers = [(match, pins) for match, pins in cells if pins.get("Q") == args.register and "D" in pins]
    if len(registers) != 1:
        sys.exit(f"change_next_state: {len(registers)} registers drive {args.register}, expected one")
    register, register_pins = registers[0]
    next_state = register_pins["D"]
    print(f"change_next_state: register {net_name(register.group(2))} takes its next state from {next_state}")

    # Find the gate that drives it alone
    drivers = [(match, pins) for match, pins in cells
               if any(pins.get(pin) == next_state for pin in OUTPUT_PINS)]
    if len(drivers) != 1:
        sys.exit(f"change_next_state: {len(drivers)} cells drive {next_state}, expected one")
    gate, gate_pins = drivers[0]
    cell = gate.group(1)
    if not cell.startswith("sg13g2_"):
        sys.exit(f"change_next_state: {next_state} comes from a {cell}, not a gate")
    if readers[next_state] != 1:
        sys.exit(f"change_next_state: {next_state} has {readers[next_state]} readers, so a change "
                 f"to its gate would reach more than the register")
    function = cell[len("sg13g2_"):]
    if function not in DUALS:
        sys.exit(f"change_next_state: {net_name(gate.group(2))} is a {cell}, which has no dual with the same pins")
    changed = "sg13g2_" + DUALS[function]

    # Change the cell name of that one instance
    start = gate.start(1)
    text = text[:start] + changed + text[gate.end(1):]

    with open(args.output, "w") as handle:
        handle.write(text)
    inputs = ", ".join(f"{pin}={net}" for pin, net in gate_pins.items() if pin not in OUTPUT_PINS)
    print(f"change_next_state: {net_name(gate.group(2))} ({inputs}) is now {changed} "
          f"instead of {cell}, in {args.output}")


if __name__ == "__main__":
    main()
