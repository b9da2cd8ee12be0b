#!/usr/bin/env python3
"""Mark the new cells of ECO 1 on a picture of their area.

usage: scripts/eco1_overlay.py BOXES X0 Y0 X1 Y1 IN.png OUT.png

BOXES lists each new cell as 'name x0 y0 x1 y1' in um; the picture shows
the area X0 Y0 X1 Y1 at one pixel per um. Each cell gets a red square of
at least 9 pixels, and the picture is scaled to 900 pixels wide."""
import subprocess
import sys


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    boxes, x0, y0, x1, y1, picture, out = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6], sys.argv[7]
    draws = []
    count = 0
    with open(boxes) as handle:
        for line in handle:
            name, bx0, by0, bx1, by1 = line.split()
            bx0, by0, bx1, by1 = map(float, (bx0, by0, bx1, by1))
            if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
                sys.exit("eco1_overlay: %s lies outside the pictured area" % name)
            cx, cy = (bx0 + bx1) / 2 - x0, y1 - (by0 + by1) / 2
            half = max(4.5, (bx1 - bx0) / 2)
            draws.append("rectangle %d,%d %d,%d" % (cx - half, cy - 4.5, cx + half, cy + 4.5))
            count += 1
    if count == 0:
        sys.exit("eco1_overlay: no new cell in %s" % boxes)
    command = ["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3"]
    for draw in draws:
        command += ["-draw", draw]
    command += ["-resize", "900x", "-colors", "64", "PNG8:" + out]
    subprocess.run(command, check=True)
    print("eco1_overlay: %d new cells marked on %s" % (count, out))


if __name__ == "__main__":
    main()
