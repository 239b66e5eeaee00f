release-1.1.1: Zionsville-KVM release 1.1.1
============================================

Release 1.1.1 is release 1.1's engineering change with the strip writer's
mend of the soft video reset fault (design review, row N): a soft video
reset while the coder read a strip from bank B cleared the strip writer's
read bank select, so that strip was coded wrong or not sent. The mend is in
``eco/restart/rtl/strip_writer.v``; ``rtl/``, ``tb/`` and the base flow
stay as release 1.0.3 left them. The round keeps release 1.0.3's clock
wires through its routes, judges skew at three corners, and ends with a
timing ECO stage on the routed database (design review, rows J, O and P).
It is built at the Makefile's defaults, 14 threads on cores 0 to 13.

Runs
----

- **post-28** (the base) and **eco-13** (the round): a clean clone of
  2f1edd4 with an empty build folder ran ``make signoff-restart``: the
  base, 81 minutes from synthesis to the final database, then the
  round, 183 minutes from the ECO's synthesis to the netlist (beside
  eco-14), then
  signoff-18 and the own checks. eco-13 is the release build:
  ``final.gds`` md5 25e8c86c729d24f4ee4bca27b7aae8ef.
- **eco-14** (a second build of the round): ``make restart`` at the same
  commit in another clone, whose build folder held a copy of post-28's
  base folder, from the ECO's synthesis to the netlist. It ran beside
  eco-13, at a lower priority, 278 minutes. Its ``final.gds``, final
  database and final netlist equal eco-13's byte for byte (md5
  25e8c86c729d24f4ee4bca27b7aae8ef, 5b419719cf3c6c820256edeb58a0ebf5 and
  2e425db40d5f708eff3b8314f698dbbd), and so does each stage database that
  both wrote.
- **signoff-18**: the sign-off part of ``make signoff-restart`` on eco-13:
  ``make signoff-restart-run signoff-restart-bist`` and ``make
  signoff-restart-own``, with ``runs/signoff.csv`` as committed in e7e9771
  and the frozen table as committed in 309231b.

