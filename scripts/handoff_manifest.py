#!/usr/bin/env python3
"""Write the manifest of the hand-off views.

It names the commit, the routed layout (by the checksum of its DEF), the
sign-off run on that layout and its GDS, and for every file its size, checksum and the
step that produced it. It stops with an error when a file or its step is
missing, or when the sign-off run judged another DEF or GDS.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    print(f"handoff manifest: {text}; FAIL", file=sys.stderr)
    sys.exit(1)


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the views")
    parser.add_argument("--gds", required=True, help="GDS of the routed layout, which the hand-off copies")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--steps", required=True, help="file of 'name<TAB>step' lines")
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--timer", required=True)
    args = parser.parse_args()

    steps = {}
    with open(args.steps) as text:
        for line in text:
            if line.strip() and not line.startswith("#"):
                name, _, step = line.rstrip("\n").partition("\t")
                if not step:
                    fail(f"no step for {name} in {args.steps}")
                steps[name] = step

    head = git("rev-parse", "--short=12", "HEAD")
    if head.returncode:
        fail("no git commit")
    changed = git("status", "--porcelain", "--", "rtl", "flow", "constraints", "scripts", "tools",
                  "signoff", "Makefile", "design.json").stdout.strip()

    if not os.path.isfile(args.layout):
        fail(f"no layout {args.layout}")
    layout_sum = sha256(args.layout)

    if not os.path.isfile(args.signoff):
        fail(f"no sign-off run at {args.signoff}: run make signoff first")
    with open(args.signoff) as text:
        report = json.load(text)
    # Inputs by real path, since a level may also read another layout of
    # the same file name (the start of its frozen check)
    judged = {os.path.realpath(path): value for path, value in report.get("inputs", {}).items()}
    if judged.get(os.path.realpath(args.layout)) != layout_sum:
        fail(f"the sign-off run at {args.signoff} judged another layout than {args.layout}")
    gds = os.path.join(args.handoff, "pcc.gds")
    if not os.path.isfile(gds) or judged.get(os.path.realpath(args.gds)) != sha256(gds):
        fail(f"the sign-off run at {args.signoff} judged another GDS than {gds}")

    lines = [
        "Vizela-PCC hand-off views",
        f"commit     {head.stdout.strip()}" + (", with uncommitted changes in the build's sources" if changed else ""),
        f"layout     {args.layout}, DEF sha256 {layout_sum}",
        f"sign-off   {args.signoff}: signoff {report.get('version')}, verdict {report.get('verdict')}"
        + (", release bars" if report.get("release") else "")
        + f", on this layout",
        f"tools      layout {args.layout_tool}, timer {args.timer}",
        "",
        f"{'file':<22} {'bytes':>12}  {'sha256':<16}  step",
    ]
    for name in steps:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no file {path}")
        lines.append(f"{name:<22} {os.path.getsize(path):>12}  {sha256(path)[:16]}  {steps[name]}")
    extra = sorted(set(os.listdir(args.handoff)) - set(steps) - {"work", "MANIFEST.txt", "MANIFEST.txt.new"})
    if extra:
        fail(f"files without a step in {args.handoff}: {' '.join(extra)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
