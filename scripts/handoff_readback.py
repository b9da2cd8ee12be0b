#!/usr/bin/env python3
"""Sum up the read-back of the hand-off views.

Reads the logs of the flat read-back (netlist, SDC and SPEF in the timer,
each mode at each corner) and of the view read-back (abstract and Liberty
in the layout tool, each corner), and the SPEF of each corner. Prints:

- what each flat session read, and its worst setup and hold slack beside
  the sign-off run's figure for the same mode and corner;
- the SPEF's total wire capacitance beside the sign-off run's figure;
- the checks of the abstract;
- each compared port path, flat and through the view, and the difference.

A view that reads a port path better than flat timing hides a miss at the
chip, so the view may be at most 0.01 ns optimistic (the timer's rounding
and the reference register's distance from the mean arrival). A view that
reads it worse costs the chip slack that it has: at most 0.1 ns, 1.5% of
the core clock's period.

It exits with status 1 when a log is missing, a line it needs is not in a
log, a check of the abstract failed, the timer left a driver without
parasitics, or a port path through the view is outside these bounds.
"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FLOAT = r"(-?[0-9.]+(?:e-?[0-9]+)?)"


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no log {path}")
    with open(path) as text:
        return text.read()


def find(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line matching '{pattern}' in {where}")
    return found


def port_paths(text, name):
    """{(check, direction, ports): (slack, path)} of one session."""
    paths = {}
    for found in re.finditer(rf"^read-back {name}: port (\w+) +(\w+) +(\S+) +slack +{FLOAT}  (.*)$", text, re.M):
        check, direction, ports, slack, path = found.groups()
        paths[(check, direction, ports)] = (float(slack), path)
    return paths


def spef_capacitance(path):
    """Total capacitance of the SPEF's nets, in pF."""
    unit = None
    total = 0.0
    nets = 0
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                _, value, scale = line.split()[:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or not nets:
        raise Missing(f"no capacitance unit or no net in {path}")
    return nets, total * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the read-back logs")
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--optimism", type=float, default=0.01,
                        help="largest amount in ns by which a port path's slack through the view may exceed the flat one")
    parser.add_argument("--pessimism", type=float, default=0.1,
                        help="largest amount in ns by which it may fall short of the flat one")
    args = parser.parse_args()

    failures = []
    out = []
    try:
        with open(args.signoff) as text:
            figures = json.load(text)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"read-back: no sign-off figures in {args.signoff} ({error}); FAIL")
        return 1

    def signoff_figure(prefix):
        keys = [key for key in figures if key.startswith(prefix)]
        if len(keys) != 1:
            raise Missing(f"no single sign-off figure {prefix}* in {args.signoff}")
        return figures[keys[0]]

    try:
        out.append("Flat read-back: hand-off netlist, SDC and SPEF in the timer")
        out.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'flat':>8} {'sign-off':>9} {'diff':>7}  worst path (flat)")
        flat_paths = {}
        means = {}
        for mode in MODES:
            for corner in CORNERS:
                log = os.path.join(args.work, f"flat_{mode}_{corner}.log")
                text = read(log)
                name = f"flat {mode} {corner}"
                find(rf"^read-back {name}: done$", text, log)
                find(rf"^read-back {name}: \d+ instances, \d+ nets in ", text, log)
                for kind in ("unannotated", "partially unannotated"):
                    count = int(find(rf"^Found (\d+) {kind} drivers\.", text, log).group(1))
                    if count:
                        failures.append(f"{name}: {count} {kind} drivers")
                errors = re.findall(r"^Error.*$", text, re.M)
                if errors:
                    failures.append(f"{name}: {errors[0]}")
                for check, side in (("setup", "setup"), ("hold", "hold")):
                    found = find(rf"^read-back {name}: worst {check} +slack +{FLOAT}  (.*)$", text, log)
                    slack = float(found.group(1))
                    reference = signoff_figure(f"{side}_slack_{mode}_{corner}_")
                    out.append(f"{mode:<6} {corner:<6} {check:<6} {slack:8.3f} {reference:9.3f} "
                               f"{slack - reference:+7.3f}  {found.group(2)}")
                warnings = {}
                for code in re.findall(r"^Warning (\d+):", text, re.M):
                    warnings[code] = warnings.get(code, 0) + 1
                if warnings:
                    out.append(f"{'':<14}timer warnings: " + ", ".join(f"{count} x {code}" for code, count in sorted(warnings.items())))
                if mode == "func":
                    flat_paths[corner] = port_paths(text, name)
                    for clock in ("clk_core", "hclk"):
                        means[(corner, clock)] = float(find(rf"^read-back {name}: mean arrival {clock} {FLOAT}$", text, log).group(1))

        out.append("")
        out.append("SPEF total capacitance against the sign-off run's extraction")
        for corner in CORNERS:
            nets, total = spef_capacitance(os.path.join(args.handoff, f"pcc_{corner}.spef"))
            reference = signoff_figure(f"wire_capacitance_{corner}_")
            out.append(f"{corner:<6} {nets} nets {total:10.2f} pF, sign-off {reference:10.2f} pF, "
                       f"{100 * (total / reference - 1):+.2f}%")

        out.append("")
        out.append("View read-back: abstract and Liberty in the layout tool")
        view_paths = {}
        for corner in CORNERS:
            log = os.path.join(args.work, f"view_{corner}.log")
            text = read(log)
            name = f"view {corner}"
            find(rf"^read-back {name}: done$", text, log)
            for found in re.finditer(rf"^read-back {name}: (pass|FAIL)  (.*)$", text, re.M):
                out.append(f"{corner:<6} {found.group(1)}  {found.group(2)}")
                if found.group(1) == "FAIL":
                    failures.append(f"{name}: {found.group(2)}")
            for found in re.finditer(rf"^read-back {name}: (\d+ pins on the .*)$", text, re.M):
                out.append(f"{corner:<6} {found.group(1)}")
            view_paths[corner] = port_paths(text, name)

        out.append("")
        out.append("Port paths: slack flat (netlist and SPEF) and through the view (Liberty), in ns")
        out.append(f"{'corner':<6} {'check':<6} {'ports':<12} {'flat':>8} {'view':>8} {'diff':>7}  flat path")
        for corner in CORNERS:
            if not flat_paths[corner]:
                raise Missing(f"no port path in the flat read-back at {corner}")
            out.append(f"{corner:<6} budgets from the mean clock arrival: clk_core {means[(corner, 'clk_core')]:.3f} ns, "
                       f"hclk {means[(corner, 'hclk')]:.3f} ns")
            for key, (flat, path) in flat_paths[corner].items():
                if key not in view_paths[corner]:
                    raise Missing(f"no {key[0]} path of {key[2]} in the view read-back at {corner}")
                view = view_paths[corner][key][0]
                difference = view - flat
                mark = "" if -args.pessimism <= difference <= args.optimism else "  outside the tolerance"
                if mark:
                    failures.append(f"{corner} {key[0]} {key[2]}: view {view:.3f} against flat {flat:.3f} ns")
                out.append(f"{corner:<6} {key[0]:<6} {key[2]:<12} {flat:8.3f} {view:8.3f} {difference:+7.3f}  {path}{mark}")
    except Missing as error:
        print("\n".join(out))
        print(f"read-back: {error}; FAIL")
        return 1

    out.append("")
    if failures:
        out.extend(f"read-back: FAIL  {text}" for text in failures)
        out.append(f"read-back: {len(failures)} failed; FAIL")
        print("\n".join(out))
        return 1
    out.append(f"read-back: all views read back; port paths through the view between {args.pessimism} ns below "
               f"and {args.optimism} ns above flat timing")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
