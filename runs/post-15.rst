post-15 to post-18: macro clock branches at the early side of the tree, and SRAM input hold after the route
============================================================================================================

Release 1.0.1 kept ``sig_2``'s reads at 0.055 ns of setup at slow (14
threads), and at eight threads the same flow missed them by 0.0135 ns
(record release-1.0.1). The slow setup report put the cause in two places:
the twelve macro clock pins were the latest sinks of ``clk_core``, and the
read data crossed long nets on weak drivers before its bank mux. This
record covers the flow changes made for both, the builds at 14 and eight
threads, and what is still short of the +0.2 ns aim.

Changes
-------

- **Read cones** (back from 1614e0c, in aabd260). The strip banks' read
  cones gather at their data pins after global placement, and every net
  from a macro's data outputs to its first register, found by query, that
  reaches more than 150 um from its driver gets a ``sg13g2_buf_8``, at
  placement and again at the start of the post-route stage (record
  post-10). The cells of a cone fed by macros that face away from each
  other (``sig_0`` and ``sig_1`` against ``sig_2``, ``rtx_0`` against
  ``rtx_1``) stay where global placement put them, because moving them
  makes the other macros' data cross a macro (post-09).
- **Slow parasitics after the route** (back from 38566f0, in aabd260). The
  post-route stage repairs on the nominal extraction read with sign-off's
  slow capacitance unit of 1.12 pF.
- **Macro clock branches** (aabd260, ``flow/zionsville/cts.tcl``). Each
  SRAM's clock leaves the tree on a chain of ``sg13g2_buf_16``, 300 um
  apart, from a buffer of the tree above its old sibling leaf, along the
  channel that its pins face, to a net that feeds the BIST clock gate and,
  through one more ``buf_16``, A_CLK. The stage times each level of the tree
  for each macro in turn, with the branches built so far in place, and
  takes the level (with one more buffer where that is nearer) whose A_CLK
  arrival is nearest the 2nd percentile of the register clock pins'
  arrivals at slow, and not ahead of the earliest register.
- **Detouring tree buffers** (aabd260). A tree buffer over 300 um from its
  loads' centre, whose parent stands less than half as far from it, moves
  to that centre (``clkbuf_8_251`` stood 430 um from its five loads on
  ``sig_1``'s west edge). Moving every buffer over 300 um from its loads
  moved 31 and made the latest sink later, so that rule was not kept.
- **SRAM input hold after the route** (709e38d,
  ``flow/zionsville/post_route.tcl``). After setup repair, every SRAM
  input with under 0.4 ns of hold at slow on the routed parasitics and over
  1.5 ns of setup gets a ``sg13g2_dlygate4sd3_1`` beside it.

Tree-stage tries
----------------

The clock branches were judged at the tree stage before any build went
further (a clone of aabd260 with uncommitted changes, 14 threads, starting
from release 1.0.1's synthesis; the own clock check with placement
parasitics, so every figure is an estimate). The tries that shaped the
method:

- Every macro hung at one level at once, each level timed in turn: levels
  came up to 0.3 ns off once the branches were mixed, and the register
  sample held 181 pins where it should hold 7,604 (names with brackets were
  not found). Skew 0.756 ns, earliest sink ``strip_a_red``'s A_CLK.
- Every tree buffer over 300 um from its loads moved (31 of them): the
  register clock pins spread from 3.258 to 4.011 ns.
- Levels chosen with a penalty for landing ahead of the earliest register
  but no finer step: ``sig_2`` and ``strip_b_green`` took the lowest level
  and came at 3.37 and 3.63 ns, later than before.
- The committed method: A_CLK at 3.165 to 3.281 ns against registers from
  3.184 to 3.828 ns (target 3.193 ns). Skew 0.677 ns with placement
  parasitics, where release 1.0.1's tree read 0.643 ns and its sign-off
  0.535 ns.

Runs
----

- **post-15**: ``make signoff`` on aabd260 at the Makefile's defaults (14
  threads on cores 0 to 13) from a clean clone with an empty build folder.
  final.gds md5 0733563f383ac3ac75191577540b8617. Its sign-off run was
  stopped once ``signoff run --only slack`` (own output folder) had failed.
- **post-16**: 709e38d on post-15's build folder: ``make final gds
  final-netlist`` redid the post-route and final stages only, since no
  input of the earlier stages changed. final.gds md5
  6abb51007ffcc23b5344e74581f90c8a. Then ``signoff run --only slack``, and
  ``make signoff SIGNOFF_FLAGS=--record`` (signoff-11).
- **post-17**: 709e38d at eight threads (``make final THREADS=8
  FLOW_CPUS=7-14``) from a clean clone with an empty build folder, then
  ``signoff run --only slack`` with its own output folder. Its post-route
  stage ran on 709e38d after its earlier stages had run on aabd260, whose
  scripts for them are the same.

post-17's placement database is post-15's byte for byte; from the tree
stage on they differ, although the tree stage's log gives the same levels
and arrivals for the twelve branches.

