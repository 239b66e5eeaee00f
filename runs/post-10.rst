post-10 to post-13: SRAM read cones driven, and post-route repair on sign-off's slow parasitics
================================================================================================

Release 1.0 closed setup at slow with 0.055 ns on ``sig_2``'s reads, and
only at 14 threads (post-09). Two changes to the flow took every SRAM read
to 0.306 ns or more at sign-off, at 14 threads and at eight. They also
took the own clock check's skew at slow over its 0.6 ns limit, so they
were taken out of the flow again (7b03cb0) and release 1.0.1 is built
with release 1.0's scripts. The changes were:

- **Read cones** (1614e0c). The strip banks' read cones gather at their
  data pins after global placement, as post-09's rule G did. Then every net
  from a macro's data outputs to its first register, found by query, whose
  farthest load lies more than 150 um from its driver gets a
  ``sg13g2_buf_8``. A smaller buffer is upsized, and a macro pin or a logic
  gate gets a buffer beside it that takes over the net's loads
  (``drive_read_cones`` in ``flow/lib/design.tcl``). This runs after setup
  repair at placement and again at the start of the post-route stage.
- **Slow parasitics after the route** (38566f0). Signoff reads the slow
  corner as the nominal extraction with a capacitance unit of 1.12 pF (its
  slow SPEF's ``*C_UNIT`` line). The post-route stage repaired on the
  nominal extraction. It now reads a copy with that unit, so it repairs
  against what sign-off will see.

The clock-arrival change that post-09 tried (macro clock pins moved to
early tree nets) is not used, because it took the skew at slow to 0.701 ns.

Runs
----

All runs are at the Makefile's defaults unless noted (14 threads on cores
0 to 13).

- **post-10**: ``make signoff`` on 1614e0c from a clean clone with an empty
  build folder. The sign-off run was stopped once its timing had failed.
  final.gds md5 9377401868d41f52e246e02f7c927e30.
- **post-11**: 38566f0 on post-10's build folder, where only the
  post-route and final stages are redone (``make final gds``), and then
  ``signoff run signoff/zionsville.toml --only slack`` with its own output
  folder. final.gds md5 c4e88e0fac3ef07d5af486a6d0383395.
- **post-12**: 38566f0 at eight threads (``make final gds THREADS=8
  FLOW_CPUS=7-14``, clean clone, empty build folder; the stages before
  post-route ran on 1614e0c, whose scripts for them are the same), and
  ``signoff run --only slack`` on it. final.gds md5
  510938773b10013daebdc41b44eb639e. Stage times: place 604 s, cts 150 s,
  grt 250 s, drt 1,542 s, eco 1,710 s and post_route 1,668 s, with other
  builds on the same cores.
- **post-13**: ``make signoff`` on 38566f0 from a clean clone with an
  empty build folder: the full sign-off run and the own checks. A
  ``signoff run --release -j 8`` with its own output folder also ran on
  post-11's folder, whose final.gds, final.odb and synth.v are post-13's.

post-12's placement database is post-10's byte for byte. Its tree
database is not, so the thread count acts from the tree stage on.

Per-macro read slack comes from ``make sram-timing`` (``scripts/sram_timing.tcl``,
one thread, slow). At placement and after the tree it uses placement
parasitics, so those columns are estimates. The sign-off columns use the
sign-off run's func session at slow.

Results
-------

Worst SRAM read setup slack at slow per macro (ns):

.. code-block:: text

   macro          1.0 place  1.0 tree  1.0 sign-off  post-10 place  post-10 tree  post-10 sign-off  post-11 sign-off  post-12 sign-off
   aux_fifo          2.876     2.637       2.749          3.014          2.862          2.926             2.923          2.922
   sig_0             0.710     0.579       0.417          0.817          0.848          0.802             0.802          0.790
   sig_1             0.776     0.948       0.819          1.009          1.101          1.108             1.099          1.096
   sig_2             0.138     0.294       0.055          0.565          0.715          0.347             0.323          0.315
   rtx_0             1.028     0.923       0.953          1.028          0.894          0.932             0.913          0.897
   rtx_1             0.588     0.336       0.119          0.832          0.597          0.306             0.317          0.306
   strip_a_blue      0.982     0.743       0.841          1.013          0.783          0.782             0.791          0.802
   strip_a_green     0.769     0.487       0.412          0.869          0.725          0.831             0.810          0.817
   strip_a_red       0.333     0.241       0.225          1.023          0.857          0.944             0.947          0.949
   strip_b_blue      0.968     0.664       0.743          1.026          0.616          0.797             0.825          0.802
   strip_b_green     0.752     0.407       0.508          0.897          0.708          0.788             0.784          0.791
   strip_b_red       0.657     0.491       0.466          1.063          0.897          0.964             0.957          0.970

