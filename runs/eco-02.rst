eco-02 and eco-03: the sequence-restart ECO round
=================================================

Release 1.1 puts the session field of the specification's Sessions section
into release 1.0.3 as an engineering change on 1.0.3's routed database.
These are the first two ECO rounds. Neither is a release: eco-03, the
second, passes setup and hold in every mode at every corner, equivalence,
the frozen table and every own check that ran, but sign-off finds no
parasitics for the nets of the 23 new flip-flops, and so cannot run power
and IR, and one clock leaf of the tile coder is over the clock transition
limit at typ. The fixes are known and are listed at the end.

Build
-----

The build folder was empty when the build started. A clean clone of
2b307b4, the locked base, ran ``make final gds final-netlist`` at the
Makefile's defaults (post-25, 14 threads on cores 0 to 13, 66 minutes). Its
drt database and ``final.gds`` equal release 1.0.3's byte for byte (md5
1b4b7738dc9fe43a575faffda006f9f8). The ECO round then ran into the same
folder, stage by stage through its make targets and content stamps, while
its scripts were written in the working tree, at 14 threads on cores 0 to
13. The clone was fast-forwarded to 34b8345, which holds those scripts, and
the sign-off ran there. The close stage of eco-03 ran as a plain
``openroad`` command with the committed script, and its stamp was written
after it. A second build of the round, to repeat its GDS, was not run.

Register difference
-------------------

``make restart-diff`` compares the base and ECO syntheses at every register,
macro and pad input. A Yosys ``equiv_simple`` of each point stalled for
over ten minutes on single points; one ABC SAT sweep of a miter with one
output a point settles all 27,701 common points in about 90 seconds.

======================================================  ======
difference                                              count
======================================================  ======
common compare points proved equal                      27,486
registers with a changed next state                     215
registers added (``session_value``, ``floor_count``)    23
registers removed                                       0
estimate: cells to add (23 flip-flops, 3,712 gates)     3,735
estimate: cells to remove, at most                      2,945
======================================================  ======

The changed registers are the acknowledgement entries, the NACK queue, the
transmit engine's state, counters and lost answer, the ring port's data,
the refresh pulse and four registers of ``link_rx``.

The round
---------

==========  ====================================================================  =========
stage       what it does                                                          time (s)
==========  ====================================================================  =========
synth       the ECO RTL with the block's synthesis script                         46
diff        register difference and estimate                                      102
patch       cones copied, scan and clock hookup, dead gates, placement with the   423
            base locked, buffering and setup repair at slow on placement
            estimates, global route of the whole die
route       detailed route and antenna rounds                                     1,603
repair      setup at slow on the routed parasitics                                63
hold        hold at fast, global and detailed route again                         1,378
close       setup at slow on the hold stage's route, incremental route            1,133
            (eco-03 only)
final, GDS  net names, checks, stream, seal ring and fill                         206
==========  ====================================================================  =========

About 83 minutes in all for eco-03, with sign-off runs beside the close
stage.

- The patch created 3,712 gates and 23 ``sg13g2_sdfrbpq_1``, reconnected
  215 pins of the base and swept 1,640 gates that no longer drive anything.
  Each new flip-flop went into the shortest chain after its nearest cell,
  so the chains are 1,014, 1,014 and six of 1,013 cells. Each hangs on an
  existing leaf of its clock with a fanout under 8; no new leaf was needed.
- Legalized from the mean of their neighbours, the new cells packed up to
  835 um2 into 40 um squares of the packetizer, and the incremental global
  route of about 10,000 changed nets ran its maze passes for over 20
  minutes, twice. A placement with the base locked spread them (at most
  350 um2 a square, wire length down 4%), and a global route of the whole
  die with the base's layer adjustments took 44 s with no overflow.
- The cones come without synthesis buffers: a copied ``nand2_1`` drove 314
  loads (17.9 ns of transition) until the patch buffered its nets (504
  buffers on 134 nets).
- Setup repair on the routed parasitics could not rebuffer the copied
  lookup cone (RSZ-0075) and left ``nack_queue.read_index`` to
  ``transmit.frame_word`` at -0.37 ns, so the patch also repairs setup on
  placement estimates, to +0.23 ns.
- With both corners in one session the generated clocks mixed their
  latencies (``tx_d`` hold read -4.4 ns), so setup is repaired at slow
  alone and hold at fast alone, each in a session of its own.
- Utilisation 53.23% after the round (1.0.3: 52.89%), 53.14% by the
  floorplan check; router violations 0, antenna violations 0.

eco-02
------

eco-02 ended at the hold stage. Its release run (``signoff run
--release``, stopped after the frozen check) gave:

::

    FAIL  slack        58 of 60 items passed
            fail setup/func/slow_1p08V_125C: -1.7534 ns (at least 0),
            u_core.u_tile_coder.word_index_2[0]/Q to
            u_core.u_tile_coder.u_length_engine.u_predictor.mapped[29]/D;
            48 of 19326 endpoints miss, by 63.93 ns in all
    FAIL  frozen       6 of 7 items passed
            fail listed: 41 frozen.except names that match no change

