#!/usr/bin/env python3
"""Compare the flat port-group slacks of two hand-offs.

usage: scripts/compare_port_timing.py BEFORE_DIR AFTER_DIR

Each folder holds the flat read-back logs (flat_MODE_CORNER.log) that make
handoff writes in its work/readback folder. Every port group of every mode,
corner and check must be in both, or the script fails."""
import glob
import os
import re
import sys

LINE = re.compile(r"^read-back flat (\w+) (\w+): port (setup|hold)\s+(input|output)\s+(\S+)\s+slack\s+(-?[0-9.]+)")


def groups(folder):
    found = {}
    logs = sorted(glob.glob(os.path.join(folder, "flat_*.log")))
    if not logs:
        sys.exit("compare_port_timing: no flat read-back logs in %s" % folder)
    for path in logs:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line)
                if match:
                    mode, corner, check, _, group, slack = match.groups()
                    found[(mode, corner, check, group)] = float(slack)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = groups(sys.argv[1]), groups(sys.argv[2])
    if set(before) != set(after):
        sys.exit("compare_port_timing: the two hand-offs have different port groups: %s"
                 % sorted(set(before) ^ set(after)))
    print("%-6s %-5s %-6s %-12s %9s %9s %8s" % ("mode", "corner", "check", "ports", "before", "after", "change"))
    worst = max(before, key=lambda key: abs(after[key] - before[key]))
    for key in sorted(before):
        print("%-6s %-5s %-6s %-12s %9.4f %9.4f %+8.4f" % (*key, before[key], after[key], after[key] - before[key]))
    print("compare_port_timing: %d port groups, largest change %+.4f ns at %s" %
          (len(before), after[worst] - before[worst], " ".join(worst)))


if __name__ == "__main__":
    main()