The 1.0 placement and tree columns come from a rebuild of release 1.0's
flow at 14 threads on 83b2d3c, stopped during detailed routing. Its
placement figures equal post-09's column A at eight threads. The 1.0
sign-off column is release 1.0's own run (signoff-09).

At placement, the rule gathered 416 of 1,981 cone cells, upsized 335
buffers and added 98. Cell area grew by 6,231 um2 (utilisation 50.83% to
50.91% at placement). The post-route stage found one more net to drive.
After the tree, ``sig_2``'s worst read runs through buf_8 cells:

.. code-block:: text

   10.998 u_core.u_change_table.sig_2.macro/A_DOUT[63]
   11.149 read_drive_46/X     3029 1924 sg13g2_buf_8
   11.306 wire25516/X         3029 2094 sg13g2_buf_8
   11.479 wire25515/X         3029 2370 sg13g2_buf_8
   11.656 _179232_/Y          2941 2653 sg13g2_a22oi_1
   11.846 read_drive_87/X     2941 2649 sg13g2_buf_8
   11.988 place20739/X        2792 2661 sg13g2_buf_8
   12.111 u_core.u_change_table.entry_state[1]/D   slack 0.715

In post-09 the same read went through an a21oi_1 and a buf_2 on 756 um
and took 1.61 ns from the data pin to the register. Here it takes 1.11 ns.
At sign-off (post-11) it takes 1.49 ns, from A_DOUT[32] to
``entry_signature[0]``.

post-10: a logic path missed
----------------------------

post-10's sign-off timing failed on a path that is not an SRAM read:

.. code-block:: text

   FAIL setup/func/slow_1p08V_125C: -0.0997 ns
        u_core.u_packetizer.u_nack_queue.read_index[0] to u_core.u_packetizer.u_transmit.read_address[0]
        (43 cells; launch clock 2.762 ns, capture clock 2.366 ns at slow)

The post-route stage's repair had ended at +0.21 ns, judged on the
nominal extraction. Reading the same routed database with the 1.12 pF unit,
the stage now starts from -0.52 ns and repairs to +0.20 ns. It buffers 562
SRAM pins where it buffered 426 and makes 1,257 cells new or resized where
it made 933. Utilisation after the route is 52.87%, against 52.83%.

post-11 and post-12 at sign-off
-------------------------------

.. code-block:: text

   post-11  PASS  slack  60 of 60 items passed, 138 s
            figures: setup_slack_ns=0.27618 hold_slack_ns=0.012541
            setup/func/slow_1p08V_125C: 0.27618 ns, u_core.u_rate_control.refilled[17]/Q to u_core.u_rate_control.exact_floor[13]/D
   post-12  FAIL  slack  57 of 60 items passed
            figures: setup_slack_ns=0.1977 hold_slack_ns=-0.010906
            setup/func/slow_1p08V_125C: 0.1977 ns, u_core.u_packetizer.u_nack_queue.read_index[0]/Q to u_core.u_packetizer.u_transmit.read_address[0]/D
            fail hold/func/fast_1p32V_m40C: -0.010887 ns, u_core.u_mbist.second/Q to u_core.u_strip_writer.strip_a_blue.macro/A_BIST_WEN;
                 1 of 19261 endpoints miss (the same in shift and bist)

The nack queue path is at +0.316 ns in post-11. Write setup into the macros
at slow is 1.990 ns or more (``strip_a_red``), and write hold is 0.150 ns or
more at slow. Hold at fast is 0.0125 ns on ``tx_d[5]``, against 0.009 ns in
release 1.0. The tightest macro input at fast is ``aux_fifo``'s
A_BIST_ADDR[5] from the BIST address at 0.016 ns, in func, shift and bist.
In release 1.0 the shift mode's hold at fast was 0.046 ns, so that margin
is now smaller, although it is still met.