Results
-------

Worst SRAM read setup slack at slow per macro (ns), from ``make
sram-timing``. The placement and tree columns use placement parasitics
(estimates); the sign-off columns use the slack run's func session at
slow. The 1.0 columns are from record post-10 (release 1.0.1 is the same
GDS).

.. code-block:: text

   macro          1.0 place  1.0 tree  1.0 sign-off  post-15 place  post-15 tree  post-15 sign-off  post-16 sign-off  post-17 sign-off
   aux_fifo          2.876     2.637       2.749          3.014          3.004          3.002             2.993             2.995
   sig_0             0.710     0.579       0.417          0.817          1.043          0.931             1.001             0.971
   sig_1             0.776     0.948       0.819          1.009          1.189          1.087             1.108             1.101
   sig_2             0.138     0.294       0.055          0.565          0.757          0.128             0.138             0.204
   rtx_0             1.028     0.923       0.953          1.028          0.988          0.960             0.931             0.969
   rtx_1             0.588     0.336       0.119          0.832          0.620          0.427             0.446             0.489
   strip_a_blue      0.982     0.743       0.841          1.013          1.119          1.032             1.038             1.041
   strip_a_green     0.769     0.487       0.412          0.869          0.987          0.915             0.924             0.921
   strip_a_red       0.333     0.241       0.225          1.023          0.908          0.960             0.961             0.933
   strip_b_blue      0.968     0.664       0.743          1.026          1.027          1.181             1.198             1.200
   strip_b_green     0.752     0.407       0.508          0.897          1.019          0.864             0.875             0.860
   strip_b_red       0.657     0.491       0.466          1.063          1.049          1.045             1.020             1.035

At sign-off, write setup into the macros at slow is 3.325 ns or more
(post-16, ``strip_a_red``) and write hold at slow 0.288 ns or more
(``sig_2``), against 1.990 and 0.150 ns in post-11.

After the tree, ``sig_2``'s worst read (post-15, placement parasitics):

.. code-block:: text

   10.917 u_core.u_change_table.sig_2.macro/A_DOUT[44]
   11.071 read_drive_29/X       2795 1908 sg13g2_buf_8
   11.247 wire25556/X          2773 2271 sg13g2_buf_8
   11.378 wire25555/X          2773 2279 sg13g2_buf_8
   11.587 _178676_/Y           2772 2661 sg13g2_a22oi_1
   11.803 place20771/X         2765 2683 sg13g2_buf_8
   11.966 _178678_/Y           2440 2687 sg13g2_a22oi_1
   11.966 u_core.u_change_table.entry_signature[12]/D   slack 0.757

post-15: hold at the macro inputs
---------------------------------

.. code-block:: text

   FAIL  slack  51 of 60 items passed
         fail hold/func/slow_1p08V_125C: -0.27255 ns, u_core.u_tile_coder.update_signature_q[5]/Q
              to u_core.u_change_table.sig_2.macro/A_DIN[5]; 5 of 19261 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.096213 ns, the same path; 16 of 19261 endpoints miss
   figures: setup_slack_ns=0.12843 hold_slack_ns=-0.27257