The hold stage had routed the whole die again after the last setup repair.
eco-03 adds the close stage, which repairs setup on that route (-2.07
to +0.17 ns) and routes again from incremental guides, and the frozen table
lists base cells alone as moved.

eco-03 sign-off
---------------

signoff-13 is ``signoff run signoff/zionsville_restart.toml --record -j 10``
on eco-03 in the release folder (the full run of ``make
signoff-restart``, started by hand so that its lines show as each check
ends). The lines below are those it had printed when this record was
written, and its verdict is SIGNOFF FAIL with 24 checks passed; the
routing check fails on its ``tool:`` top-layer row, which
``signoff/pending`` keys to ``zionsville`` only. ``--record`` wrote its
figures to ``runs/signoff.csv``.

::

    PASS  lock, design, size, structure, bench (16 of 16), antenna,
          crossings, placement, equiv (6 of 6), grid, corners, coverage,
          exceptions, constrained, sdc, frozen (7 of 7), macros
    PASS  gatesim (24 of 24), mutants, rtl (7 of 7), drc (3 of 3),
          lvs (25 of 25), goals (7 of 7)
    PASS  slack        60 of 60 items passed
    FAIL  parasitics   0 of 3 items passed
            86 of 72021 loaded nets have no or partial parasitics:
            u_core.u_config_regs.session_value_9__Q_restart, ...
    FAIL  electrical   25 of 28 items passed
            slew/func/slow_1p08V_125C: 3 pins over; worst restart_12/A0
            3.706 ns (at most 2.507)
    FAIL  clocks       24 of 27 items passed
            slew/func/typ_1p20V_25C: 194.7 ps (at most 150),
            u_core.u_tile_coder.u_length_engine.u_predictor.corner[6]/CLK
    ERROR power, ir    the parasitics do not fit the layout
    FAIL  routing      5 of 6 items passed (the tool: top-layer row)

The BIST workload's power and IR run failed the same way. From the
timing reports of signoff-13 (worst path of each mode and corner) and
``scripts/sram_timing.tcl`` on its slow session, against signoff-12 on
release 1.0.3:

===========================  ====================  ===============================
figure                       1.0.3 (signoff-12)    eco-03 (signoff-13)
===========================  ====================  ===============================
setup, func, slow            +0.270 ns             +0.179 ns (tile coder)
setup, func, typ / fast      +3.576 / +4.182 ns    +3.583 / +4.181 ns
hold, func, slow             +0.339 ns             +0.197 ns
hold, func, typ              +0.162 ns             +0.126 ns
hold, func, fast             +0.013 ns (tx_d[5])   +0.021 ns (tx_d[5])
setup, shift, slow           +1.213 ns             +1.174 ns
hold, shift, fast            +0.049 ns             +0.042 ns
SRAM reads at slow, worst    0.270 ns (sig_2)      0.256 ns (sig_2)
SRAM read of rtx_1           0.404 ns              0.300 ns
SRAM write hold, worst       0.342 ns              0.301 ns
utilisation                  52.89%                53.23% (floorplan check 53.14%)
scan chains                  4 x 1,010, 4 x 1,011  2 x 1,014, 6 x 1,013
router / antenna violations  0 / 0                 0 / 0
===========================  ====================  ===============================

The frozen check's figures: cells_added 4,350, cells_removed 1,640,
cells_resized 32, cells_moved 16, nets_rerouted 43,238, all within the
goals set from the estimate (5,600, 2,945, 500 and 500).

Own checks on eco-03's netlist and database: reset X passes in func,
shift, capture and bist; scan shift passes, 256 random bits through each of
the eight chains bit for bit; the floorplan check passes all six parts.

Misses and their causes
-----------------------

- **parasitics, power, ir.** The patch creates each new flip-flop with the
  ECO netlist's name, bare brackets included
  (``u_core.u_config_regs.session_value[9]``), while the base's instances
  carry escaped ones. The SPEF then names the pins of 86 nets in a form that
  sign-off does not match to the layout ("net ...session_value\[7\] not
  found" in the power check). The fix is to create the flip-flops under the
  escaped name in the patch stage. The close stage's net rename did not
  reach the cause.
- **electrical.** Three pins at slow over the 2.507 ns transition limit,
  worst ``restart_12/A0`` (3.706 ns). Not traced; they sit on the
  unparasitized nets above.
- **clocks.** Clock transition at typ 194.7 ps on 14 pins of one tile coder
  leaf (``u_predictor.corner[6]/CLK``), against 150 ps. The whole-die global
  routes of the patch and hold stages moved that leaf's wire; no stage of
  the round judges clock transition.

Not run
-------

The release run on eco-03, a second build of the round, the hand-off
views, the gate-level BIST probe (``make bist-gates``), the own clock, EM,
IR and I/O timing checks (they read the power and IR runs), and
``make pinout``.
