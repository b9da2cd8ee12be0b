#!/usr/bin/env python3
"""Sum up the read-back of the hand-off views.

Reads, for each mode at each corner, the logs of three sessions: the
hand-off netlist and SPEF in the timer with the hand-off SDC (flat) and
with the constraints that it was made from (source), and the abstract and
timing view in the layout tool (view). Prints:

- what each flat session read, and its worst setup and hold slack beside
  the sign-off run's figure for the same mode and corner;
- the hand-off SDC against its source: worst slacks, every port group and
  every port bit;
- the SPEF's total wire capacitance beside the sign-off run's figure;
- the checks of the abstract;
- each port group flat and through the view, and the difference.

The hand-off SDC must time the block as its source does, within 0.001 ns
on every port bit and worst slack. A view that reads a port path better
than flat timing hides a miss at the chip, so the view may be at most
0.01 ns optimistic; one that reads it worse costs the chip slack that it
has, at most 0.1 ns, 1.5% of the core clock's period. A port group outside
these bounds passes only as a listed miss, within the bound that the list
gives it, and a listed miss that is back within the tolerance fails until
it is taken off the list.

It exits with status 1 when a log is missing, a line it needs is not in a
log, a check of the abstract failed, the timer left a driver without
parasitics, or a figure is outside these bounds.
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
    """{(check, direction, ports): (slack, crpr, path)} of one session."""
    paths = {}
    for found in re.finditer(rf"^read-back {name}: port (\w+) +(\w+) +(\S+) +slack +{FLOAT} crpr +{FLOAT}  (.*)$",
                             text, re.M):
        check, direction, ports, slack, crpr, path = found.groups()
        paths[(check, direction, ports)] = (float(slack), float(crpr), path)
    return paths


def port_bits(text, name):
    """{(check, port): slack} of one session."""
    return {(check, port): float(slack) for check, port, slack
            in re.findall(rf"^read-back {name}: bit (\w+) +(\S+) {FLOAT}$", text, re.M)}


def flat_session(work, kind, mode, corner, failures):
    """Text and name of a flat session's log, after its common checks."""
    log = os.path.join(work, f"{kind}_{mode}_{corner}.log")
    text = read(log)
    name = f"{kind} {mode} {corner}"
    find(rf"^read-back {name}: done$", text, log)
    find(rf"^read-back {name}: \d+ instances, \d+ nets in ", text, log)
    # An input that reaches no pin has no wires, and is the only driver that may lack them
    unused = set(re.findall(rf"^read-back {name}: input (\S+) reaches no pin$", text, re.M))
    for state in ("unannotated", "partially unannotated"):
        found = find(rf"^Found (\d+) {state} drivers\.\n((?: \S+\n)*)", text, log)
        drivers = found.group(2).split()
        if len(drivers) != int(found.group(1)):
            failures.append(f"{name}: {found.group(1)} {state} drivers, {len(drivers)} of them named")
        elif set(drivers) - (unused if state == "unannotated" else set()):
            failures.append(f"{name}: {found.group(1)} {state} drivers")
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        failures.append(f"{name}: {errors[0]}")
    return text, name, log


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
    parser.add_argument("--agreement", type=float, default=0.001,
                        help="largest difference in ns between the hand-off SDC and its source on any slack")
    parser.add_argument("--optimism", type=float, default=0.01,
                        help="largest amount in ns by which a port path's slack through the view may exceed the flat one")
    parser.add_argument("--pessimism", type=float, default=0.1,
                        help="largest amount in ns by which it may fall short of the flat one")
    parser.add_argument("--misses", help="file of port groups that may lie outside the tolerance, each with its bound")
    args = parser.parse_args()

    misses = {}
    if args.misses:
        with open(args.misses) as text:
            for line in text:
                words = line.split("#")[0].split()
                if words:
                    if len(words) != 5:
                        print(f"read-back: '{line.strip()}' in {args.misses} is not 'mode corner check ports bound'; FAIL")
                        return 1
                    misses[tuple(words[:4])] = float(words[4])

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
        flat = {}
        source = {}
        for mode in MODES:
            for corner in CORNERS:
                text, name, log = flat_session(args.work, "flat", mode, corner, failures)
                flat[(mode, corner)] = (text, name)
                for check in ("setup", "hold"):
                    found = find(rf"^read-back {name}: worst {check} +slack +{FLOAT}  (.*)$", text, log)
                    slack = float(found.group(1))
                    reference = signoff_figure(f"{check}_slack_{mode}_{corner}_")
                    out.append(f"{mode:<6} {corner:<6} {check:<6} {slack:8.3f} {reference:9.3f} "
                               f"{slack - reference:+7.3f}  {found.group(2)}")
                warnings = {}
                for code in re.findall(r"^Warning (\d+):", text, re.M):
                    warnings[code] = warnings.get(code, 0) + 1
                if warnings:
                    out.append(f"{'':<14}timer warnings: " + ", ".join(f"{count} x {code}" for code, count in sorted(warnings.items())))
                source[(mode, corner)] = flat_session(args.work, "source", mode, corner, failures)[:2]

        out.append("")
        out.append("Hand-off SDC against the constraints it was made from, on the same netlist and SPEF (ns)")
        out.append(f"{'mode':<6} {'corner':<6} {'compared':>8} {'largest diff':>12}  where")
        for mode in MODES:
            for corner in CORNERS:
                text, name = flat[(mode, corner)]
                source_text, source_name = source[(mode, corner)]
                pairs = {}
                for check in ("setup", "hold"):
                    for kind, (session_text, session_name) in (("flat", (text, name)), ("source", (source_text, source_name))):
                        where = f"{session_name} log"
                        found = find(rf"^read-back {session_name}: worst {check} +slack +{FLOAT}  ", session_text, where)
                        pairs.setdefault(("worst", check), {})[kind] = float(found.group(1))
                for kind, session_text, session_name in (("flat", text, name), ("source", source_text, source_name)):
                    for key, (slack, _, _) in port_paths(session_text, session_name).items():
                        pairs.setdefault(("group", key[0], key[2]), {})[kind] = slack
                    for key, slack in port_bits(session_text, session_name).items():
                        pairs.setdefault(("bit",) + key, {})[kind] = slack
                bits = sum(1 for key in pairs if key[0] == "bit")
                if not bits or not any(key[0] == "group" for key in pairs):
                    raise Missing(f"no port bit or group in the flat read-back of {mode} {corner}")
                largest = (0.0, None)
                for key, values in sorted(pairs.items()):
                    label = " ".join(key)
                    if len(values) != 2:
                        failures.append(f"sdc {mode} {corner}: {label} timed only by the {next(iter(values))} session")
                        continue
                    difference = values["flat"] - values["source"]
                    if abs(difference) >= abs(largest[0]):
                        largest = (difference, label)
                    if abs(difference) > args.agreement:
                        failures.append(f"sdc {mode} {corner}: {label} {values['flat']:.4f} against "
                                        f"{values['source']:.4f} from the source constraints")
                out.append(f"{mode:<6} {corner:<6} {len(pairs):8d} {largest[0]:+12.4f}  {largest[1]}"
                           f" ({bits} port bits, worst slacks and port groups)")

        out.append("")
        out.append("SPEF total capacitance against the sign-off run's extraction")
        for corner in CORNERS:
            nets, total = spef_capacitance(os.path.join(args.handoff, f"pcc_{corner}.spef"))
            reference = signoff_figure(f"wire_capacitance_{corner}_")
            out.append(f"{corner:<6} {nets} nets {total:10.2f} pF, sign-off {reference:10.2f} pF, "
                       f"{100 * (total / reference - 1):+.2f}%")

        out.append("")
        out.append("View read-back: abstract and Liberty in the layout tool")
        views = {}
        for mode in MODES:
            for corner in CORNERS:
                log = os.path.join(args.work, f"view_{mode}_{corner}.log")
                text = read(log)
                name = f"view {mode} {corner}"
                find(rf"^read-back {name}: done$", text, log)
                for found in re.finditer(rf"^read-back {name}: (pass|FAIL)  (.*)$", text, re.M):
                    out.append(f"{mode:<6} {corner:<6} {found.group(1)}  {found.group(2)}")
                    if found.group(1) == "FAIL":
                        failures.append(f"{name}: {found.group(2)}")
                for found in re.finditer(rf"^read-back {name}: (\d+ pins on the .*|\d+ commands of .*)$", text, re.M):
                    out.append(f"{mode:<6} {corner:<6} {found.group(1)}")
                views[(mode, corner)] = port_paths(text, name)

        out.append("")
        out.append("Port groups: slack flat (netlist, hand-off SDC and SPEF) and through the view (Liberty), in ns,")
        out.append("with the clock reconvergence pessimism that flat timing removes on the path (crpr)")
        out.append(f"{'set':<11} {'check':<6} {'ports':<12} {'flat':>8} {'crpr':>7} {'view':>8} {'diff':>7}  flat path")
        used = set()
        for mode in MODES:
            for corner in CORNERS:
                text, name = flat[(mode, corner)]
                paths = port_paths(text, name)
                if not paths:
                    raise Missing(f"no port path in the flat read-back of {mode} {corner}")
                for key, (slack, crpr, path) in paths.items():
                    if key not in views[(mode, corner)]:
                        raise Missing(f"no {key[0]} path of {key[2]} in the view read-back of {mode} {corner}")
                    view = views[(mode, corner)][key][0]
                    difference = view - slack
                    mark = ""
                    listed = (mode, corner, key[0], key[2])
                    if not -args.pessimism <= difference <= args.optimism:
                        if listed in misses and min(0.0, misses[listed]) <= difference <= max(0.0, misses[listed]):
                            mark = f"  listed miss, within {misses[listed]:+.3f}"
                            used.add(listed)
                        else:
                            mark = "  outside the tolerance"
                            failures.append(f"{mode} {corner} {key[0]} {key[2]}: view {view:.4f} against flat {slack:.4f} ns")
                    elif listed in misses:
                        failures.append(f"{mode} {corner} {key[0]} {key[2]}: listed as a miss but within the tolerance")
                        used.add(listed)
                    out.append(f"{mode + ' ' + corner:<11} {key[0]:<6} {key[2]:<12} {slack:8.4f} {crpr:7.4f} {view:8.4f} "
                               f"{difference:+7.4f}  {path}{mark}")
        for listed in sorted(set(misses) - used):
            failures.append(f"listed miss {' '.join(listed)} matches no port group")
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
    out.append(f"read-back: all views read back; hand-off SDC within {args.agreement} ns of its source; port groups "
               f"through the view between {args.pessimism} ns below and {args.optimism} ns above flat timing, "
               f"{len(used)} listed misses aside")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
