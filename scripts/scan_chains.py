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


def plain(name):
    """A netlist name without the escape of Verilog."""
    return name[1:] if name.startswith("\\") else name


def read_clocks(path):
    """Clocks of each register from scripts/scan_clocks.tcl: {flop: {(clock, edge)}}, generated clocks."""
    clocks = {}
    generated = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 5 and words[:2] == ["#", "clock"] and words[3] == "generated":
                if words[4] == "1":
                    generated.add(words[2])
            elif len(words) == 3 and words[1] in ("rise", "fall"):
                clocks.setdefault(words[2], set()).add((words[0], words[1]))
            else:
                sys.exit(f"scan chains: line {number} of {path} not understood: {line.strip()}; FAIL")
    if not clocks:
        sys.exit(f"scan chains: no register in {path}; FAIL")
    return clocks, generated


def flop_clock(flop, clocks, generated):
    """The clock of one flop: a generated clock before its master, or None."""
    found = clocks.get(plain(flop), set())
    preferred = {item for item in found if item[0] in generated} or found
    if len(preferred) != 1:
        return None
    return "/".join(next(iter(preferred)))


def chain_clocks(flops, clocks, generated):
    """Each clock of a chain with its count of flops, and the flops with none or several."""
    counts = {}
    unclear = []
    for flop in flops:
        clock = flop_clock(flop, clocks, generated)
        if clock is None:
            unclear.append(flop)
        else:
            counts[clock] = counts.get(clock, 0) + 1
    return counts, unclear


def read_checked(path):
    """The scan check's table: {index: (length, first, last)}."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            index, length, first, last = line.split()
            rows[int(index)] = (int(length), plain(first), plain(last))
    return rows


def describe(args, rows, found):
    """Write the hand-off's scan-chain description; return the number of problems."""
    func, func_generated = read_clocks(args.func_clocks)
    shift, shift_generated = read_clocks(args.shift_clocks)
    checked = read_checked(args.checked)
    problems = 0
    lines = []
    for index, length, first, last in rows:
        flops = found[index][0]
        shift_counts, shift_unclear = chain_clocks(flops, shift, shift_generated)
        func_counts, func_unclear = chain_clocks(flops, func, func_generated)
        if shift_unclear or func_unclear:
            problems += 1
            print(f"scan chains: chain {index}: {len(shift_unclear)} flops without one clock in shift, "
                  f"{len(func_unclear)} in func, first {(shift_unclear + func_unclear)[0]}")
        if list(shift_counts) != [args.shift_clock]:
            problems += 1
            print(f"scan chains: chain {index} shifts on {sorted(shift_counts)}, not on {args.shift_clock} alone")
        if checked.get(index) != (length, plain(first), plain(last)):
            problems += 1
            print(f"scan chains: chain {index} is {length} flops from {plain(first)} to {plain(last)}, "
                  f"the scan check shifted {checked.get(index)}")
        func_text = ",".join(f"{clock}:{count}" for clock, count in sorted(func_counts.items()))
        shift_text = ",".join(f"{clock}:{count}" for clock, count in sorted(shift_counts.items()))
        lines.append(f"{index} scan_in[{index}] scan_out[{index}] {length} {shift_text} {func_text} "
                     f"{plain(first)} {plain(last)}")
    if sorted(checked) != [row[0] for row in rows]:
        problems += 1
        print(f"scan chains: the scan check shifted chains {sorted(checked)}, the netlist has {[row[0] for row in rows]}")
    with open(args.describe, "w") as handle:
        handle.write(f"# Scan chains of level {args.level}: for each chain its scan-in and scan-out\n"
                     f"# ports, its length in flops, the clock and edge that shift it and that\n"
                     f"# clock its flops in func (with each clock's count of flops), and the\n"
                     f"# first flop (next to scan-in) and last (next to scan-out).\n"
                     f"# Generated by scripts/scan_chains.py from the hand-off netlist pcc.v and\n"
                     f"# the clocks that the timer finds with pcc_func_slow.sdc and pcc_shift_slow.sdc.\n"
                     f"# The lengths and end flops equal those that the scan check shifted.\n"
                     f"# Shift: scan_mode = 1 and scan_en = 1; one bit moves per rising edge\n"
                     f"# of scan_clk; no chain inverts; a bit on scan_in[n] reaches scan_out[n]\n"
                     f"# after as many edges as the chain is long. scan_out[n] is held low while\n"
                     f"# scan_en is 0.\n"
                     f"# chain scan_in scan_out length shift_clock func_clock first_flop last_flop\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"scan chains: description of {len(lines)} chains in {args.describe}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", help="write index, length, first and last flop of each chain")
    parser.add_argument("--plusargs", help="write each chain's length as a plusarg of the bench")
    parser.add_argument("--describe", help="write the hand-off's scan-chain description")
    parser.add_argument("--func-clocks", help="registers' clocks in func, from scripts/scan_clocks.tcl")
    parser.add_argument("--shift-clocks", help="registers' clocks in shift, from scripts/scan_clocks.tcl")
    parser.add_argument("--checked", help="the scan check's table of the same layout (--table)")
    parser.add_argument("--shift-clock", default="scan_clk/rise", help="the clock and edge that must shift every flop")
    parser.add_argument("--level", default="pcc")
    args = parser.parse_args()
    if args.describe and not (args.func_clocks and args.shift_clocks and args.checked):
        parser.error("--describe needs --func-clocks, --shift-clocks and --checked")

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
    if args.describe:
        failures += describe(args, rows, found)

    if failures:
        print(f"scan chains: FAIL, {failures} problems")
        sys.exit(1)
    print(f"scan chains: PASS, {len(rows)} chains, longest {max(row[1] for row in rows)}")


if __name__ == "__main__":
    main()
