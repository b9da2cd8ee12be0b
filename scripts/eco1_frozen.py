#!/usr/bin/env python3
"""Check the ECO's record against the goals of its sign-off configuration.

usage: scripts/eco1_frozen.py LAYOUT_DIR CONFIG [--write]

LAYOUT_DIR is the ECO stage's folder (removed_fill.txt, routed_nets.txt,
summary.txt). Sign-off leaves filler out of its frozen comparison, so the
filler taken out is bounded here: at most one filler cell for each site
that the new cells cover, and none left over from another run. The goal
nets_rerouted must allow twice the nets that the patch routes, and
cells_added must equal the new cells. --write sets nets_rerouted instead
of checking it."""
import re
import sys


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def goal(text, figure, bound):
    match = re.search(r'figure = "%s"\n(?:min = \d+\n)?%s = (\d+)' % (figure, bound), text)
    return int(match.group(1)) if match else None


def main():
    args = [a for a in sys.argv[1:] if a != "--write"]
    write = "--write" in sys.argv[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    folder, config = args
    removed = lines(folder + "/removed_fill.txt")
    routed = lines(folder + "/routed_nets.txt")
    summary = dict(line.split() for line in lines(folder + "/summary.txt"))
    sites = int(summary["sites"])
    cells = int(summary["new_cells"])
    print("eco1 record: %d new cells on %d sites, %d filler cells taken out, %d put back, %d nets routed"
          % (cells, sites, len(removed), int(summary["added_fill"]), len(routed)))
    failures = []
    if not removed or not routed or sites <= 0:
        failures.append("empty ECO record in %s" % folder)
    if len(removed) > sites:
        failures.append("%d filler cells taken out under %d sites" % (len(removed), sites))
    if len(set(removed)) != len(removed) or any(not name.startswith("FILLER_") for name in removed):
        failures.append("the removed filler list repeats a name or names a cell that is not start filler")

    with open(config) as handle:
        text = handle.read()
    if goal(text, "cells_added", "max") != cells or goal(text, "cells_added", "min") != cells:
        failures.append("goal cells_added is not bounded to the %d new cells" % cells)
    wanted = 2 * len(routed)
    if write:
        text, count = re.subn(r'(figure = "nets_rerouted"\nmax = )\d+', r"\g<1>%d" % wanted, text)
        if count != 1:
            sys.exit("eco1 record: no goal nets_rerouted with a max in %s" % config)
        with open(config, "w") as handle:
            handle.write(text)
        print("eco1 record: wrote nets_rerouted max %d into %s" % (wanted, config))
    elif goal(text, "nets_rerouted", "max") != wanted:
        failures.append("goal nets_rerouted is not twice the %d routed nets; run make eco1-frozen" % len(routed))

    for failure in failures:
        print("eco1 record: FAIL, %s" % failure)
    if failures:
        sys.exit(1)
    print("eco1 record: PASS")


if __name__ == "__main__":
    main()
