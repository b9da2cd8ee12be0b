#!/usr/bin/env python3
"""Build and run the datapath unit testbenches under Verilator and in four states"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "datapath", "unit")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
CLOCKS = "tests/unit/datapath/pcc_unit_clocks.sv"
WAIVERS = "tests/unit/datapath/lint.vlt"

# testbench top, sources, golden script and parameter sets of each unit
UNITS = {
    "sample_port": {
        "top": "pcc_sample_port_tb",
        "module": "pcc_sample_port",
        "rtl": ["rtl/pcc_sample_port.sv"],
        "files": [CLOCKS, "rtl/pcc_sample_port.sv", "tests/unit/sample_port/pcc_sample_port_tb.sv"],
        "golden": None,
        "fingers": [None],
    },
    "subtractor": {
        "top": "pcc_subtractor_tb",
        "module": "pcc_subtractor",
        "rtl": ["rtl/pcc_subtractor.sv"],
        "files": [CLOCKS, "rtl/pcc_sample_port.sv", "rtl/pcc_subtractor.sv",
                  "tests/unit/subtractor/pcc_subtractor_tb.sv"],
        "golden": "tests/unit/subtractor/golden.py",
        "fingers": [None],
    },
    "delay_line": {
        "top": "pcc_delay_line_tb",
        "module": "pcc_delay_line",
        "rtl": ["rtl/pcc_sram_512x64.sv", "rtl/pcc_delay_line.sv"] + SRAM_MODELS,
        "files": [CLOCKS, "rtl/pcc_sram_512x64.sv", "rtl/pcc_delay_line.sv",
                  "tests/unit/delay_line/pcc_delay_line_tb.sv"] + SRAM_MODELS,
        "golden": "tests/unit/delay_line/golden.py",
        "fingers": [4, 8, 12],
    },
    "despreader_bank": {
        "top": "pcc_despreader_bank_tb",
        "module": "pcc_despreader_bank",
        "rtl": ["rtl/pcc_despreader_unit.sv", "rtl/pcc_despreader_bank.sv"],
        "files": [CLOCKS, "rtl/pcc_despreader_unit.sv", "rtl/pcc_despreader_bank.sv",
                  "tests/unit/despreader_bank/pcc_despreader_bank_tb.sv"],
        "golden": "tests/unit/despreader_bank/golden.py",
        "fingers": [4, 8, 12],
    },
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    return result.returncode, lines


def passed(code, lines):
    """A run passes when it exits cleanly and BENCH PASS is its last bench line."""
    bench = [line for line in lines if line.startswith("BENCH ")]
    failed = any("%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line for line in lines)
    return code == 0 and not failed and bench and bench[-1] == "BENCH PASS"


def lint(unit, fingers, folder):
    """Lint the unit's own sources with every warning on."""
    spec = UNITS[unit]
    command = ["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", "--top-module", spec["module"], WAIVERS]
    if fingers is not None:
        command.append("-GFINGERS=%d" % fingers)
    code, lines = run(command + spec["rtl"], os.path.join(folder, "lint.log"))
    findings = [line for line in lines if line.startswith("%")]
    return code == 0 and not findings, findings


def build_verilator(unit, fingers, folder):
    spec = UNITS[unit]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "-j", "2",
               "--top-module", spec["top"], "-Mdir", os.path.join(folder, "verilator")]
    if fingers is not None:
        command.append("-GFINGERS=%d" % fingers)
    command += spec["files"]
    code, lines = run(command, os.path.join(folder, "verilator_build.log"))
    if code != 0:
        print("\n".join(lines[-20:]))
        raise SystemExit("%s: Verilator build failed" % unit)
    return [os.path.join(folder, "verilator", "V" + spec["top"])]


def four_state_command(unit, fingers):
    spec = UNITS[unit]
    command = ["tools/four_state_sim.sh", spec["top"], "1", "-DFUNCTIONAL"]
    if fingers is not None:
        command += ["-GFINGERS=%d" % fingers]
    return command + spec["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=sorted(UNITS))
    parser.add_argument("--simulator", choices=("verilator", "four_state", "both"), default="both")
    arguments = parser.parse_args()

    failures = []
    for unit in arguments.units:
        spec = UNITS[unit]
        for fingers in spec["fingers"]:
            name = unit if fingers is None else "%s_f%d" % (unit, fingers)
            folder = os.path.join(BUILD, name)
            os.makedirs(folder, exist_ok=True)
            clean, findings = lint(unit, fingers, folder)
            print("%s lint: %s" % (name, "clean" if clean else "%d findings" % len(findings)))
            if not clean:
                print("\n".join(findings[:20]))
                failures.append(name + " lint")

            plusargs = []
            if spec["golden"]:
                command = [sys.executable, spec["golden"], "--output", folder]
                if fingers is not None:
                    command += ["--fingers", str(fingers)]
                code, lines = run(command, os.path.join(folder, "golden.log"))
                print("\n".join(lines))
                if code != 0:
                    failures.append(name + " golden")
                    continue
                plusargs.append("+vectors=" + folder)

            simulators = ["verilator", "four_state"] if arguments.simulator == "both" else [arguments.simulator]
            for simulator in simulators:
                if simulator == "verilator":
                    print("%s: building with Verilator" % name)
                    base = build_verilator(unit, fingers, folder)
                else:
                    base = four_state_command(unit, fingers)

                # the clean run must pass and the run with a wrong expectation must fail
                for corrupt in (0, 1):
                    label = "%s %s %s" % (name, simulator, "corrupted" if corrupt else "clean")
                    log = os.path.join(folder, "%s_%s.log" % (simulator, "corrupted" if corrupt else "clean"))
                    code, lines = run(base + plusargs + ["+corrupt=%d" % corrupt], log)
                    ok = passed(code, lines)
                    expected = not corrupt
                    verdict = "as expected" if ok == expected else "WRONG"
                    print("%s: %s (%s), log %s" % (label, "pass" if ok else "fail", verdict,
                                                   os.path.relpath(log, ROOT)))
                    if ok != expected:
                        failures.append(label)
                        print("\n".join(lines[-15:]))

    if failures:
        print("FAILED: " + ", ".join(failures))
        return 1
    print("all unit testbenches behaved as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
