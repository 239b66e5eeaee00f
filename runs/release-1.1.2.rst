release-1.1.2: Zionsville-KVM release 1.1.2
============================================

Release 1.1.2 is release 1.1.1's round with a kit rules stage after the
timing ECO stage (``flow/zionsville/restart_rules.tcl``). The stage mends
faults of release 1.0.3's layout, which every 1.1 release carries, that the
signoff command does not show: the power grid's TopVia1 and TopVia2 arrays
over the pads' own cuts, TopMetal2 lines closer than TM2.bR allows beside
wide lines, and antenna ratios at the SRAMs, whose own wire check_antennas
does not count (design review, rows Q to S). GDS finishing now erases fill
pairs closer than the fill space rules (row T). The RTL, the bench and the
base's flow are release 1.1.1's. The build runs at the Makefile's
defaults, 14 threads on cores 0 to 13.

Runs
----

- **post-29** (the base): ``make gds`` from an empty build folder at
  7c84ce0, whose base inputs are release 1.0.3's: about 80 minutes from
  synthesis to the GDS, whose md5 1b4b7738dc9fe43a575faffda006f9f8 is
  release 1.0.3's. The GDS was streamed again at 2113b22 with the mended
  fill (two Metal3 fill tiles 0.24 um apart erased): md5
  657bbc2251eab8ebc1dd2decf83c7ca5. Its own checks below are the figures
  of the Known issues in the README.
- **rules-01** (a trial): the kit rules stage on a copy of post-29's final
  database, in a folder of its own, at three threads, streamed with the
  mended fill. It took 8 minutes; ``make kit-rules`` and ``make
  antenna-strict`` pass on its GDS (no marker).
- **eco-15** (the release build): ``make restart`` in the same folder on
  post-29, from the ECO's synthesis to the netlist, with the build inputs
  of 2113b22, which later commits leave as they are (they change
  documents, own checks and make targets that build nothing of the
  layout). ``final.gds`` md5 a8c16febe77e119ca8860f124f38383b, final
  database fc639faf67cddf628d47c8fe17031047, netlist
  760a3e477c86d18691093b78e28196df.
- **signoff-19**: ``make signoff-restart-run signoff-restart-bist`` on
  eco-15, with ``runs/signoff.csv`` and the frozen table as committed;
  ``make restart-frozen`` on eco-15 writes the committed table unchanged.

