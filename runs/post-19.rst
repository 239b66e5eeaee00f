post-19 to post-23: macro clock branches trimmed on routed parasitics, and one-drive buffers on long nets
=========================================================================================================

Release 1.0.2 left ``sig_2``'s reads at 0.138 ns of setup at slow at 14
threads, against the +0.2 ns aim, because the tree stage times the macro
clock branches on placement parasitics, where ``sig_2``'s branch looked
0.19 ns earlier against the registers than sign-off found (record post-15).
A trial that trimmed the branches at the post-route stage (post-18, branch
``post-18-trim``) met the aim but judged SRAM input hold on the wires from
before the trim. This record covers the trim moved to the ECO stage, a
rule for one-drive buffers on long nets that an eight-thread build showed
to be needed, and the builds at 14 and eight threads.

Changes
-------

- **Macro branch trim** (78696d1, ``flow/zionsville/eco.tcl``). After the
  ECO stage has read the first routed parasitics (those of the drt stage),
  each SRAM whose A_CLK comes over 0.08 ns after the 2nd percentile of the
  register clock pins' arrivals at slow loses the chain buffer nearest the
  macro, where its branch has two chain buffers or more and A_CLK would
  not then come over 0.02 ns ahead of the earliest register (less that
  buffer's delay). The ECO stage's full reroute routes the joined net, so
  the post-route stage extracts it and judges SRAM input hold on its own
  wire.
- **One-drive buffers on long nets** (65e4997,
  ``flow/zionsville/post_route.tcl``). Before repair, every
  ``sg13g2_buf_1`` and ``buf_2`` whose net spans over 400 um and whose
  output has under 0.5 ns of setup slack at slow on the routed parasitics
  becomes a ``buf_4``. The cause is in post-20 below.

Runs
----

All at the Makefile's defaults unless noted (14 threads on cores 0 to 13).
Every flow stage up to drt has the same inputs in 709e38d, 78696d1 and
65e4997, and at 14 threads its database came out the same byte for byte
in each build (post-22's place, cts and drt databases equal post-16's).

- **post-19**: 78696d1 in a clone whose build folder held post-16's stages
  up to drt; ``make final gds`` redid eco, post_route, final and the GDS.
  final.gds md5 59d5501a277724205d5232eed7333195.
- **post-20**: 78696d1 at eight threads (``THREADS=8 FLOW_CPUS=7-14``) in
  a clone whose build folder held post-17's stages up to drt; ``make
  final``.
- **post-21**: 65e4997 at eight threads in post-20's folder; ``make final``
  redid post_route and final.
- **post-22** (the release build): ``make signoff SIGNOFF_FLAGS=--record``
  in a clean clone with an empty build folder. The clone was of 78696d1
  and was fast-forwarded to 65e4997, which changes only the post-route
  stage's script, while its drt stage ran, so every stage ran on
  65e4997's files. signoff-12 is its sign-off run.
- **post-23**: 65e4997 in post-19's folder; ``make final gds`` redid
  post_route, final and the GDS.

Each slack figure is ``signoff run --only slack`` with an output folder of
its own, except post-22's, which is signoff-12's.

Trim
----

The ECO stage's log, post-19 (14 threads):

.. code-block:: text

   eco: branch trim target 2.610 ns, floor 2.578 ns (7604 register clock pins at slow)
   eco: u_core.u_aux_port.aux_fifo.macro           A_CLK 2.664 ns, +0.054 ns from target, last buffer clock_macro_0_branch_2 0.117 ns: kept
   eco: u_core.u_change_table.sig_0.macro          A_CLK 2.606 ns, -0.004 ns from target, last buffer clock_macro_1_branch_5 0.113 ns: kept
   eco: u_core.u_change_table.sig_1.macro          A_CLK 2.618 ns, +0.009 ns from target, last buffer clock_macro_2_branch_5 0.122 ns: kept
   eco: u_core.u_change_table.sig_2.macro          A_CLK 2.766 ns, +0.156 ns from target, last buffer clock_macro_3_branch_3 0.117 ns: trimmed
   eco: u_core.u_packetizer.rtx_0.macro            A_CLK 2.647 ns, +0.037 ns from target, last buffer clock_macro_4_branch_2 0.118 ns: kept
   eco: u_core.u_packetizer.rtx_1.macro            A_CLK 2.655 ns, +0.045 ns from target, last buffer clock_macro_5_branch_2 0.116 ns: kept
   eco: u_core.u_strip_writer.strip_a_blue.macro   A_CLK 2.832 ns, +0.222 ns from target, last buffer clock_macro_6_branch_2 0.179 ns: trimmed
   eco: u_core.u_strip_writer.strip_a_green.macro  A_CLK 2.782 ns, +0.172 ns from target, last buffer clock_macro_7_branch_2 0.114 ns: trimmed
   eco: u_core.u_strip_writer.strip_a_red.macro    A_CLK 2.615 ns, +0.005 ns from target, last buffer clock_macro_8_branch_4 0.113 ns: kept
   eco: u_core.u_strip_writer.strip_b_blue.macro   A_CLK 2.666 ns, +0.056 ns from target, last buffer clock_macro_9_branch_4 0.113 ns: kept
   eco: u_core.u_strip_writer.strip_b_green.macro  A_CLK 2.782 ns, +0.173 ns from target, last buffer clock_macro_10_branch_2 0.110 ns: trimmed
   eco: u_core.u_strip_writer.strip_b_red.macro    A_CLK 2.598 ns, -0.012 ns from target, last buffer clock_macro_11_branch_2 0.122 ns: kept
   eco: 4 macro branches trimmed

At eight threads (post-20) the target was 2.615 ns and the same four
branches were trimmed (``sig_2`` +0.152 ns, ``strip_a_blue`` +0.223,
``strip_a_green`` +0.174, ``strip_b_green`` +0.172). These are the four
that the post-18 trial trimmed on the post-route stage's parasitics. The
post-route stage then put delay cells on 471 SRAM inputs in post-19 (455
in post-20, 476 in post-16, 343 in the post-18 trial), since it now sees
the trimmed branches' own wires.

post-19: slack at 14 threads
----------------------------

.. code-block:: text

   PASS  slack  60 of 60 items passed, 155 s
         figures: period_ns=10 setup_slack_ns=0.29075 hold_slack_ns=0.012982

``sig_2``'s worst read is the worst setup path. Its clock now comes through
three chain buffers and the macro's own, 0.156 ns less late than in
post-16 against a capture register 2.856 ns from the source:

.. code-block:: text

   2.1396 ^ clkbuf_3_7_0_clock_trunk_5/X (sg13g2_buf_16)
   2.3202 ^ clock_macro_3_branch_0/X (sg13g2_buf_16)
   2.4411 ^ clock_macro_3_branch_1/X (sg13g2_buf_16)
   2.5730 ^ clock_macro_3_branch_2/X (sg13g2_buf_16)
   2.6999 ^ clock_macro_3/X (sg13g2_buf_16)
   2.7001 ^ u_core.u_change_table.sig_2.macro/A_CLK
  10.3865 ^ u_core.u_change_table.sig_2.macro/A_DOUT[32]
  10.6100 ^ read_drive_17/X (sg13g2_buf_8)
  10.9799 ^ wire25580/X (sg13g2_buf_8)
  11.1825 ^ wire25579/X (sg13g2_buf_8)
  11.4811 v _178804_/Y (sg13g2_a22oi_1)
  11.7141 v place20747/X (sg13g2_buf_8)
  11.8459 ^ _178806_/Y (sg13g2_a22oi_1)
  11.8460 ^ u_core.u_change_table.entry_signature[0]/D
  12.5317 ^ u_core.u_change_table.entry_signature[0]/CLK (capture, 10 ns later)
   0.2908   slack (MET)

Against post-16's sign-off (signoff-11), hold at fast on ``strip_a_blue``'s
A_BIST_ADDR[4] rose from +0.030 to +0.049 ns, hold at slow from +0.288 to
+0.339 ns, and output hold at fast on ``tx_d[5]`` stayed at +0.013 ns. Three
figures fell slightly, each with a large margin: recovery at slow 2.453 to
2.354 ns, stat_video's output setup 0.992 to 0.955 ns, and shift setup at
slow 4.086 to 4.056 ns. The own clock check on post-19 with the slack run's
parasitics: insertion delay 2.918 ns and skew 0.559 ns at slow (post-16
2.917 and 0.550), 1.990 and 0.453 at typ, 1.450 and 0.376 at fast. The
earliest sink at slow is now ``strip_b_red``'s A_CLK at 2.359 ns, a branch
that was not trimmed, and the latest a strip register at 2.918 ns.

post-20: a one-drive buffer at eight threads
--------------------------------------------

.. code-block:: text

   PASS  slack  60 of 60 items passed, 615 s
         figures: period_ns=10 setup_slack_ns=0.035507 hold_slack_ns=0.01571
         setup/func/slow_1p08V_125C: u_core.u_tile_coder.u_length_engine.later_groups[3]/Q
           to u_core.u_tile_coder.u_length_engine.u_predictor.mapped[12]/D

Every SRAM read had 0.320 ns or more, but a logic path in the length engine
fell to +0.036 ns, where post-17 (the same placement without the trim) had
no path under +0.204 ns. Its first stage is the cause:

.. code-block:: text

   Fanout  Cap(fF)  Slew   Delay   Time
     2     29.60   0.2026  0.4468   3.0874 ^ u_core.u_tile_coder.u_length_engine.later_groups[3]/Q
     8    238.78   1.5043  1.1956   4.2830 ^ fanout30774/X (sg13g2_buf_1)
     5    110.98   0.6194  0.8860   5.1690 v _158974_/Y (sg13g2_inv_2)

``fanout30774`` is a ``buf_1`` that the ECO stage's repair made, with eight
loads over 585 um. On the ECO stage's wires, as the post-route stage reads
them, its net had 132 fF and a transition of 0.834 ns, under the repair's
0.85 ns aim, so the post-route repair kept it; its full reroute took the
net to 239 fF. In post-17 and post-19 the post-route repair had upsized the
same buffer to ``buf_4`` on its way to other fixes. On post-20's ECO
database, 23 ``buf_1`` and ``buf_2`` drive nets over 400 um from outputs
with under 0.5 ns of setup slack; 65e4997 makes each a ``buf_4`` before
repair.

post-21: eight threads with the rule
------------------------------------

.. code-block:: text

   PASS  slack  60 of 60 items passed, 577 s
         figures: period_ns=10 setup_slack_ns=0.25905 hold_slack_ns=0.01571
         setup/func/slow_1p08V_125C: u_core.u_rate_control.refilled[17]/Q to u_core.u_rate_control.exact_floor[13]/D

The rule upsized 21 buffers. Every SRAM read has 0.321 ns or more; hold is
+0.016 ns at fast (``tx_d[5]``, as in post-17), +0.059 ns at fast into
``strip_a_blue``'s A_BIST_ADDR[4] and +0.316 ns at slow; shift setup at slow
+4.100 ns.

SRAM reads per macro
--------------------

Worst SRAM read setup slack at slow per macro, from ``make sram-timing`` on
each run's func session at slow (ns):

.. code-block:: text

   macro          post-16 (1.0.2)  post-17 (8 thr)  post-19  post-20 (8 thr)  post-21 (8 thr)  post-22 (1.0.3)
   aux_fifo            2.993            2.995        2.996       2.987            2.992            3.000
   sig_0               1.001            0.971        0.932       0.943            0.932            0.921
   sig_1               1.108            1.101        1.078       1.074            1.080            1.075
   sig_2               0.138            0.204        0.291       0.320            0.321            0.270
   rtx_0               0.931            0.969        0.995       0.961            0.943            0.954
   rtx_1               0.446            0.489        0.431       0.436            0.436            0.404
   strip_a_blue        1.038            1.041        1.159       1.166            1.194            1.162
   strip_a_green       0.924            0.921        1.018       1.020            1.009            0.922
   strip_a_red         0.961            0.933        0.933       0.934            0.927            0.933
   strip_b_blue        1.198            1.200        1.158       1.152            1.150            1.168
   strip_b_green       0.875            0.860        0.966       0.960            1.063            0.939
   strip_b_red         1.020            1.035        1.051       1.018            1.014            1.044

Write setup into the macros at slow is 3.357 ns or more in post-19, 3.165
in post-21 and 3.328 in post-22 (``strip_a_red`` in each); write hold at
slow 0.347 ns or more in post-19 (``strip_b_blue``), 0.337 in post-21
(``strip_a_blue``) and 0.342 in post-22 (``strip_b_blue``), against 3.325
and 0.288 ns in post-16.

post-22: the release build
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at the defaults, as above: the flow stages (the post-route rule
upsized 19 buffers and put delay cells on 471 SRAM inputs), the full
sign-off run signoff-12, which wrote ``runs/signoff.csv`` anew, the BIST
workload's power and IR, and every own check. final.gds md5
1b4b7738dc9fe43a575faffda006f9f8. The place, cts and drt databases equal
post-16's, and the eco database post-19's, byte for byte.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 331 s
   OPEN  routing      5 of 6 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  lvs          25 of 25 items passed, 3060 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.270077 hold_slack_ns=0.012982

The worst setup path is ``sig_2``'s A_DOUT[33] to
``u_core.u_change_table.entry_signature[1]`` at +0.270 ns; the worst hold
is ``tx_d[5]``'s output hold at fast, +0.013 ns, as in release 1.0.2. The
own clock check, on signoff-12's parasitics:

.. code-block:: text

   clock_check clk_core slow: latest 2.928 ns at u_core.u_strip_writer.packer_blue[32]/CLK,
     earliest 2.371 ns at u_core.u_tile_coder.u_length_engine.u_predictor.line_half1[68]/CLK
   clock_check PASS: insertion delay 2.928 ns (limit 3.5), skew 0.557 ns (limit 0.6) at slow;
     trunk of 8 nets, 225 segments at least twice the minimum width
   clock_check PASS: insertion delay 2.000 ns (limit 3.5), skew 0.447 ns (limit 0.6) at typ
   clock_check PASS: insertion delay 1.458 ns (limit 3.5), skew 0.376 ns (limit 0.6) at fast

post-23: the same build again
-----------------------------

65e4997 in post-19's folder (``make final gds`` redid the post-route and
final stages and the GDS): final.gds md5
1b4b7738dc9fe43a575faffda006f9f8, and post_route.odb and final.odb equal
post-22's byte for byte.

post-24: a comment in the ECO script
------------------------------------

After the release commit, the ECO script's header lost a sentence that had
been stale since b6122cd (it said the stage was not yet in the chain to the
final database). In post-23's folder ``make final gds`` then redid the ECO
stage, whose database came out the same byte for byte
(e9ef977d73b66fae93b68f3c71cae654), so the later stages' stamps held; the
GDS was streamed again with md5 1b4b7738dc9fe43a575faffda006f9f8.

Not run here
------------

post-19, post-20 and post-21 had the slack check alone, and post-19 the own
clock check too; post-20 and post-21 streamed no GDS. post-23 had no
sign-off run of its own: its GDS and databases are post-22's.