eco-13's ``final.gds`` is eco-12's byte for byte (md5
25e8c86c729d24f4ee4bca27b7aae8ef), and each stage's figures equal those of
record eco-12 (the slew stage's three rounds at -0.035, +0.119 and -0.017
ns after resizing; the timing ECO stage from -0.768 to -0.169 ns; skew
0.436, 0.353 and 0.293 ns). So the release build is the layout that
signoff-16 and signoff-17 judged. eco-12's stages had been redone in one folder as the
scripts changed (hold and close at 51e11b2, slew and clock at 2c7c947, the
timing ECO stage at 8aac024); since 8aac024 the round's inputs differ in
one comment of ``flow/zionsville/restart_slew.tcl`` alone. The base's
``final.gds``, streamed from post-28's folder by ``make gds`` in a third
clone at 2f1edd4 (post-28's base copied in, no stage redone), is
1b4b7738dc9fe43a575faffda006f9f8, release 1.0.3's.

Stage by stage (seconds; eco-13 and eco-14 ran side by side from the
patch stage on, eco-14 at a lower priority):

=========== ====== ====== ==================================================================
stage       eco-13 eco-14 what it does
=========== ====== ====== ==================================================================
synth       66     56     the ECO RTL with the block's synthesis script
diff        130    116    register difference by an ABC sweep, and the estimate
patch       444    599    cones copied, scan stitched, dead gates swept, placement with the
                          base locked, clock sinks hung on the nearest leaf, global route
route       1,988  2,612  detailed route with 1,859 clock nets held, antenna rounds, fill
repair      120    260    setup at slow on the routed parasitics
hold        1,407  3,270  hold at fast, global and detailed route again, clock wires held
close       1,500  3,432  setup at slow on the hold stage's route, route again
slew        4,217  5,277  three rounds: transition and setup at slow on its own extracted
                          wires, each with a whole-die route
clock       93     63     clock transition at typ and skew at slow; nothing upsized
timing_eco  581    717    one round on the routed database: 3 driver buffers, 4 fanout
                          buffers, 11 resized cells, 77 nets routed, 70,106 held
skew        130    110    insertion and skew at slow, typ and fast, func and bist
final       17     12     net names and checks
=========== ====== ====== ==================================================================

Verdicts
--------

.. code-block:: text

   signoff-18:  PASS  slack        60 of 60 items passed; setup at slow +0.1068 ns (word_index_2[0] to
                                   u_predictor.mapped[29]), hold at fast +0.0238 ns (tx_d[5] output hold)
                PASS  electrical   28 of 28 items passed
                OPEN  routing      5 of 6 items passed, 2330 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  drc          3 of 3 items passed, 2942 s
                PASS  lvs          25 of 25 items passed, 4327 s
                PASS  gatesim      24 of 24 items passed; design, size, structure, bench, crossings,
                                   equiv, placement, antenna, coverage, parasitics, corners, frozen,
                                   grid, constrained, clocks, exceptions, sdc, macros, power, ir,
                                   mutants, rtl and goals pass too
                PASS  record       19 of 19 items passed
                N/A   lock         (no locked originals beside the clean clone; see below)
                SIGNOFF OPEN zionsville-restart (not signed off): 29 passed; open: routing;
                not applicable: lock, rebuilt, levels, faults
   BIST power:  PASS  power        4 of 4 items passed (82.991 mW)
                PASS  ir           2 of 2 items passed
   lock:        PASS  lock         1 of 1 items passed (--only lock, in the working checkout)

The lock check compares the repository's copies of the locked limits with
the originals, which lie beside the working checkout and not beside a
clone in another folder, so in the release clone it was not applicable;
``signoff run signoff/zionsville_restart.toml --only lock`` in the working
checkout at 2f1edd4, whose copies are the release commit's, passed.

The routing check's ``top_layer`` item is the ``tool:`` row
``zionsville-restart:routing:top_layer`` of ``signoff/pending``, tried
again here with signoff 1.6d: the command counts the 62 signal ports as
nets above Metal5, because their pins are the bond pads' own TopMetal2,
which the ECO does not touch. The floorplan check's wire-layer part on the
round's final database stands in (own checks below). The ``--release``
run, in which nothing may stay open, was not run for 1.1.1; on release 1.1
it failed on this item alone.

Release 1.1 against 1.1.1
-------------------------

The 1.1 column is signoff-14 and its own checks on eco-07 (record
release-1.1); the 1.1.1 column signoff-18 and its own checks on eco-13.

===========================================  ============================================  ==============================================
figure                                       1.1                                           1.1.1
===========================================  ============================================  ==============================================
final.gds md5                                98155a051e1cfd18c742eef1dc1588d5              25e8c86c729d24f4ee4bca27b7aae8ef
setup, func and bist                         slow/typ/fast: +0.203 / +3.615 / +5.147 ns    +0.107 / +3.598 / +5.133 ns
hold, func and bist                          +0.276 / +0.146 / +0.021 ns                   +0.258 / +0.157 / +0.024 ns
setup and hold, shift, slow                  +3.923 ns / +0.126 ns                         +3.239 ns / +0.258 ns
recovery, shift, slow                        not listed                                    +0.809 ns (rst_n)
hold, shift, fast                            +0.054 ns                                     +0.091 ns
recovery, func, slow                         +2.425 ns                                     +2.220 ns
output setup, func, slow                     +0.708 ns (``bist_done``)                     +1.016 ns (``bist_fail``)
SRAM read class, worst                       +0.203 ns (``rtx_1``)                         +0.290 ns (``sig_2``)
clock insertion / skew, slow                 3.077 / 0.629 ns (over 0.6, own check fails)  2.760 / 0.436 ns
clock insertion / skew, typ                  2.131 / 0.522 ns                              1.874 / 0.353 ns
clock insertion / skew, fast                 1.569 / 0.434 ns                              1.357 / 0.293 ns
clock transition at typ                      131.4 ps                                      113.0 ps
DRC / LVS                                    0 markers / 25 of 25                          0 markers / 25 of 25
routing                                      0 overflow, 0 violations, tool row open       0 violations, tool row open
utilisation                                  53.23% (signoff), 53.15% (own)                53.28% (signoff), 53.16% (own)
logic cells                                  52,391                                        52,297
power, peak / BIST                           87.7 / 83.9 mW                                86.8 / 83.0 mW
IR, signoff, VDD / VSS                       0.42% worst                                   0.408% / 0.385%
IR at 1.25 x, peak VDD / VSS                 0.523% / 0.491%                               0.510% / 0.481%
IR at 1.25 x, BIST VDD / VSS                 0.514% / 0.483%                               0.501% / 0.474%
EM at 1.25 x, worst                          44.8% (VSS Metal5, peak; 44.1% BIST)          44.3% (VSS Metal5, peak; 43.6% BIST)
RTL against netlist                          27,621 of 27,670 compare points proved        8,111 of 8,162 next states proved
bench / gate-level runs                      16 of 16 / 24 of 24                           16 of 16 / 24 of 24
mutants                                      27 of 30, 18 of 20 in control                 27 of 30, 18 of 20 in control
coverage                                     99.70% of lines, 99.10% of branches           99.70% of lines, 99.10% of branches
strip coding time                            5,059 cycles                                  5,059 cycles
scan                                         2 chains of 1,014, 6 of 1,013                 2 chains of 1,014, 6 of 1,013
reset X                                      func, shift, capture, bist                    func, shift, capture, bist
ECO cells added / removed / resized / moved  4,368 / 1,640 / 32 / 14                       4,390 / 1,640 / 69 / 38
hand-off views / faults                      12 of 12 / 9 of 9                             12 of 12 / 9 of 9
gate-level BIST                              3 of 3 runs                                   3 of 3 runs
===========================================  ============================================  ==============================================

Worst SRAM read setup slack at slow per macro, from ``make sram-timing``'s
script on signoff-18's func session at slow (ns):

.. code-block:: text

   macro           1.1 (eco-07)  1.1.1 (eco-13)
   aux_fifo             3.011          3.011
   sig_0                0.991          0.902
   sig_1                1.163          1.050
   sig_2                0.350          0.290
   rtx_0                0.993          0.944
   rtx_1                0.203          0.395
   strip_a_blue         1.200          1.179
   strip_a_green        0.940          0.904
   strip_a_red          0.968          0.932
   strip_b_blue         1.178          1.140
   strip_b_green        0.739          1.012
   strip_b_red          1.039          1.005

Every read keeps more than the specification's 0.2 ns at slow; the worst,
``sig_2``, is 0.060 ns below its figure in 1.1.

Worst paths of signoff-18 (func mode; bist gives the same paths, shift
the same or better):

.. code-block:: text

   setup  slow  +0.1068 ns  u_core.u_tile_coder.word_index_2[0]/Q to u_core.u_tile_coder.u_length_engine.u_predictor.mapped[29]/D
   setup  typ   +3.598 ns   rx_er to u_core.u_link_rx.receive_port.link_register[8]/D
   hold   fast  +0.0238 ns  u_core.u_packetizer.tx_data_out[5]/Q to tx_d[5] (output hold)
   hold   fast  +0.0910 ns  u_core.u_tile_coder.update_signature_q[2]/Q to u_core.u_change_table.sig_1.macro/A_DIN[2]
   hold   slow  +0.2577 ns  u_core.u_tile_coder.update_signature_q[2]/Q to u_core.u_change_table.sig_1.macro/A_DIN[2]
   clock  typ   112.99 ps   u_core.u_packetizer.tx_data_out[0]/CLK (at most 150), 0 of 8116 pins over

The worst setup path at slow runs through ``fanout31568``, one of the four
fanout buffers of the timing ECO stage's own ``repair_design``, whose net
runs 1.2 mm (record eco-12); the stage read it at -0.169 ns on its own
extraction, sign-off at +0.107 ns.

Own checks
----------

``make signoff-restart-own`` on eco-13 (folders ``own_checks_restart``,
``supply_reports_restart``), every part passing:

- reset X passes in func, shift, capture and bist; scan shift passes,
  chains of 1,014, 1,014 and six of 1,013 cells, 256 random bits through
  each bit for bit.
- Supply EM and IR at 1.25 times pass on both workloads (figures above).
- The floorplan check passes every part: utilisation 53.16%, keep-outs,
  80 pads by side as the pad table, 12 macros in their columns, the eight
  chains, and no routed signal or clock wire above Metal5 (72,061 nets),
  which stands in for the routing tool row.
- The clock check passes at slow, typ and fast in func and bist, on
  signoff-18's parasitics: insertion 2.760, 1.874 and 1.357 ns, skew
  0.436, 0.353 and 0.293 ns (limits 3.5 and 0.6 ns); the trunk is 8 nets,
  225 segments at least twice the minimum width. The latest sink at slow
  is ``u_strip_writer.strip_b_blue.mismatch_byte[2]/CLK`` (2.760 ns), the
  earliest ``u_length_engine.palette[7]/CLK`` (2.324 ns). Release 1.1's
  skew miss (0.629 ns at slow) is gone, because the round keeps 1,859 of
  the base's 1,874 clock nets with their wires byte for byte.
- The I/O timing report was written (``io_timing_restart.txt``).

Hand-off and pads
-----------------

On eco-13's final database and GDS (copies outside the build folder, in a
third clone at 2f1edd4), ``make handoff`` built the hand-off views and
read all 12 back, ``make handoff-check-faults`` caught each of its nine
faults, and ``make pinout`` wrote a pad table equal to ``doc/pinout.rst``
byte for byte. ``make restart-bist-gates`` on eco-13's final netlist
(md5 2e425db40d5f708eff3b8314f698dbbd) passed its three runs: every
macro's BIST from a random start and from all ones, and a stuck cell
planted in ``rtx_0`` flagging ``rtx_0`` alone.

Pictures
--------

``runs/routed.png`` is eco-13's GDS with seal ring and fill;
``runs/patch-1.1.1.png`` marks in red the 4,434 cells that the round added
or resized. Both come from ``make restart-pictures``'s three commands, run
by hand in the third clone on the copies of eco-13's final database and
GDS and on eco-13's change lists, so that nothing was written into the
release build's folder.

Open
----

Each is listed in ``signoff/pending``:

- ``zionsville-restart:routing:top_layer``, the ``tool:`` row above.
- ``restart_timing_eco``: the timing ECO stage runs one round; its flow
  reading of setup at slow is -0.169 ns where sign-off reads +0.107 ns.
- The restart rows of release 1.1: ``restart_wrap``,
  ``restart_short_frame``, ``restart_untested``, ``restart_model_floor``
  and ``restart_patch_size``; ``restart_clock_skew`` stands for release
  1.1 alone.
- The rows carried from release 1.0.3, ``mutant_survivors`` among them.
