#!/usr/bin/env python3
# Layout with two gates that break the antenna rule

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    memory = "RM_IHPSG13_1P_64x64_c2_bm_bist"

    # Read the inverter and the memory from the kit's layouts
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
    layout.read(os.path.join(platform, "gds", memory + ".gds"))
    top = layout.create_cell("antenna_bad")
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

    # Inverter whose input carries a 10 x 40 um Metal2 plate, ratio about 1,600
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(0, 0))))
    box(metal1, 0.31, 1.52, 0.625, 1.85)
    box(via1, 0.375, 1.59, 0.565, 1.78)
    box(metal2, 0.2, 1.4, 0.735, 1.97)
    box(metal2, -10.0, 1.97, 0.0, 41.97)
    box(metal2, 0.0, 1.4, 0.2, 1.97)
    box(metal2, -0.2, 1.4, 0.0, 41.97)

    # Memory whose A_ADDR[0] pin (Metal2, 388.44 0 388.7 0.26) gets a 0.26 x 400 um wire
    macro = layout.cell(memory)
    origin = db.DVector(100.0, 500.0)
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(origin)))
    box(metal2, 100.0 + 388.44, 500.0 - 400.0, 100.0 + 388.7, 500.0 + 0.26)

    layout.write(arguments.output)
    print(f"antenna case: wrote {arguments.output} with a plate on sg13g2_inv_1/A and a wire on {memory}/A_ADDR[0]")


if __name__ == "__main__":
    main()
