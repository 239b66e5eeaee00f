release-1.1: Zionsville-KVM release 1.1
========================================

Release 1.1 is release 1.0.3 with the sequence-restart change of the
specification's Sessions section, made as an engineering change on 1.0.3's
routed database (design review, findings D to I and rows 23 to 29). Every
packet carries the host-written ``SESSION``, and a NACK is answered only
under the session it names. ``rtl/``, ``tb/`` and ``flow/`` are 1.0.3's,
locked at 2b307b4; the change lives in ``eco/restart/``, the round's
scripts in ``flow/zionsville/restart_*.tcl`` and ``mk/restart.mk``, and its
configuration in ``signoff/zionsville_restart.toml``. It is built at the
Makefile's defaults, 14 threads on cores 0 to 13.

Runs
----

- **post-26** (the base): a clean clone of 9e9577f with an empty build
  folder ran ``make gds final-netlist``, 66 minutes. Its ``final.gds`` md5
  is 1b4b7738dc9fe43a575faffda006f9f8, release 1.0.3's.
- **eco-04 to eco-07** (the ECO round, in the same folder): the clone was
  fast-forwarded commit by commit as each round's fault was found and fixed
  (below), and ``make restart`` redid the stages whose inputs had changed.
  eco-07, at 8a4cc17, is the release build: final.gds md5
  98155a051e1cfd18c742eef1dc1588d5.
- **eco-08** (a second build of the round): ``make restart`` at aebfe36 in
  another clone's build folder, whose base is post-26's (the same locked
  inputs), from the synthesis of the ECO RTL to the GDS. aebfe36 differs
  from 8a4cc17 only in the date that the slew and clock stages give a
  database saved as a copy. final.gds md5
  98155a051e1cfd18c742eef1dc1588d5, eco-07's.
- **signoff-14**: the sign-off part of ``make signoff-restart`` on eco-07:
  ``make signoff-restart-run signoff-restart-bist
  SIGNOFF_FLAGS=--record``, then ``make signoff-restart-own``. It was
  started by hand, not through ``make signoff-restart``, because eco-07's
  clock stage had saved its database as a copy that kept its source's date,
  so make would have redone the clock stage, the final stage and the GDS
  first (the fault that aebfe36 mends). The copy's date was set by hand to
  the end of that stage (01:25:41), after its stamp and before the final
  stage's; no content changed. ``--record`` wrote ``runs/signoff.csv``
  (committed in 8a6f1e0).
- **release**: ``signoff run signoff/zionsville_restart.toml --release -j
  8`` with an output folder of its own, on eco-07, in its clone at 8a4cc17
  with ``runs/signoff.csv`` as committed in 8a6f1e0.

So the release build is not one ``make signoff-restart`` from an empty
folder at one commit: the base came from an empty folder, and the round's
stages were redone in that folder as the scripts changed. eco-08 built the
whole round again at aebfe36, whose round inputs are those of the release
commit, and wrote the same GDS; its final database, final netlist and ECO
synthesis netlist also equal eco-07's byte for byte (md5 9e79ce3c...,
d93f61c8... and 29dd79b6...). So signoff-14 and the release run judged the
same files that the release commit's round writes on the base, but a
single ``make signoff-restart`` from an empty folder at one commit was not
run.

Verdicts
--------

.. code-block:: text

   signoff-14:  OPEN  routing      5 of 6 items passed, 1178 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  frozen       7 of 7 items passed
                PASS  goals        7 of 7 items passed
                PASS  drc          3 of 3 items passed, 2448 s
                PASS  lvs          25 of 25 items passed, 3141 s
                N/A   record       17 figures were written to runs/signoff.csv, not compared
                SIGNOFF OPEN zionsville-restart (not signed off): 29 passed; open: routing;
                not applicable: rebuilt, levels, faults, record
   BIST power:  PASS  power        4 of 4 items passed (83.871 mW)
                PASS  ir           2 of 2 items passed
   release:     FAIL  routing      5 of 6 items passed, 1307 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  frozen       7 of 7 items passed
                PASS  goals        7 of 7 items passed
                PASS  drc          3 of 3 items passed, 2248 s
                PASS  lvs          25 of 25 items passed, 3338 s
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF FAIL zionsville-restart (not signed off): 30 passed; failed: routing;
                not applicable: rebuilt, levels, faults

The routing check's ``top_layer`` item is the ``tool:`` row
``zionsville-restart:routing:top_layer`` of ``signoff/pending``: the
command counts the 62 signal ports as nets above Metal5, because their pins
are the bond pads' own TopMetal2, which the ECO does not touch. The row of
release 1.0.3 is keyed to ``zionsville`` and does not cover this
configuration (seen on eco-05). Under ``--release`` nothing may stay open,
so the item fails there. The floorplan check's wire-layer part on the ECO's
final database stands in (own checks below).