Stage by stage (seconds, eco-15; the stages before the kit rules stage
give release 1.1.1's figures, as in record eco-12):

=========== ====== ==================================================================
stage       eco-15 what it does
=========== ====== ==================================================================
synth       70     the ECO RTL with the block's synthesis script
diff        133    register difference and the estimate (3,726 cells to add)
patch       358    cones copied, scan stitched, dead gates swept, placement with the
                   base locked, clock sinks on the nearest leaf, global route
route       1,067  detailed route with 1,859 clock nets held, antenna rounds, fill
repair      63     setup at slow on the routed parasitics
hold        1,024  hold at fast, routed again with the clock wires held
close       1,156  setup at slow on the hold stage's route, routed again
slew        3,279  three rounds: -1.149, -0.282 and the last route, each after
                   resizing to +0.119 ns or better (eco-12's figures)
clock       47     clock transition at typ and skew at slow; nothing upsized
timing_eco  371    -0.768 to -0.169 ns at slow, 77 nets routed, 70,106 held
rules       364    pad cuts, TopMetal2 spacing and SRAM diodes (below)
skew        86     insertion and skew at slow, typ and fast, func and bist
final       11     net names and checks
=========== ====== ==================================================================

The kit rules stage on eco-15 (its log and metrics):

- Pad cuts: 235 pad-ring cells read; 240 TopVia1 and 30 TopVia2 arrays of
  the power grid reach into the cells' own blocks of cuts and are removed.
  The blocks come from the kit's GDS of the I/O cells and the bond pad
  (``scripts/restart/pad_cuts.py``, 459 blocks in 48 cells).
- TopMetal2: 39 pairs of supply lines under 5 um beside a line wider than
  5 um over more than 50 um (as ``tm2_wide_space.py`` counts them on the
  GDS: 33 merged pairs); 35 stripe pieces move up by 1 um and the four ring
  pieces on the north and south sides narrow from 6 to 5 um; none had to
  narrow for a pad's strap. 1,133 TopVia2 arrays on the changed lines are
  removed and pdngen joins TopMetal1 to TopMetal2 again; afterwards no
  pair is under 5 um, and no two supply lines are within TM2.b's 2 um.
- Antennas: 2,375 nets on SRAM pins, 5,523 gate pins read with
  ``check_antennas -verbose``. The worst ratio on layers that no diffusion
  has joined is 158.0 at an SRAM input and 136.7 at a cell input; 59 SRAM
  inputs over 50 and 2 cell inputs over 100 take a diode (61 diodes on 41
  nets; 31 of them at the blue strip banks), at most 40.2 um from the pin
  (five over 20 um). The 60 nets of the diodes are routed again with
  70,127 signal nets and 1,874 clock nets held; the router reports no
  violation and check_antennas nothing, with no further round.
- Utilisation 53.28% after the stage (the flow's count).

The skew stage then reads 2.759 / 0.435 ns of insertion and skew at slow,
1.873 / 0.352 at typ and 1.357 / 0.293 at fast (release 1.1.1: 2.760 /
0.436, 1.874 / 0.353, 1.357 / 0.293), with 1,859 of 1,874 clock nets on
their base wire.

Verdicts
--------

.. code-block:: text

   signoff-19:  PASS  slack        60 of 60 items passed; setup at slow +0.1069 ns (word_index_2[0] to
                                   u_predictor.mapped[29]), hold at fast +0.0238 ns (tx_d[5] output hold)
                PASS  electrical   28 of 28 items passed
                OPEN  routing      5 of 6 items passed, 904 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  drc          3 of 3 items passed, 4795 s: 863 KLayout rules (main, extra and
                                   density); 907 Pad.fR markers where a bond pad meets its I/O cell
                                   noted and not counted
                PASS  lvs          25 of 25 items passed, 2347 s
                PASS  antenna      1 of 1 items passed
                PASS  frozen       7 of 7 items passed; goals 7 of 7 (4,390 added, 1,640 removed,
                                   69 resized, 38 moved: the diodes are not counted)
                PASS  ir           0.4465% VDD, 0.406% VSS (at most 1.6%); power 86.8 mW
                PASS  gatesim      24 of 24 items passed; lock, design, size, structure, bench,
                                   crossings, equiv, placement, coverage, parasitics, corners, grid,
                                   constrained, clocks, exceptions, sdc, macros, power, mutants, rtl
                                   and goals pass too
                PASS  record       19 of 19 items passed
                SIGNOFF OPEN zionsville-restart (not signed off): 30 passed; open: routing;
                not applicable: rebuilt, levels, faults
   BIST power:  PASS  power        4 of 4 items passed (82.991 mW)
                PASS  ir           2 of 2 items passed (0.439% worst)

signoff-19 ran in the working checkout, so its lock check ran and passed.
The routing check's ``top_layer`` item is the ``tool:`` row
``zionsville-restart:routing:top_layer`` of ``signoff/pending``, tried
again with signoff 1.6d on eco-15: the same 62 bond-pad ports. The
floorplan check's wire-layer part on eco-15's final database stands in.
The ``--release`` run was not run.

Against release 1.1.1 (signoff-18 on eco-13), the timing figures are the
same paths within 0.003 ns, and shift recovery at slow reads +0.812 ns
(+0.809). IR at nominal power rises from 0.408% to 0.447% on VDD: the ring
lines are 5 um wide in place of 6 and the grid's own arrays over the pads
are gone, so the pads feed the ring through their own cuts.

Own checks
----------

On eco-15 (folders ``own_checks_restart``, ``supply_reports_restart``,
``kit_rules/zionsville_restart``), each run by its own make target with the
settings of ``make signoff-restart-own``; every part passes:

- reset X in func, shift, capture and bist on the final netlist; scan shift
  through 2 chains of 1,014 and 6 of 1,013 cells, 256 bits each.
- EM at 1.25 times: worst VDD Metal1 at 38.4% of its limit (peak), 38.5%
  (BIST), against 60%. IR at 1.25 times: 0.558% VDD and 0.508% VSS (peak),
  0.549% and 0.500% (BIST), against 2%.
- Clock check: insertion and skew 2.759 / 0.434 ns at slow, 1.873 / 0.352
  at typ, 1.357 / 0.293 at fast, in func and bist; the trunk's 225 segments
  at least twice the minimum width.
- Floorplan check: 53.16% routed utilisation, keep-outs, pads, macros, the
  eight chains, 72,061 routed nets none above Metal5.
- I/O timing: written (``io_timing_restart.txt``), as for 1.1.1.
- ``make kit-rules``: no marker in the cut tables or TopMetal2, and no
  TM2.bR pair (``tm2_wide_space.py``: 305 lines).
- ``make antenna-strict``: no marker over 220. Two gates of ``hold30649``
  (a delay cell on ``vid_r_core[7]``, by the west pads) read 202.9 from
  Metal2 up, which stands under 220; no gate at an SRAM is marked.

On the base, post-29, ``make kit-rules-faults`` sees both checks fail:
kit-rules with TV1.a 122,029, TV1.b 76,864, TV2.a 4,584 and TV2.b 8,420
markers and 33 TM2.bR pairs; antenna-strict with four gates inside
aux_fifo's SRAM at 222.1 on Metal4 (210.1 on Metal3, which stands). The
kit deck's own TM2.bR reports none there. The commit of 2113b22 states
410,790 TopVia markers for the base: that count read two of the deck's
per-table reports twice; 211,897 is the count of its merged report.

Not run for 1.1.2: the hand-off views and their faults, the BIST probe
build on the final netlist, ``make sram-timing``, and a second build of
the round.