At eight threads (post-12) every SRAM read keeps 0.306 ns or more, and
setup at slow is +0.198 ns, on the nack queue path. Hold at fast fails by
0.011 ns at one endpoint, a BIST write enable:

.. code-block:: text

   1.1045 u_core.u_mbist.second/CLK
   1.2718 u_core.u_mbist.second/Q           sg13g2_sdfrbpq_1
   1.5351 place20692/X                      sg13g2_buf_4
   1.6597 u_core.u_strip_writer.strip_a_blue.macro/A_BIST_WEN
   1.5552 strip_a_blue.macro/A_BIST_CLK, through bist_clock_gate (slgcp_1)
          hold time 0.150, uncertainty 0.050, pessimism -0.085: slack -0.0109

The BIST clock gate brings the macro's clock 0.45 ns after the BIST
registers' at fast, against a data path of 0.55 ns. The same class holds
0.016 ns in post-11. The post-route stage repairs setup with the slow
corner alone and does not see hold at fast, so its resizing can take this
margin at any thread count. A fix needs hold repair at fast after the
post-route stage's setup repair, with the fast corner loaded alone.

Stage times for post-10 were: place 585 s, cts 148 s, grt 169 s, drt 908 s,
eco 1,074 s and post_route 1,043 s. A second build shared the cores for the
whole run. post-11's post-route stage took 1,060 s.

post-13: the full sign-off and the own checks
---------------------------------------------

``make signoff`` on 38566f0 from a clean clone with an empty build folder
(post-13; its clone took the commit that renewed ``runs/signoff.csv``
before its sign-off step, which changes no flow input) wrote post-11's
final.gds byte for byte (md5 c4e88e0fac3ef07d5af486a6d0383395), with the
same final.odb and synth.v. The flow took 76 minutes, with other runs on
the same cores. Both the sign-off run and ``signoff run --release`` on
post-11's folder passed every check but two:

.. code-block:: text

   OPEN  routing      5 of 6 items passed (the tool: row, top_layer)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 11608, recorded as 11604 (within 0.02)
   SIGNOFF FAIL zionsville (not signed off): 28 passed; failed: record; open: routing

DRC (3 of 3), LVS (25 of 25), bench, gatesim (24 of 24), mutants, equiv,
power (86.75 mW) and IR passed. ``make bist-gates`` (3 of 3 runs),
``make handoff`` (12 of 12 read-backs) and ``make handoff-check-faults``
(9 of 9 caught) passed on post-11. The own checks on post-13: reset X in
four modes, scan shift, EM (44.3%), IR (0.511%) and the floorplan check
passed. The clock check did not:

.. code-block:: text

   clock_check clk_core slow: latest 2.981 ns at u_core.u_strip_writer.strip_a_blue.macro/A_BIST_CLK,
     earliest 2.342 ns at u_core.u_tile_coder.u_emitter.fifo_words[187]/CLK
   clock_check trunk: narrow clock_trunk_5_net Metal2 0.200 um wide (minimum 0.200) from (1763.04, 1842.96) to (1763.04, 1845.48)
   clock_check FAIL: skew 0.639 ns over 0.6 ns; 1 of 217 trunk segments under twice the minimum width

Release 1.0 had 0.535 ns, with ``strip_b_green``'s clock pin latest at
2.889 ns. Here ``strip_a_blue``'s BIST clock reaches its gate through
``clock_sibling_11``, whose input wire from ``clkbuf_8_3__f_clock_trunk_5``
runs 374 um and takes 0.20 ns at slow. The excepted endpoint count moves
with every repair buffer, so ``runs/signoff.csv`` would need a recording
run on the released build.

Outcome
-------

The read cone drivers close the SRAM read class at both thread counts, but
they change the placement that the tree is built on, and the tree then
missed the skew limit at slow by 0.039 ns. That limit is a target of the
specification, while +0.2 ns on the SRAM reads is an aim of this work, so
commit 7b03cb0 puts the flow and ``runs/signoff.csv`` back to release
1.0's. The ``sram_reads`` row of ``signoff/pending`` holds the class. A
next pass should keep the read cone drivers and balance the macros' BIST
clock gates in the tree, judging skew at the tree stage as well as the
reads, and add hold repair at fast after the post-route stage.

Not run here
------------

post-10's sign-off run was stopped after its timing. post-12 had only the
slack check. The own checks did not run on post-10, post-11 or post-12.
