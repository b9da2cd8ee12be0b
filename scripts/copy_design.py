#!/usr/bin/env python3
"""Write the design description of a copy of the sources.

usage: scripts/copy_design.py design.json COPY_ROOT > build/src/design.json

design.json names rtl/, tb/ and model/. A level that reads a copy of them,
with the bench patched there, takes those files under COPY_ROOT and the
bench runs listed in COPY_ROOT/tb/runs.txt. Every other key is kept."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        for folder in ("rtl/", "tb/", "model/"):
            if path.startswith(folder):
                return "%s/%s" % (root, path)
        return path

    design["files"] = [moved(f) for f in design["files"]]
    design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open("%s/tb/runs.txt" % root) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs or len(runs) > 12:
        sys.exit("copy_design: %d bench runs in %s/tb/runs.txt, 1 to 12 allowed" % (len(runs), root))
    design["bench"]["plusargs"] = runs
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if path.startswith(root) is False and path.split("/")[0] in ("rtl", "tb", "model"):
            sys.exit("copy_design: %s is not in the patched copy" % path)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
