eco-12: release 1.1.1's round with the router's view mended and a timing ECO stage
===================================================================================

eco-12 is the second full build of the ECO round with the strip writer's
mend (design review, row N). It is the first with the hold, close, slew and
clock stages leaving pin access to the detailed route (row O), with the
slew stage judging and resizing setup on its own extracted wires, and with
a new timing ECO stage after the clock stage that mends the last setup and
transition misses on the routed database, routing only the changed nets
(row P).

Runs
----

All in the folder of eco-11, whose base post-27 (release 1.0.3's GDS) and
whose synth, diff, patch, route and repair stages were kept, at 14 threads.

- hold and close: ``make`` at 51e11b2 (the scripts of 45f7675), 974 and
  954 seconds. The hold stage added one hold cell, and every route of both
  reports that no held clock net got a wire from the router.
- slew: three runs. The first (ec3a70d) was stopped in its second round,
  once its first round had shown the cause below (buffers of one drive).
  The second (8fe3248) stopped in its third round's detailed route with
  DRT-0218 on ``clock_balance_17_net``, after that round had resized the
  flip-flop ``u_tile_coder.word_index_2[0]`` off its held clock wire. The
  third (2c7c947) ran its three rounds, 2,757 seconds.
- clock: 60 seconds; skew at slow read 0.436 ns, so no buffer was upsized
  and the stage kept the slew stage's database.
- timing_eco: four trials on the clock stage's database (the first two
  stopped on a digest file that a net name with backslashes broke, and on
  the resizer's segmentation fault in a second round; the third with
  DRT-0218 in a second round), then ``make restart`` at 8aac024: one round,
  369 seconds, then skew, final and the GDS. ``final.gds`` md5
  25e8c86c729d24f4ee4bca27b7aae8ef.
- signoff-16: ``make signoff-restart-run signoff-restart-bist`` at 309231b
  (frozen table from eco-12's change lists), without ``--record``.
- signoff-17: ``make signoff-restart-run`` at e7e9771, after the figures
  were recorded, on the same files.

The slew stage's log and change list of its third run were overwritten at
08:28 by a run of ``make restart-floorplan-check``, which rebuilt the stage
after a comment of its script had changed (fbb3b86, comment only) and was
stopped in its first round. The figures below were read from that log
before; the frozen table had been written from the change list before.

Slew stage
----------

The stage judged the close stage's wires at -0.916 ns of setup at slow and
5 core pins over their transition or capacitance limit. Each round buffers
the pins' nets at their drivers, runs repair_design (15%, then 30%
margin), resizes cells on the missing paths to a margin of 0.1 ns, and
routes every signal wire of the die again:

=====  ===================  ===================  ===========  ==========
round  buffers: drivers +   slack after resize   slack after  core pins
       repair_design                             the route    after
=====  ===================  ===================  ===========  ==========
1      3 + 19 (15 nets)     -0.035 ns            -1.149 ns    0
2      0 + 31 (53 nets)     +0.119 ns            -0.282 ns    0
3      0 + 9 (27 nets)      -0.017 ns            -0.768 ns    5
=====  ===================  ===================  ===========  ==========

In the first run, with repair_design free to take ``sg13g2_buf_1``, the
first round's 19 new buffers were all ``sg13g2_buf_1`` and the route took
setup from +0.012 to -1.070 ns; the stage now bars one- and two-drive
buffers and delay cells, as the base's post-route stage does. With that,
each round's resizing still met or nearly met setup on the wires it was
judged on, and each route then made new misses elsewhere: round 1 through
``restart_1811`` (``sg13g2_nand3_1``, 0.137 pF, 1.65 ns), round 3 through
``_184696_`` (``sg13g2_nand3_1``, one load, 0.189 pF, 2.01 ns). The nets
of ``_184696_`` and ``_195192_`` each have one load, 231 and 204 um away,
and their wires run 975 and 792 um, 719 and 586 um of it on Metal5. A
whole-die route does not converge on the last misses, which is what the
timing ECO stage is for.

Timing ECO stage
----------------

On the clock stage's wires (-0.768 ns, 5 core pins over), one round put an
``sg13g2_buf_8`` at the driver of each of the three nets with pins over,
let repair_design mend the rest at no margin (4 buffers for 3 fanout
violations), and resized 11 cells, which took the slack it judged to
-0.048 ns. It then held 70,106
signal nets and the 1,874 clock nets with their wires and routed 77 nets
(34 on changed cells and 43 whose wires lay over one on Metal1 or Metal2):
the detailed route ended with no violation, and every held net came back
with its wire unchanged. On the new wires the stage read -0.169 ns and no
core pin over: the miss is now on ``u_predictor.mapped[29]`` through
``fanout31568``, one of the stage's own four fanout buffers, whose net runs
1.2 mm (919 um of it on Metal2), where repair_design had judged it without
wire.

