#!/usr/bin/env python3
"""Copy the RTL with the reset value of one register removed."""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file_list", help="RTL file list, such as rtl/files.f")
    parser.add_argument("output", help="folder of the copy")
    parser.add_argument("--file", default="pcc_clkgen.sv")
    parser.add_argument("--register", default="phase_east")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    base = os.path.dirname(args.file_list)
    copied = []
    changed = None
    with open(args.file_list) as handle:
        for line in handle:
            entry = re.sub(r"(//|#).*", "", line).strip()
            if not entry:
                continue
            source = entry if os.path.exists(entry) else os.path.join(base, entry)
            target = os.path.join(args.output, os.path.basename(source))
            shutil.copyfile(source, target)
            copied.append(target)
            if os.path.basename(source) == args.file:
                changed = target

    if changed is None:
        sys.exit(f"drop reset: {args.file} is not in {args.file_list}")

    # Remove the first assignment of a constant, which is the reset branch's
    with open(changed) as handle:
        text = handle.read()
    constant = r"(\d*'[bdhBDH][0-9a-fA-F_]+|'[01]|\d+)"
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*" + constant + r"\s*;[^\n]*\n", re.M)
    match = assignment.search(text)
    if not match:
        sys.exit(f"drop reset: no constant assignment of {args.register} in {args.file}")
    text = text[:match.start()] + text[match.end():]
    with open(changed, "w") as handle:
        handle.write(text)

    with open(os.path.join(args.output, "files.f"), "w") as handle:
        for target in copied:
            handle.write(os.path.abspath(target) + "\n")
    line = text.count("\n", 0, match.start()) + 1
    print(f"drop reset: {args.register} keeps no reset value in {changed} (line {line} removed: {match.group(0).strip()})")
    print(f"drop reset: file list {os.path.join(args.output, 'files.f')}")


if __name__ == "__main__":
    main()
