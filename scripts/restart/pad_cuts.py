#!/usr/bin/env python3
"""The TopVia1 and TopVia2 cuts that the kit's pad-ring cells hold, as boxes.

For each cell of the given GDS files, the cuts of each layer are grown by
half the layer's pitch in the kit's cells, so that an array of cuts becomes
one block, and each block is written as its bounding box in the cell's own
coordinates (nm). Where a cut of the power grid reaches into a block, the
cell joins the same two metals there with cuts of its own, at another
pitch, and the two arrays together break the cut width and space rules
(TV1.a and .b, TV2.a and .b). restart_rules.tcl reads the table.
"""

import argparse
import sys

import klayout.db as db

# layer: (GDS number, growth in nm): at least half the widest pitch of the
# layer's arrays in the I/O cells and the bond pad (TopVia1 2.115 um in the
# bond pad, TopVia2 4.9 um in the bond pad and the VDD pad), and more than
# the layer's least cut space (TV1.b 0.42 um, TV2.b 1.06 um)
CUTS = {"TopVia1": (125, 1100), "TopVia2": (133, 2700)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, cells = [], 0
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        if abs(layout.dbu - 0.001) > 1e-9:
            sys.exit(f"pad_cuts: {path} has a database unit of {layout.dbu} um, not 0.001")
        for cell in layout.each_cell():
            cells += 1
            for name, (number, space) in CUTS.items():
                index = layout.find_layer(number, 0)
                if index is None:
                    continue
                cuts = db.Region(cell.begin_shapes_rec(index))
                if cuts.is_empty():
                    continue
                grown = cuts.sized(space).merged()
                for polygon in grown.each():
                    box = polygon.bbox()
                    rows.append(f"{cell.name} {name} {box.left} {box.bottom} {box.right} {box.top}")
    if not rows:
        sys.exit("pad_cuts: no cut found in " + " ".join(args.gds))
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    import os
    os.replace(args.out + ".tmp", args.out)
    print(f"pad_cuts: {len(rows)} cut groups in {cells} cells")


if __name__ == "__main__":
    main()
