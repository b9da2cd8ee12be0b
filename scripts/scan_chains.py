#!/usr/bin/env python3
"""Scan chains of a netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "Z"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
HOLD = re.compile(r"^sg13g2_and2_")


def read_netlist(path):
    """Return the instances as {name: (master, {pin: net})} and each net's driver."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUTS or (master.startswith("RM_") and pin.startswith("A_DOUT"))):
                driver[net] = (name, pin)
    return instances, driver


def from_scan_en(instances, driver, net):
    """Whether net is scan_en through buffers and an even number of inverters."""
    inversions = 0
    while net != "scan_en":
        source = driver.get(net)
        if source is None:
            return False
        master, pins = instances[source[0]]
        if INVERTER.match(master):
            inversions += 1
        elif not PASS_THROUGH.match(master):
            return False
        net = pins.get("A", "")
    return inversions % 2 == 0


def hold_input(instances, driver, pins):
    """The chain's input of the AND that holds scan_out low outside shift."""
    for enable, data in (("B", "A"), ("A", "B")):
        if from_scan_en(instances, driver, pins.get(enable, "")):
            return pins.get(data)
    return None


def trace(instances, driver, index):
    """Walk chain index back from scan_out to scan_in; return its flops from scan_in on."""
    flops = []
    inversions = 0
    seen = set()
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    while net != start:
        source = driver.get(net)
        if source is None:
            return flops[::-1], inversions, f"net {net} has no driver"
        name, pin = source
        if name in seen:
            return flops[::-1], inversions, f"loop at {name}"
        seen.add(name)
        master, pins = instances[name]
        if PASS_THROUGH.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        elif HOLD.match(master) and not flops and hold_input(instances, driver, pins):
            net = hold_input(instances, driver, pins)
        elif "SCD" in pins and pin == "Q":
            flops.append(name)
            net = pins["SCD"]
        else:
            return flops[::-1], inversions, f"{name} ({master}) drives {net}"
    return flops[::-1], inversions, ""


def chains(path, count):
    instances, driver = read_netlist(path)
    scan_flops = sum(1 for master, pins in instances.values() if "SCD" in pins)
    return [trace(instances, driver, index) for index in range(count)], scan_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", help="write index, length, first and last flop of each chain")
    parser.add_argument("--plusargs", help="write each chain's length as a plusarg of the bench")
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}")
    found, scan_flops = chains(args.netlist, args.chains)
    failures = 0
    rows = []
    for index, (flops, inversions, problem) in enumerate(found):
        if problem or inversions % 2 or not flops:
            failures += 1
            print(f"scan chains: chain {index} broken after {len(flops)} flops: {problem or f'{inversions} inverters'}")
            continue
        rows.append((index, len(flops), flops[0], flops[-1]))
        print(f"scan chains: chain {index:2d} {len(flops):5d} flops, first {flops[0]}, last {flops[-1]}")

    stitched = sum(row[1] for row in rows)
    print(f"scan chains: {stitched} of {scan_flops} scan flops in {len(rows)} chains")
    if stitched != scan_flops:
        failures += 1

    if args.table:
        with open(args.table, "w") as handle:
            for row in rows:
                handle.write("%d %d %s %s\n" % row)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for index, length, _, _ in rows:
                handle.write(f"+length_{index}={length}\n")

    if failures:
        print(f"scan chains: FAIL, {failures} problems")
        sys.exit(1)
    print(f"scan chains: PASS, {len(rows)} chains, longest {max(row[1] for row in rows)}")


if __name__ == "__main__":
    main()
