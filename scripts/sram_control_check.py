#!/usr/bin/env python3
"""SRAM control check"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time

MEMORY_PREFIX = "RM_IHPSG13_1P_"
CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
RESET_PORTS = {"rst_n", "hresetn"}

# Name the register cells, and those that act without a clock edge
SYNCHRONOUS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch"}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
NO_OUTPUT = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("-f "):
                files += read_list(line[3:].strip())
            else:
                files.append(line)
    return files


def liberty_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("FAIL: PDK_ROOT is not set")
    base = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(base, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for size in ("64x64", "512x64"):
        files.append(os.path.join(base, "sg13g2_sram", "lib", "RM_IHPSG13_1P_%s_c2_bm_bist_typ_1p20V_25C.lib" % size))
    for path in files:
        if not os.path.isfile(path):
            sys.exit("FAIL: cell library %s not found" % path)
    return files


def elaborate(sources, top, parameters, work):
    """Flatten the design with Yosys and return its netlist as JSON."""
    netlist = os.path.join(work, "netlist.json")
    script = os.path.join(work, "elaborate.ys")
    log = os.path.join(work, "yosys.log")
    overrides = " ".join("-G %s" % item for item in parameters)
    with open(script, "w") as handle:
        for path in liberty_files():
            handle.write("read_liberty -lib %s\n" % path)
        handle.write("read_slang -D FUNCTIONAL --top %s %s %s\n" % (top, overrides, " ".join(sources)))
        handle.write("hierarchy -top %s\n" % top)
        handle.write("proc\nflatten\nmemory\nopt_clean\n")
        handle.write("write_json %s\n" % netlist)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("FAIL: Yosys could not elaborate %s, see the messages above" % top)
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


class Cones:
    def __init__(self, module):
        self.cells = module["cells"]
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.inputs[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name

    def register_name(self, cell):
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        for bit in self.cells[cell]["connections"].get("Q", []):
            if bit in self.names:
                return self.names[bit]
        return cell

    def trace(self, bits):
        """Registers, inputs and untraced points in the combinational fan-in of the bits."""
        registers = set()
        inputs = set()
        problems = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                inputs.add(self.inputs[bit])
                continue
            cell = self.driver.get(bit)
            if cell is None:
                problems.add("net %s has no driver" % self.names.get(bit, bit))
                continue
            kind = self.cells[cell]["type"]
            if kind in SYNCHRONOUS or kind in ASYNCHRONOUS:
                registers.add(cell)
                continue
            if not kind.startswith("$") or kind.startswith("$mem"):
                problems.add("%s (%s) drives net %s" % (cell, kind, self.names.get(bit, bit)))
                continue
            directions = self.cells[cell].get("port_directions", {})
            for pin, pin_bits in self.cells[cell]["connections"].items():
                if directions.get(pin) == "input":
                    stack.extend(b for b in pin_bits if isinstance(b, int))
        return registers, inputs, problems


def main():
    parser = argparse.ArgumentParser(
        description="Fail when a register with an asynchronous reset reaches an SRAM input pin through logic alone.")
    parser.add_argument("sources", nargs="*", help="SystemVerilog files")
    parser.add_argument("-f", "--file-list", help="file list, default rtl/files.f when no sources are given")
    parser.add_argument("--top", default="pcc")
    parser.add_argument("-G", "--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--keep", help="keep the netlist and the Yosys log in this folder")
    arguments = parser.parse_args()

    sources = list(arguments.sources)
    if arguments.file_list or not sources:
        sources = read_list(arguments.file_list or "rtl/files.f") + sources
    for path in sources:
        if not os.path.isfile(path):
            sys.exit("FAIL: source %s not found" % path)

    started = time.time()
    work = arguments.keep or tempfile.mkdtemp(prefix="sram_control_")
    os.makedirs(work, exist_ok=True)
    print("elaborating %s from %d files with Yosys" % (arguments.top, len(sources)))
    module = elaborate(sources, arguments.top, arguments.parameter, work)
    cones = Cones(module)

    # Trace each input pin of each memory
    memories = sorted(name for name, cell in module["cells"].items() if cell["type"].startswith(MEMORY_PREFIX))
    checked_registers = set()
    bad_registers = set()
    pins = 0
    failures = []
    for memory in memories:
        cell = module["cells"][memory]
        directions = cell["port_directions"]
        for pin in sorted(cell["connections"]):
            if directions.get(pin) != "input" or pin in CLOCK_PINS:
                continue
            pins += 1
            registers, inputs, problems = cones.trace(cell["connections"][pin])
            checked_registers |= registers
            for problem in sorted(problems):
                failures.append("%s %s: cannot be traced: %s" % (memory, pin, problem))
            for port in sorted(inputs & RESET_PORTS):
                failures.append("%s %s: reset input %s reaches the pin through logic alone" % (memory, pin, port))
            for register in sorted(registers):
                kind = module["cells"][register]["type"]
                if kind in ASYNCHRONOUS:
                    bad_registers.add(register)
                    failures.append("%s %s: register %s (%s) has an asynchronous reset"
                                    % (memory, pin, cones.register_name(register), kind))
        print("%s (%s): input pins traced" % (memory, cell["type"]))

    print("%d memories, %d input pins, %d registers in their cones, %d of them with an asynchronous reset, %.0f s"
          % (len(memories), pins, len(checked_registers), len(bad_registers), time.time() - started))
    if not arguments.keep:
        shutil.rmtree(work, ignore_errors=True)
    if not memories:
        print("FAIL: no %s* memory found in %s" % (MEMORY_PREFIX, arguments.top))
        return 1
    if failures:
        for line in failures:
            print("FAIL: " + line)
        print("SRAM CONTROL CHECK FAIL: %d finding%s" % (len(failures), "" if len(failures) == 1 else "s"))
        return 1
    print("SRAM CONTROL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
