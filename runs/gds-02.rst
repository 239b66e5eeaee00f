gds-02: metal fill for the routed core
======================================

Signoff's ``drc`` on a routed GDS from before eco-01, with the fill of
d3ea5c0, passed every rule but two density rules, both in the column of
800 um windows between the SRAM columns::

    fail rule/M3Fil.h: 9 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio
        for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) ...
    fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: ...' at (1600.00, 800.00) ...

The worst window, x 1200 to 2000 um and y 1200 to 2000 um, held 20.2% of
Metal3. We reran the same finish step on eco-01's stream and seal ring and
measured the same windows with a KLayout script of our own (800 um windows
on a 400 um step, plus the deck's extra column and row at 2630 um): Metal3
again reached 20.2% there, Metal4 24.1%, and Metal2 and Metal5 only 26.4%
and 25.4%.

Cause
-----

The two SRAM columns stand at x 488 to 1272 um and 2205 to 2989 um. The
routed logic between them has 10 to 18% drawn Metal3 and about 19% Metal4,
and no power straps on either layer (the core grid is TopMetal1,
TopMetal2, Metal1 followpins and Metal5 straps). The SRAMs do not pull the
windows down: ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` holds 42% Metal3 and
48% Metal4 of its own. The fill, which keeps out of every SRAM for Metal1
to Metal4, added only 3 to 9% of Metal3 over the logic.

Between the wires a 1.0 um tile needs a free channel of 2.2 um, lined up
with the tile grid. ``fill_region`` lays one grid over each polygon of the
area it is given, and the room between the wires of the whole core is a
single polygon, so one origin decided for every channel. In a 200 um clip
at (1600, 1400) um the old tiles covered 4.9% of Metal3, and 10.2% on a
grid that happened to line up with the routing tracks. Widening the first
tile's space to bring each layer to 45% over the die then took fill out of
the open areas inside the same windows (Metal3 2.75 um, Metal4 3.95 um).

Fix
---

``scripts/gds/finish.py`` now fills Metal1 to Metal5 in two steps, both at
the least space:

- 4.8 um tiles, 0.6 um apart, as before.
- What they leave is opened by 1.0 um, cut on a 5.6 um grid into pieces of
  at most 5.0 um (MnFil.a2) and opened again. A piece follows the channel
  it sits in, so no grid has to line up with the tracks. Pieces that still
  meet corner to corner or across a notch closer than 1.0 um wide or
  0.6 um apart are dropped.

Then each 100 um block above a cap loses tiles and pieces evenly, in rows.
The cap is chosen per layer so that the die lands at 47.5%, midway in the
kit's 35 to 60%, and is held between 45% and 60%. Logic blocks mostly stay
below the cap, so the thinning takes fill from the open areas. The top metals get the
same cap with their 9.6 um tiles and no pieces. The old 1.6 um, 1.0 um and
4.8 x 2.0 um tiles are gone (pieces now fill between the rails of fill
cells). Activ and GatPoly are unchanged.

An earlier, uncommitted attempt filled every tile size at 0.5 um from
drawn metal and thinned blocks above 55%. It kept the single grid over the
core, so it was dropped. The space to drawn metal stays 0.6 um.

Density
-------

eco-01's stream and seal ring, finished before (old) and after (new) the
change. Windows give the lowest and highest 800 um window in percent, from
our measurement. The die figures come from the finish step's log before
and from the deck's report after.

=========  ===========  ===========  ===========  ===========  =====  ======  =======
layer      old die      old windows  new die      new windows  cap    tiles   pieces
=========  ===========  ===========  ===========  ===========  =====  ======  =======
Activ      38.5%        --           38.5%        --           --     29,048  --
GatPoly    20.3%        --           20.3%        --           --     29,048  --
Metal1     43.4%        39.8-51.2    46.8%        42.0-55.5    60.0   30,753  156,282
Metal2     39.2%        26.4-51.8    40.2%        32.6-49.9    60.0   73,756  95,676
Metal3     41.8%        20.2-50.8    48.2%        35.5-54.8    45.0   47,780  80,146
Metal4     42.2%        24.1-49.9    49.6%        34.1-55.9    45.0   58,686  47,842
Metal5     38.5%        25.4-46.7    50.5%        44.8-55.2    45.0   82,372  80,456
TopMetal1  45.8%        --           50.2%        --           45.0   28,414  --
TopMetal2  43.6%        --           47.5%        --           46.6   30,556  --
=========  ===========  ===========  ===========  ===========  =====  ======  =======

The kit asks 25% to 75% in every 800 um window of Metal1 to Metal5, 35% to
60% over the die for them, and 25% to 70% for the top metals. The lowest
window is now Metal2's 32.6% at (1200, 1200) um, in the logic between the
SRAM columns; the highest is Metal4's 55.9%.

Signoff
-------

The finished GDS, with eco-01's ``final.odb``, went through signoff's
``drc`` in a copy of the configuration that points at both files (the
kit's extra rules left out, as in the committed one)::

    signoff run build/gds_dev/eco01/zionsville.toml --only drc --out build/gds_dev/signoff_eco01 -j 3

    PASS  drc          3 of 3 items passed, 4530 s
            note: not counted: 907 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The density report holds no marker, nor does the FEOL deck; the main deck's
907 markers are the same bond pad ones as before. The density deck took
2,205 s (3,540 s before), the main deck 1,129 s.

The finish step took 629 s pinned to three cores (a measurement script
shared them) and 1.3 GB at most; alone, a run without the check on meeting pieces
took 504 s. Before, it took 752 s.

Faults
------

Three 150 um clips (logic, the edges of the west and east SRAM columns) were
checked on every fill layer for width under 1.0 um, fill spaces under
0.6 um, shapes over 5 um, space to drawn metal under 0.42 um, overlap with
drawn metal and vertices off the 5 nm grid. Before pieces that meet were
dropped, the logic clip had 6 Metal2 and 8 Metal3 widths under 1.0 um and
3 and 6 spaces under 0.6 um. After, none. A seal ring 10 um short of the
die still stops the step::

    finish: the seal ring spans (0,0;3420,3420), and the die (0,0;3430,3430)

Not checked
-----------

- The kit's extra rules, among them MnFil.a1 (fill width) and MnFil.b
  (fill space), beyond the three clips: signoff leaves them out on this die.
- Timing with the fill. Pieces run up to 5 um along signal wires at 0.6 um,
  where the old tiles rarely fitted. The fill floats and is not in the
  extracted parasitics.
- ``make gds`` end to end: the step was run as ``finish.py`` on copies of
  ``build/zionsville/gds/stream.gds`` and ``seal.gds``, and the flow's
  ``final/final.gds`` still holds the old fill until the stage is rerun.
- LVS.
