#!/usr/bin/env python3
"""Fill Metal2 notches at the memories' pins.

usage: notch_fill.py IN.gds OUT.gds

Where a memory's functional pin and its test-port pin share a net, the
router joins both pins and can leave a notch under 0.21 um between the
wire and the pin, which it reads as one net's shape and the kit's deck
flags as rule M2.b. Each such notch lies inside one merged polygon, so
filling it changes no connection. Only notches within 2 um of a memory
are filled, and a space between two polygons is never touched."""
import sys

import klayout.db as db

METAL2 = (10, 0)
NOTCH_UM = 0.21
MARGIN_UM = 2.0
MEMORY_PREFIX = "RM_IHPSG13_1P_"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(*METAL2)
    if layer is None:
        sys.exit("notch fill: no Metal2 layer in %s; FAIL" % source)
    dbu = layout.dbu
    notch = int(round(NOTCH_UM / dbu))
    margin = int(round(MARGIN_UM / dbu))

    # Find the memories placed in the top cell
    memories = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(MEMORY_PREFIX):
            memories.append((name, instance.bbox()))
    if not memories:
        sys.exit("notch fill: no memory in %s; FAIL" % source)
    print("notch fill: %d memories in %s" % (len(memories), source))

    # Fill the notches around each memory
    def notches_near(window):
        metal = db.Region(top.begin_shapes_rec_touching(layer, window)).merged()
        return [pair for pair in metal.notch_check(notch).each() if window.contains(pair.bbox().center())]

    # Fill each notch with the box of its edge pair, widened to the 5 nm grid
    grid = int(round(0.005 / dbu))
    filled = db.Region()
    for name, box in memories:
        for pair in notches_near(box.enlarged(margin, margin)):
            bounds = pair.bbox()
            filled.insert(db.Box(bounds.left // grid * grid, bounds.bottom // grid * grid,
                                 -(-bounds.right // grid) * grid, -(-bounds.top // grid) * grid))
    filled.merge()
    for polygon in filled.each():
        top.shapes(layer).insert(polygon)

    # Check that no notch is left near the memories
    left = sum(len(notches_near(box.enlarged(margin, margin))) for name, box in memories)
    print("notch fill: %d notches filled, %d left" % (filled.count(), left))
    if left:
        sys.exit("notch fill: %d notches left; FAIL" % left)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    print("notch fill: wrote %s" % target)


if __name__ == "__main__":
    main()
