#!/usr/bin/env python3
# Antenna markers of a KLayout report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or no items section")
    if not categories.findall("category"):
        raise ValueError(f"{path} lists no rules")
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        ratio = 0.0
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)_ratio\] float: ([0-9.eE+-]+)", text)
            if found:
                ratio = max(ratio, float(found.group(2)))
            if text.startswith(("polygon", "box")) and box is None:
                numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
        markers.append((rule, ratio, box))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--may-stand", type=float, default=220.0,
                        help="ratio up to which a marker is listed but does not fail")
    parser.add_argument("--expect", action="append", default=[],
                        help="LEFT,BOTTOM,RIGHT,TOP in um: a failing marker must lie there")
    arguments = parser.parse_args()

    try:
        markers = read_markers(arguments.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"antenna markers: cannot read {arguments.report}: {error}; FAIL")
        return 2

    # List every marker with its worst ratio
    counts = {}
    for rule, ratio, box in markers:
        counts[rule] = counts.get(rule, 0) + 1
        place = "no shape" if box is None else f"({box[0]:.2f}, {box[1]:.2f})"
        verdict = "may stand" if ratio and ratio <= arguments.may_stand else "fails"
        print(f"antenna markers: {rule} at {place}, ratio {ratio:.1f}, {verdict}")
    for rule in sorted(counts):
        print(f"antenna markers: {rule}: {counts[rule]}")
    failing = [marker for marker in markers if not marker[1] or marker[1] > arguments.may_stand]
    print(f"antenna markers: {len(markers)} in all, {len(failing)} over a ratio of {arguments.may_stand:g}")

    # Check that each expected place has a failing marker
    if arguments.expect:
        missing = 0
        for entry in arguments.expect:
            left, bottom, right, top = (float(x) for x in entry.split(","))
            found = [m for m in failing if m[2] and left <= m[2][0] <= right and bottom <= m[2][1] <= top]
            print(f"antenna markers: expected place {entry}: {len(found)} failing markers")
            missing += not found
        if missing:
            print("antenna markers: FAIL, an expected violation was not found")
            return 1
        print("antenna markers: PASS, every expected violation was found")
        return 0

    if failing:
        print("antenna markers: FAIL")
        return 1
    print("antenna markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
