#!/usr/bin/env python3
"""TM2.bR on a GDS: the space beside a TopMetal2 line wider than 5 um.

The kit's rule wants 5 um between TopMetal2 lines where at least one is
wider than 5 um and their parallel run is more than 50 um. The kit's deck
takes the separation between TopMetal2 and its own wide part, two layers
that overlap, and so finds no pair: on release 1.0.3's GDS it reports none,
where the space check below finds 33. Here the merged TopMetal2 lines are
checked for space under 5 um at a projection over 50 um, and a pair counts
where its gap touches a line that is wider than 5 um (an opening by 2.5 um
keeps those). Prints the count, up to three places and a verdict.
"""

import argparse
import sys

import klayout.db as db

SPACE, WIDE, RUN = 5.0, 5.0, 50.0   # um, from the kit's rule TM2.bR
TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"tm2_wide_space FAIL: {args.gds} not read: {error}")
    top = layout.cell(args.top)
    index = layout.find_layer(*TOPMETAL2)
    if top is None or index is None:
        sys.exit(f"tm2_wide_space FAIL: no cell {args.top} or no TopMetal2 in {args.gds}")
    um = 1 / layout.dbu
    lines = db.Region(top.begin_shapes_rec(index)).merged()
    if lines.is_empty():
        sys.exit("tm2_wide_space FAIL: no TopMetal2 shape")
    half = round(WIDE / 2 * um)
    wide = lines.sized(-half).sized(half)
    pairs = lines.space_check(round(SPACE * um), False, db.Metrics.Projection, None, round(RUN * um) + 1)
    gaps = [pair for pair in pairs.each()
            if not db.Region(pair.polygon(0)).interacting(wide).is_empty()]
    places = ", ".join(f"({pair.bbox().center().x / um:.2f}, {pair.bbox().center().y / um:.2f})" for pair in gaps[:3])
    print(f"tm2_wide_space: {lines.count()} TopMetal2 lines, {wide.count()} of them wider than {WIDE:g} um in part")
    if gaps:
        print(f"tm2_wide_space: TM2.bR: {len(gaps)} markers at {places}")
        print(f"tm2_wide_space FAIL: {len(gaps)} pairs under {SPACE:g} um beside a line wider than {WIDE:g} um over more than {RUN:g} um")
        sys.exit(1)
    print(f"tm2_wide_space PASS: no pair under {SPACE:g} um beside a line wider than {WIDE:g} um over more than {RUN:g} um")


if __name__ == "__main__":
    main()