Every miss was at an SRAM input (``sig_2``, ``rtx_0``, ``rtx_1``,
``aux_fifo``, ``strip_a_blue`` and ``strip_a_green``), whose hold is about
1 ns at slow. ``sig_2``'s branch had been timed at 3.253 ns at the tree
stage, 0.06 ns after the target. The own clock check's timing on post-15
with sign-off's slow parasitics puts its A_CLK at 2.533 ns from the pad
pin, 0.16 ns after the registers' 2nd percentile (registers from 2.363 to
2.941 ns), and ``strip_a_blue``, ``strip_a_green`` and ``strip_b_green``
0.23 to 0.27 ns after it: the estimate puts the branches earlier against
the registers than the extraction does. The
tree stage's hold repair (0.1 ns of margin on that estimate) therefore
left these inputs short, and the post-route stage repaired setup alone.
Each input that missed at fast had less than 0.3 ns of hold at slow, so
709e38d puts a delay cell at every SRAM input under 0.4 ns at slow (426
inputs on post-15's final database, 476 in post-16's stage, 487 in
post-17's).

post-16 and post-17 at sign-off
-------------------------------

.. code-block:: text

   post-16  PASS  slack  60 of 60 items passed, 128 s
            figures: setup_slack_ns=0.13847 hold_slack_ns=0.012961
   post-17  PASS  slack  60 of 60 items passed, 174 s
            figures: setup_slack_ns=0.20423 hold_slack_ns=0.01571
            worst setup: sig_2 A_DOUT to u_core.u_change_table.entry_signature[1], 0.2042 ns

post-16's worst setup path is the same read at 0.138 ns. Its macro clock
arrives at 2.816 ns (the branch from ``clkbuf_3_7_0`` with four chain
buffers and the macro's own) and the capture register's at 2.880 ns, so
the tree gives this read 0.06 ns, where the estimate at the tree stage gave
0.25 ns. The post-route stage's repair ended at +0.20 ns on its own
parasitics, and the full reroute after it took 0.06 ns off.

post-16: the full sign-off and the own checks
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on post-16's folder (53 minutes;
the flow stages were up to date and the GDS was streamed again with the
same md5) ran the full sign-off run, signoff-11, which renewed
``runs/signoff.csv``, and the own checks:

.. code-block:: text

   OPEN  routing  5 of 6 items passed (the tool: row, top_layer: 62 nets above Metal5, the pads' TopMetal2 pins)
   N/A   record   17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

DRC (3 of 3), LVS (25 of 25), bench, gatesim (24 of 24), coverage (99.2%
of lines, 98.8% of branches), mutants (26 of 30, 18 of 20), equiv, rtl,
electrical, clocks (clock transition 133.8 ps at typ), power (87.4 mW; BIST
82.6 mW) and IR passed. Hold is +0.013 ns at fast on ``tx_d[5]``, +0.030 ns
at fast on ``strip_a_blue``'s A_BIST_ADDR[7], and +0.288 ns at slow on
``sig_2``'s A_DIN[5], the input that missed by 0.273 ns in post-15. The own
checks passed: reset X in four modes, scan shift (8 chains), EM (44.7%,
VSS Metal5, both workloads), IR (0.516% at 1.25 times), the floorplan check
(52.86%) and the clock check:

.. code-block:: text

   clock_check clk_core slow: latest 2.917 ns at u_core.u_strip_writer.read_word[36]/CLK,
     earliest 2.367 ns at u_core.u_tile_coder.u_emitter.fifo_words[371]/CLK
   clock_check PASS: insertion delay 2.917 ns (limit 3.5), skew 0.550 ns (limit 0.6) at slow;
     trunk of 8 nets, 240 segments at least twice the minimum width
   clock_check PASS: insertion delay 1.994 ns, skew 0.448 ns at typ
   clock_check PASS: insertion delay 1.453 ns, skew 0.375 ns at fast

The macro clock pins are no longer the latest sinks at any corner: at slow
the latest is a strip bank's read register (release 1.0.1: ``strip_b_green``'s
A_BIST_CLK at 2.892 ns), and at typ ``sig_0``'s A_CLK is the earliest.

Outcome
-------

- Every SRAM read at slow has 0.138 ns or more at 14 threads and
  0.204 ns or more at eight; eleven of the twelve macros have 0.43 ns or
  more at both. ``sig_2`` at 14 threads is short of the +0.2 ns aim by
  0.06 ns (pending row ``sram_reads``).
- Both thread counts pass the slack check.
- The macro clock branches land later against the registers at sign-off
  than the tree stage estimates. A next pass should judge and trim them on
  extracted parasitics, for example at the post-route stage, whose full
  reroute can take a shorter chain.

post-18: branches trimmed on extracted parasitics (trial)
--------------------------------------------------------

A trial of that next step, on branch ``post-18-trim`` (5fe6460), not on
main: after reading the routed parasitics, the post-route stage removes the
chain buffer nearest the macro from each branch whose A_CLK comes over
0.08 ns after the registers' 2nd percentile at slow, where the chain has
two buffers or more. On a copy of post-16's build folder (``make final``
redid the post-route and final stages), it trimmed ``sig_2`` (0.166 ns
late), ``strip_a_blue`` (0.226), ``strip_a_green`` (0.188) and
``strip_b_green`` (0.176), and then put delay cells on 343 SRAM inputs
where post-16 had 476. ``signoff run --only slack`` and the own clock check
on it:

.. code-block:: text

   PASS  slack  60 of 60 items passed, 132 s
         figures: setup_slack_ns=0.26388 hold_slack_ns=0.006029
         hold/func/fast_1p32V_m40C: 0.006054 ns, u_core.u_mbist.address[4] to strip_a_blue.macro/A_BIST_ADDR[4]
   clock_check PASS: insertion delay 2.937 ns, skew 0.577 ns at slow; 1.468 ns, 0.390 ns at fast

Every SRAM read at slow has 0.264 ns or more (``sig_2`` 0.264, ``rtx_1``
0.408, the rest 0.946 or more), which meets the +0.2 ns aim at 14 threads.
Hold at fast falls to +0.006 ns on a BIST address input of a trimmed macro,
skew at slow rises to 0.577 ns, and fewer SRAM inputs got a delay cell:
the hold step judges the trimmed clock nets on the parasitics of the nets
before the trim. The trial had no full sign-off, no own checks but the
clock check, and no eight-thread build, so it is not in release 1.0.2.

Not run here
------------

post-15's sign-off run was stopped after the slack check; its own checks
did not run. post-17 had the slack check alone, and its GDS was not
streamed. post-18 had the slack check and the clock check at slow and
fast alone.
