gds-01: stream, seal ring and fill on the placed database
=========================================================

The GDS stage (``make gds``) turns the final database into
``build/zionsville/final/final.gds`` in four steps, each redone only when the
content of its inputs changes:

- ``def``: OpenROAD writes the DEF.
- ``stream``: KLayout reads the DEF with the platform's layer map and the
  kit's LEFs, fills every cell from the kit's GDS (standard cells, I/O cells,
  the two SRAMs) and the platform's ``bondpad_70x70``, and stops on a cell
  without layout (but for the SRAM bit-kit cells that the platform allows
  empty), on a wire count per layer or a via count that differs from the
  DEF's.
- ``seal``: the kit's ``sealring.py`` draws the ring at the die's size, read
  from the DEF.
- ``finish``: the ring's shapes go flat into ``zionsville``, then tiled fill
  of Activ and GatPoly, Metal1 to Metal5 and both top metals, all in the top
  cell.

The routed database does not exist yet, so we ran the stage on a copy of
``place.odb`` with the fill cells that ``grt.tcl`` places
(``filler_placement`` of ``sg13g2_fill_8`` to ``fill_1``, 274,031
instances), and ran signoff's ``drc`` on it through a copy of the
configuration that points at the trial files::

    make gds GDS_ODB=build/gds_dev/trial.odb GDS_OUT=build/gds_dev/run/final.gds \
        GDS_WORK=build/gds_dev/run GDS_CPUS=12-13
    signoff run build/gds_dev/zionsville.toml --only drc --out build/gds_dev/signoff -j 2

Fill
----

The fill keeps out of every pad, I/O and SRAM cell, 5 um inside the seal
ring, and 1.2 um from any cell for Activ and GatPoly. The FEOL tile is a
4.6 x 5.0 um Activ square crossed by a 5.0 x 3.0 um poly bar (0.2 um end
cap, as GFil.j asks), on a 6.0 x 5.6 um step. Metal tiles are 4.8 um squares,
then 1.6 um squares in what is left, 1.0 um from drawn metal. Metal1 also
runs 4.8 x 2.0 um tiles between the rails of fill cells, 0.6 um from the
rails. Metal5 and the top metals are filled over the SRAMs, which have no
metal above Metal4; without it an 800 um window over the west column would
hold little more than the grid's straps. The first tile's space widens until
the layer is near 45%, so the routed database will get less fill where its
wires already stand.

From the kit's density deck, as signoff ran it:

=========  =======  ==========  ======  ========
layer      tiles    tile space  limits  density
=========  =======  ==========  ======  ========
Activ       29,048  --          35-55   38.20%
GatPoly     29,048  --          15-     20.53%
Metal1     204,263  1.20        35-60   45.18%
Metal2     213,469  1.20        35-60   40.83%
Metal3     159,544  2.55        35-60   46.95%
Metal4     152,596  2.90        35-60   46.98%
Metal5     256,711  1.95        35-60   48.44%
TopMetal1   22,786  7.10        25-70   45.80%
TopMetal2   25,627  5.20        25-70   43.64%
=========  =======  ==========  ======  ========

Before fill the die held 24.2% Activ, 6.6% GatPoly and 28.0% Metal1. The
deck's 800 um windows found nothing.

Step times on two cores: ``def`` 3 s, ``stream`` 12 s, ``seal`` 8 s,
``finish`` 294 s (1 GB).

Faults found on the way
-----------------------

- The two SRAM layouts share 72 subcell names, and 18 of those are built
  from differently named cells. Merged into one cell each, the second SRAM
  would have been drawn from the first one's subcells. The stream step now
  renames a clashing cell instead, and both macros were compared flat, layer
  by layer, against the kit's files (no difference).
- ``fill_region`` hands back the polygons that took no tile apart from the
  rest, and the second tile size only saw the rest. Metal1 reached 39.6%
  over the die but fell to 22% in the core's centre, under MnFil.h's 25%.
- A logic cell's well reaches 0.39 um into the next row, and its box, grown
  by the metal space, covered the Metal1 room between the rails there. Metal1
  now keeps its space from the cells' abutment boxes.
- Widened spaces put 149,000 Metal3 tiles and most of the Metal5 and top
  metal tiles off the 5 nm grid. Spaces are now rounded to 0.05 um and each
  tile is moved onto the grid.
- KLayout takes a relative layer map path from the DEF's folder. Paths go in
  absolute.

``make gds-faults`` streams with an SRAM layout left out and with Metal5
taken out of the layer map, and finishes with a seal ring 10 um short of the
die. Each stops its step::

    sram:
    stream: FAIL cell RM_IHPSG13_1P_256x32_c2_bm_bist has no layout
    map:
    stream: FAIL Metal5 has 0 wire shapes in the GDS and 15171 in the DEF
    seal:
    finish: the seal ring spans (0,0;3420,3420), and the die (0,0;3430,3430)

The placed database has no signal wires, so the tech LEF's vias were tried
on a copy with 40 hand-made routes (``Via1_YX`` to ``Via3_YX``). Streamed
without the tech LEF, KLayout only warned, and the step stopped on
``via Via1_YX is placed 0 times in the GDS and 40 in the DEF``.

Not checked
-----------

- Signal routing: the wires, vias and fill of the routed database, and
  whether the fill's 1.0 um to signal wires costs timing (the fill floats and
  is not in the extracted parasitics).
- LVS, and the real target on ``final/final.odb``.
