#!/usr/bin/env python3
"""Write the ECO's frozen exceptions and derived goals into its sign-off configuration.

usage: scripts/eco1_frozen.py LAYOUT_DIR CONFIG [--check]

LAYOUT_DIR is the ECO stage's folder (removed_fill.txt, routed_nets.txt,
summary.txt). The filler taken out goes into [frozen] except; the goal
cells_removed gets the sites that the new cells cover, and nets_rerouted
twice the nets that the patch routes. With --check the configuration is
left alone and the script fails if it differs from what it would write."""
import re
import sys


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    args = [a for a in sys.argv[1:] if a != "--check"]
    check = "--check" in sys.argv[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    folder, config = args
    removed = lines(folder + "/removed_fill.txt")
    routed = lines(folder + "/routed_nets.txt")
    summary = dict(line.split() for line in lines(folder + "/summary.txt"))
    sites = int(summary["sites"])
    if not removed or not routed or sites <= 0:
        sys.exit("eco1_frozen: empty ECO record in %s" % folder)
    if len(removed) > sites:
        sys.exit("eco1_frozen: %d filler cells taken out under %d sites" % (len(removed), sites))

    with open(config) as handle:
        text = handle.read()
    names = ", ".join('"%s"' % name for name in sorted(removed))
    updated, count = re.subn(r"(?m)^except = \[.*\]$", "except = [%s]" % names, text)
    if count != 1:
        sys.exit("eco1_frozen: no single 'except = [...]' line in %s" % config)
    for figure, bound in (("cells_removed", sites), ("nets_rerouted", 2 * len(routed))):
        pattern = r'(figure = "%s"\nmax = )\d+' % figure
        updated, count = re.subn(pattern, r"\g<1>%d" % bound, updated)
        if count != 1:
            sys.exit("eco1_frozen: no goal %s with a max in %s" % (figure, config))

    print("eco1_frozen: %d filler cells taken out, %d sites under new cells, %d nets routed"
          % (len(removed), sites, len(routed)))
    if check:
        if updated != text:
            sys.exit("eco1_frozen: %s does not match the ECO in %s; run make eco1-frozen and commit" % (config, folder))
        print("eco1_frozen: %s matches" % config)
        return
    with open(config, "w") as handle:
        handle.write(updated)
    print("eco1_frozen: wrote %s" % config)


if __name__ == "__main__":
    main()