Release 1.0.3 against 1.1
-------------------------

The 1.0.3 column is signoff-12 and its own checks on post-22 (record
release-1.0.3); the 1.1 column signoff-14 and its own checks on eco-07.

=================================  ==========================================  ==========================================
figure                             1.0.3                                       1.1
=================================  ==========================================  ==========================================
final.gds md5                      1b4b7738dc9fe43a575faffda006f9f8            98155a051e1cfd18c742eef1dc1588d5
setup, func and bist               slow/typ/fast: +0.270 / +3.576 / +5.121 ns  +0.203 / +3.615 / +5.147 ns
hold, func and bist                +0.339 / +0.162 / +0.013 ns                 +0.276 / +0.146 / +0.021 ns
setup and hold, shift, slow        +3.996 ns / +0.307 ns                       +3.923 ns / +0.126 ns
hold, shift, fast                  +0.049 ns                                   +0.054 ns
recovery, func, slow               +2.357 ns                                   +2.425 ns
output setup, func, slow           +0.980 ns (``stat_video``)                  +0.708 ns (``bist_done``)
SRAM read class, worst             +0.270 ns (``sig_2``)                       +0.203 ns (``rtx_1``)
SRAM write setup / hold, slow      3.328 / 0.342 ns or more                    3.126 / 0.276 ns or more
clock insertion / skew, slow       2.928 / 0.557 ns                            3.077 / 0.629 ns (over 0.6, own check fails)
clock insertion / skew, typ        2.000 / 0.447 ns                            2.131 / 0.522 ns
clock insertion / skew, fast       1.458 / 0.376 ns                            1.569 / 0.434 ns
clock transition at typ            134 ps                                      131.4 ps
trunk                              8 nets, 225 segments                        8 nets, 223 segments
DRC / LVS                          0 markers / 25 of 25                        0 markers / 25 of 25
routing                            0 overflow, 0 violations, tool row open     0 overflow, 0 violations, tool row open
utilisation                        52.89% (signoff), 52.85% (own)              53.23% (signoff), 53.15% (own)
logic cells                        52,180                                      52,391
power, peak / BIST                 87.3 / 82.5 mW                              87.7 / 83.9 mW
IR at 1.25 x, peak VDD / VSS       0.516% / 0.488%                             0.523% / 0.491%
IR at 1.25 x, BIST VDD / VSS       0.514% / 0.487%                             0.514% / 0.483%
EM at 1.25 x, worst                44.7% (VSS Metal5, both workloads)          44.8% (VSS Metal5, peak; 44.1% BIST)
EM at 1.25 x, VDD                  41.4% (Metal1, BIST)                        41.6% (Metal1, BIST)
RTL against netlist                8,092 of 8,139 next states proved           27,621 of 27,670 compare points proved
bench / gate-level runs            16 of 16 / 24 of 24                         16 of 16 / 24 of 24
mutants                            26 of 30, 18 of 20 in control               27 of 30, 18 of 20 in control
coverage                           99.2% of lines, 98.8% of branches           99.70% of lines, 99.10% of branches
strip coding time                  5,059 cycles                                5,059 cycles
scan                               8 chains of 1,010 and 1,011                 2 chains of 1,014, 6 of 1,013
reset X                            func, shift, capture, bist                  func, shift, capture, bist
hand-off views / faults            12 of 12 / 9 of 9                           12 of 12 / 9 of 9
gate-level BIST                    3 of 3 runs                                 3 of 3 runs (``make restart-bist-gates``)
=================================  ==========================================  ==========================================