A second round in the same session did not run to its end in two trials
(the resizer's segmentation fault; with the global router's incremental
mode open, DRT-0218 on nets of the second global route), so the stage runs
one round.

Verdicts
--------

.. code-block:: text

   signoff-16:  PASS  slack        60 of 60; setup at slow +0.1068 ns (word_index_2[0] to u_predictor.mapped[29]),
                                   hold at fast +0.0238 ns, shift setup +0.809 ns, shift hold +0.091 ns
                PASS  electrical   28 of 28 (no core pin over; pad pins under their [[timing.macro_pin]] bars)
                OPEN  routing      5 of 6 (no router violation; the top_layer tool row)
                PASS  drc, lvs     3 of 3, 25 of 25
                PASS  gatesim      24 of 24; lock, design, size, structure, bench, crossings, placement,
                                   equiv, parasitics, antenna, corners, coverage, grid, constrained,
                                   clocks, exceptions, sdc, frozen, macros, power, ir, mutants, rtl, goals
                FAIL  record       18 of 19: excepted_endpoints 11744, recorded as 11698 (within 0.02)
                SIGNOFF FAIL zionsville-restart (not signed off): 29 passed; failed: record; open: routing
   BIST power:  PASS  power (82.991 mW), ir

The record check compares the run's main figures with ``runs/signoff.csv``,
which still held release 1.1's; a count must match exactly, and the
mended netlist has 46 more excepted endpoints. The figures of the size,
placement, bench, slack and exceptions checks were then renewed
(``signoff run ... --only exceptions,slack,size,bench,placement --record``);
signoff-17 then judged them with every other check:

.. code-block:: text

   signoff-17:  OPEN  routing      5 of 6 (the top_layer tool row)
                PASS  record       19 of 19; the other 28 checks pass as in signoff-16
                SIGNOFF OPEN zionsville-restart (not signed off): 30 passed; open: routing

Own checks on eco-12, all passing: reset X in func, shift, capture and
bist; scan shift through 2 chains of 1,014 and 6 of 1,013 cells; the
floorplan check (routed utilisation 53.16%, no signal or clock wire above
Metal5 on 72,061 nets); supply EM at 1.25 times 44.3% (peak) and 43.6%
(BIST) of DCCURRENTDENSITY; IR at 1.25 times 0.510% and 0.501% on VDD; the
clock check on signoff-16's parasitics (below). Every SRAM read keeps
0.290 ns or more at slow (``sig_2``; ``rtx_1`` 0.395), from ``make
sram-timing``'s script on signoff-16's session.

Clock
-----

The clock check, on the skew stage's extraction and again on signoff-16's
parasitics (``make clock-check``), with the same figures at slow and typ:

=======  ==========  ==========  =========  =========
corner   insertion   skew        eco-11     eco-11
                                 insertion  skew
=======  ==========  ==========  =========  =========
slow     2.760 ns    0.436 ns    2.990 ns   0.584 ns
typ      1.874 ns    0.353 ns    2.046 ns   0.473 ns
fast     1.357 ns    0.293 ns    1.496 ns   0.394 ns
=======  ==========  ==========  =========  =========

1,859 of the 1,874 clock nets keep their wire from the base byte for byte,
and the trunk keeps its 236 segments (3,971.4 um). The clock nets' wires
are the same as in eco-11, but their capacitance fell (by up to 0.0875 pF):
in eco-11 signal wires had been routed over the kept clock wires.

Open
----

- eco-12 ends SIGNOFF OPEN on the routing tool row alone, as releases
  1.0.3 and 1.1 do; no release record or release commit for 1.1.1 has been
  written, so release 1.1 stays the current release.
- The timing ECO stage runs one round, and its own repair_design placed a
  fanout buffer whose net runs 1.2 mm; its flow reading of -0.169 ns is
  +0.107 ns in sign-off.
- The slew stage's log and change list of eco-12 are lost (above), so
  ``make restart-pictures`` was not run for eco-12; ``runs/patch-eco-11.png``
  is the last such picture.
- The release build from an empty folder, and a second build that repeats
  its GDS (design review, row L), have not run.
