#!/usr/bin/env python3
"""Trial synthesis and timing of each datapath unit at the slow corner"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "datapath", "synth")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MEMORY = os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MEMORY_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
CORE = 6.45

# Input and output delays give each port the budget of the path it belongs
# to: a crossing from or to clk_core has one core period, a pin its budget.
UNITS = {
    "pcc_sample_port": {
        "files": ["rtl/pcc_sample_port.sv"], "period": 25.8, "memory": False,
        "inputs": {"fe_*": 10.3}, "outputs": {"sample_index*": 25.8 - CORE},
    },
    "pcc_subtractor": {
        "files": ["rtl/pcc_subtractor.sv"], "period": 25.8, "memory": False,
        "inputs": {"sum_*": 25.8 - CORE}, "outputs": {"res_*": 11.6, "residual_*": 25.8 - CORE},
    },
    "pcc_delay_line": {
        "files": ["rtl/pcc_sram_512x64.sv", "rtl/pcc_delay_line.sv"], "period": 25.8, "memory": True,
        "inputs": {"mod_*": 12.9, "fetch_*": 25.8 - CORE}, "outputs": {"fetch_*": 25.8 - CORE},
    },
    "pcc_despreader_bank": {
        "files": ["rtl/pcc_despreader_unit.sv", "rtl/pcc_despreader_bank.sv"], "period": 12.9, "memory": False,
        "inputs": {"far_*": 12.9 - CORE}, "outputs": {"dsp_*": 5.8},
    },
}


def synthesize(unit, fingers, folder):
    spec = UNITS[unit]
    files = " ".join(os.path.join(ROOT, name) for name in spec["files"])
    parameter = "-G FINGERS=%d " % fingers if "FINGERS" in open(os.path.join(ROOT, spec["files"][-1])).read() else ""
    script = []
    if spec["memory"]:
        script.append("read_liberty -lib %s" % MEMORY)
    script += [
        "read_slang %s--top %s %s" % (parameter, unit, files),
        "synth -top %s -flatten" % unit,
        "dfflibmap -liberty %s" % CELLS,
        "abc -D %d -liberty %s" % (int(spec["period"] * 1000), CELLS),
        "opt_clean -purge",
        "autoname",
        "tee -o %s stat -liberty %s" % (os.path.join(folder, "stat.txt"), CELLS),
        "write_verilog -noattr %s" % os.path.join(folder, "netlist.v"),
    ]
    with open(os.path.join(folder, "synth.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(folder, "yosys.log"), "w") as log:
        code = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "synth.ys")],
                              stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise SystemExit("%s: synthesis failed, see %s" % (unit, os.path.join(folder, "yosys.log")))


def time_unit(unit, folder):
    spec = UNITS[unit]
    period = spec["period"]
    tcl = ["read_lef %s" % TECH_LEF, "read_lef %s" % CELL_LEF, "read_liberty %s" % CELLS]
    if spec["memory"]:
        tcl += ["read_lef %s" % MEMORY_LEF, "read_liberty %s" % MEMORY]
    tcl += [
        "read_verilog %s" % os.path.join(folder, "netlist.v"),
        "link_design %s" % unit,
        "create_clock -name clk -period %.2f [get_ports clk]" % period,
        "set all_data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]",
        "set_input_delay 0 -clock clk [lsearch -inline -all -not -exact $all_data_inputs [get_ports rst_n]]",
        "set_output_delay 0 -clock clk [all_outputs]",
    ]
    for pattern, delay in spec["inputs"].items():
        tcl.append("set_input_delay %.2f -clock clk [get_ports %s]" % (delay, pattern))
    for pattern, delay in spec["outputs"].items():
        tcl.append("set_output_delay %.2f -clock clk [get_ports %s]" % (delay, pattern))
    # Buffer the high fan-out nets as placement would, with short wires.
    tcl += [
        "set_wire_rc -signal -resistance 3.5e-4 -capacitance 1.5e-4",
        "set_max_fanout 16 [current_design]",
        "set_max_transition 1.0 [current_design]",
        "repair_design",
        "puts \"register to register\"",
        "report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3",
        "puts \"inputs to registers\"",
        "report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 3",
        "puts \"registers to outputs\"",
        "report_checks -path_delay max -to [all_outputs] -format full -digits 3",
        "repair_timing -setup -setup_margin 0.2",
        "puts \"after sizing\"",
        "report_worst_slack -max -digits 3",
    ]
    with open(os.path.join(folder, "timing.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    with open(os.path.join(folder, "timing.log"), "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                        os.path.join(folder, "timing.tcl")],
                       stdout=log, stderr=subprocess.STDOUT)


def summarize(unit, fingers, folder):
    stat = open(os.path.join(folder, "stat.txt")).read()
    count = re.search(r"(\d+)\s+[\d.E+]+\s+cells", stat) or re.search(r"Number of cells:\s+(\d+)", stat)
    area = re.search(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", stat)
    timing = open(os.path.join(folder, "timing.log")).read()
    groups = re.split(r"^(register to register|inputs to registers|registers to outputs|after sizing)$",
                      timing, flags=re.M)
    lines = []
    for title, body in zip(groups[1::2], groups[2::2]):
        slack = re.search(r"([-\d.]+)\s+slack", body)
        arrival = re.search(r"([\d.]+)\s+data arrival time", body)
        startpoint = re.search(r"Startpoint: (\S+)", body)
        endpoint = re.search(r"Endpoint: (\S+)", body)
        path = body.split("data arrival time")[0]
        cells = re.findall(r"\((sg13g2_\w+)\)\s*$", path, flags=re.M)
        depth = len([cell for cell in cells if not re.match(r"sg13g2_(df|sdf|buf)", cell)])
        if slack:
            lines.append("  %-22s slack %7s ns, arrival %6s ns, %2d logic cells, %s -> %s"
                         % (title, slack.group(1), arrival.group(1) if arrival else "?", depth,
                            startpoint.group(1), endpoint.group(1)))
    print("%s (FINGERS=%s): %s cells, area %s um2" % (unit, fingers, count.group(1) if count else "?",
                                                     area.group(1) if area else "?"))
    sized = re.search(r"after sizing\s+worst slack(?: max)?\s+([-\d.]+)", timing)
    if sized:
        lines.append("  worst slack after sizing %s ns" % sized.group(1))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=sorted(UNITS))
    parser.add_argument("--fingers", type=int, default=8, choices=(4, 8, 12))
    arguments = parser.parse_args()
    for unit in arguments.units:
        folder = os.path.join(BUILD, "%s_f%d" % (unit, arguments.fingers))
        os.makedirs(folder, exist_ok=True)
        print("%s: synthesizing into %s" % (unit, os.path.relpath(folder, ROOT)))
        synthesize(unit, arguments.fingers, folder)
        time_unit(unit, folder)
        summarize(unit, arguments.fingers, folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