The RTL check of 1.1 counts compare points, where 1.0.3's record counted
registers: 49 of 27,670 points (in the packet header's checksum) rest on
20,000 random cycles, not on a proof. The mutants and coverage figures are
those of the restart bench, whose eight restart cases run inside the
``replay``, ``reset_core`` and ``bist`` runs.

Moved the wrong way, each within its limit:

- The worst setup path is now an SRAM read, ``rtx_1.macro/A_DOUT[32]`` to
  ``u_packetizer.read_word[32]/D``, +0.203 ns at slow against the +0.2 ns
  aim (1.0.3: ``rtx_1`` read +0.404 ns). ``read_word`` is among the 215
  changed registers, so its input cone is the ECO's copy, placed and
  buffered by the round. Every other read keeps 0.350 ns or more;
  ``strip_b_green``'s fell 0.200 ns, to 0.739 ns.
- Hold at slow in func (-0.063 ns) and in shift (-0.181 ns, now the input
  ``aux_d[0]`` to its first register), the worst SRAM write hold at slow
  (``strip_b_red``, -0.066 ns), and output setup at slow, now
  ``bist_done``, whose pad path 1.0.3 did not list as worst (-0.272 ns
  against ``stat_video``'s 0.980). These paths were not traced here to the
  part of the round that moved them; the whole-die reroutes of the round
  reach every net.
- Power rose 0.35 mW at peak and 1.4 mW under BIST, with 211 more logic
  cells and 23 more flip-flops.

Worst SRAM read setup slack at slow per macro, from ``make sram-timing``'s
script on signoff-14's func session at slow (ns):

.. code-block:: text

   macro           1.0.3 (post-22)  1.1 (eco-07)
   aux_fifo             3.000          3.011
   sig_0                0.921          0.991
   sig_1                1.075          1.163
   sig_2                0.270          0.350
   rtx_0                0.954          0.993
   rtx_1                0.404          0.203
   strip_a_blue         1.162          1.200
   strip_a_green        0.922          0.940
   strip_a_red          0.933          0.968
   strip_b_blue         1.168          1.178
   strip_b_green        0.939          0.739
   strip_b_red          1.044          1.039

Worst paths of signoff-14 (func mode; the shift and bist modes give the
same paths or better):

.. code-block:: text

   setup  slow  +0.2028 ns  u_core.u_packetizer.rtx_1.macro/A_DOUT[32] to u_core.u_packetizer.read_word[32]/D
   setup  typ   +3.6150 ns  rx_er to u_core.u_link_rx.receive_port.link_register[8]/D
   hold   fast  +0.0215 ns  u_core.u_packetizer.tx_data_out[5]/Q to tx_d[5] (output hold)
   hold   fast  +0.0536 ns  u_core.u_config_regs.rx_errors[7]/Q to u_core.u_config_regs.frame_count[11]/SCD
   hold   slow  +0.2762 ns  u_core.u_strip_writer.packer_lanes[0]/Q to u_core.u_strip_writer.strip_b_red.macro/A_BM[6]
   clock  typ   131.44 ps   u_core.u_packetizer.tx_data_out[0]/CLK (at most 150), 0 of 8116 pins over

The ECO's figures
-----------------

======================================================  ==========================================
figure                                                  value
======================================================  ==========================================
registers with a changed next state / added / removed   215 / 23 / 0 (27,486 of 27,701 points equal)
estimate: cells to add / to remove at most              3,735 / 2,945
cells added (sign-off's frozen figures)                 4,368: 3,712 gates, 23 flip-flops, one leaf
                                                        buffer, ties and the round's repair buffers
cells removed / resized / moved                         1,640 / 32 / 14 (goals at most 2,945 / 500 / 500)
nets rerouted (sign-off's figure)                       43,565
new clock sinks / new leaf buffers                      23 / 1
scan chains after the patch                             2 of 1,014 and 6 of 1,013 cells
the round's run time, eco-07                            85 min (5,072 s), beside eco-08 for part of it
the round's run time, eco-08                            99 min (5,934 s), beside signoff-14
======================================================  ==========================================

Stage by stage (seconds; eco-07 at 8a4cc17, eco-08 at aebfe36):

=========  ======  ======  ==================================================================
stage      eco-07  eco-08  what it does
=========  ======  ======  ==================================================================
synth      55      48      the ECO RTL with the block's synthesis script
diff       107     128     register difference by an ABC sweep, and the estimate
patch      301     331     cones copied, scan stitched, dead gates swept, placement with the
                           base locked, clock sinks hung, buffering and setup repair on
                           placement estimates, global route of the whole die
route      1,154   1,452   detailed route, three antenna rounds, fill
repair     79      60      setup at slow on the routed parasitics
hold       956     1,565   hold at fast, global and detailed route again
close      837     1,054   setup at slow on the hold stage's route, route again
slew       1,282   1,074   transition at slow on the close stage's wires: one net buffered at
                           its driver, route again
clock      54      35      clock transition at typ; no leaf upsized
final      15      10      net names and checks
GDS        232     177     stream, seal ring and fill
=========  ======  ======  ==================================================================

The rounds before eco-07
------------------------

Each ran in the release folder and was judged by a short sign-off run or
the stage's own figures; each fault was fixed at its cause.

- eco-03 (record eco-02) left the nets of the 23 new flip-flops without
  parasitics, because they were created under the ECO netlist's names with
  bare brackets. Since 4ecbf67 a new flip-flop takes the base's escaped
  name and its Q net the ECO netlist's net name, and signoff finds every
  net's parasitics; power and IR run.
- eco-04 added a clock stage, which judges every clock pin at typ and
  upsizes a leaf over 145 ps. It read 222.8 and 204.2 ps on two leaves,
  because the patch had hung new flip-flops at their estimated places:
  ``floor_count[0]`` and ``[1]`` ended 700 um from their leaf. Since
  57002da the patch hangs each new flip-flop once the new cells are placed,
  on the nearest leaf with room within 50 um of the nearest, else on a new
  leaf beside it (one, ``restart_clock_leaf_0``).
- eco-05 passed parasitics, power, IR and clocks in a short run (``--only``
  on those checks), with three pins at 3.17 ns of transition at slow
  against 2.507: ``restart_259``, an ``o21ai_1``, drove two muxes over a
  route of 918 um round an SRAM. The same run showed that the 1.0.3
  pending row for the routing tool item does not cover this configuration.
- eco-06 added the slew stage, whose ``repair_design`` judged that net's
  new parts on a 310 um estimate and left it at 2.90 ns. Since 8a4cc17 the
  stage puts a ``sg13g2_buf_8`` at the driver of each net with a core pin
  over, before ``repair_design``; eco-07 has no core pin over.

One clock net stays above the clock stage's own 145 ps bar:
``clock_macro_6_branch_1_net``, the clock branch of ``strip_a_blue``,
already driven by ``sg13g2_buf_16`` over 942 um, reads 148.8 ps in the
stage's typ judgement. Sign-off reads 131.44 ps as the worst clock pin, so
the stage's measure reads this net higher than sign-off does; the stage
leaves it, as it states.

Own checks
----------

``make signoff-restart-own`` on eco-07 (folders ``own_checks_restart``,
``supply_reports_restart``; exit status 2, from the clock check):

- reset X passes in func, shift, capture and bist; scan shift passes,
  chains of 1,014, 1,014 and six of 1,013 cells, 256 random bits through
  each bit for bit.
- Supply EM and IR at 1.25 times pass on both workloads (figures above).
- The floorplan check passes every part: utilisation 53.15%, keep-outs,
  80 pads by side as the pad table, 12 macros in their columns, the eight
  chains, and no routed signal or clock wire above Metal5 (72,039 nets),
  which stands in for the routing tool row.
- The I/O timing report was written (``io_timing_restart.txt``).
- **The clock check fails at slow: skew 0.629 ns over its 0.6 ns limit**
  (func and bist alike; insertion 3.077 ns, under 3.5). It passes at typ
  (0.522 ns) and fast (0.434 ns). The latest sink at every corner is
  ``u_strip_writer.strip_b_green.mismatch_byte[6]/CLK`` (3.077 ns at slow,
  1.0.3's latest sink 2.928 ns), the earliest ``u_palette.colours[69]/CLK``
  at 2.448 ns. That sink's clock runs from ``clkbuf_8_29__f_clock_trunk_5``
  (0.314 ns, 0.378 pF on five loads) through ``clock_mixed_50``, a
  ``sg13g2_buf_4`` with this one load (0.444 ns). Timed on release 1.0.3's
  final database (the flow's own extraction, scaled by 1.12 as the round's
  stages do, where 1.1's figures come from signoff-14's parasitics), the
  same pin's clock arrives 0.171 ns earlier: the round's whole-die reroutes
  took ``clkbuf_8_29__f``'s net from 0.272 to 0.378 pF, so
  ``clock_mixed_50`` sees a slower edge and its delay rose from 0.319 to
  0.444 ns, and ``clock_trunk_4``'s net from 0.153 to 0.183 pF added 0.047
  ns at ``clock_trunk_5``. No stage of the round judges skew or insertion;
  the clock stage judges transition alone. The miss is the row
  ``restart_clock_skew`` of ``signoff/pending``.

Hand-off and pads
-----------------

On eco-07's final database and GDS (copies outside the build folder, so
that make would not touch the round), ``make handoff`` built the hand-off
views and read all 12 back, ``make handoff-check-faults`` caught each of
its nine faults, and ``make pinout`` wrote a pad table equal to
``doc/pinout.rst`` byte for byte. ``make restart-bist-gates`` on eco-07's
final netlist passed its three runs (every macro's BIST from a random start
and from all ones, and a stuck cell planted in ``rtx_0`` flagging
``rtx_0`` alone). ``make bist-gates``, the base's probe build, fails on
this netlist: its bench sends NACKs carrying session 0, which the chip
drops as the Sessions section says, and both bist runs then wait for their
answers until the watchdog ends them (BIST itself passed on every macro).

Pictures
--------

``runs/routed.png`` is eco-07's GDS with seal ring and fill;
``runs/patch-1.1.png`` marks in red the 4,374 cells that the round added
or resized (``make restart-pictures``'s commands, run on eco-07's files).

Open
----

Each is listed in ``signoff/pending``:

- ``zionsville-restart:routing:top_layer``, the ``tool:`` row above. It
  fails the release run.
- The restart rows: ``restart_wrap``, ``restart_short_frame``,
  ``restart_untested``, ``restart_model_floor`` and ``restart_patch_size``.
- The rows carried from release 1.0.3, ``mutant_survivors`` among them.

The ``sequence_restart`` row stays for release 1.0.3's configuration and
now names release 1.1 as the release that closes it.
