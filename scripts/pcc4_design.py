#!/usr/bin/env python3
"""Write the design description of the pcc4 level.

usage: scripts/pcc4_design.py design.json PCC4_ROOT > build/pcc4/design.json

The description is that of a copy of the sources (scripts/copy_design.py), with
the copy under PCC4_ROOT, its bench runs from PCC4_ROOT/tb/runs.txt, and
the derivative's layout settings."""
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    text = subprocess.run([sys.executable, os.path.join(here, "copy_design.py")] + sys.argv[1:],
                          check=True, capture_output=True, text=True).stdout
    design = json.loads(text)
    top = "%s/rtl/pcc.sv" % sys.argv[2].rstrip("/")
    with open(top) as handle:
        if "parameter int FINGERS = 4\n" not in handle.read():
            sys.exit("pcc4_design: %s does not set FINGERS = 4" % top)
    design["flow"]["config"] = "flow/pcc4/config.mk"
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
