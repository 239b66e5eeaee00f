release-1.0.2: Zionsville-KVM release 1.0.2
============================================

Release 1.0.2 is release 1.0's RTL and constraints with a new clock tree
for the twelve SRAMs, drivers and placement for their read data, and hold
delay cells at their inputs after the route (record post-15). It is built
at the Makefile's defaults, 14 threads on cores 0 to 13. Its flow scripts
are those of commit 709e38d; the release commit is the one that adds this
record. Its runs:

- **post-16** (the release build): ``make signoff`` on aabd260 from a clean
  clone with an empty build folder built every stage (post-15). 709e38d
  changes only the post-route stage's script, so ``make final gds
  final-netlist`` in the same folder redid the post-route and final stages
  and the GDS. final.gds md5 6abb51007ffcc23b5344e74581f90c8a.
- **signoff-11**: ``make signoff SIGNOFF_FLAGS=--record`` in that folder:
  the full sign-off run, which wrote ``runs/signoff.csv`` anew (committed in
  fc198b4), the BIST workload's power and IR, and every own check. The flow
  stages were up to date; the GDS was streamed again with the same md5.
- **release**: ``signoff run signoff/zionsville.toml --release -j 8`` with
  an output folder of its own, on post-16's build, after the renewed
  ``runs/signoff.csv`` was committed.
- **post-17** (eight threads): ``make final THREADS=8 FLOW_CPUS=7-14`` from
  a clean clone with an empty build folder, then ``signoff run --only
  slack`` with its own output folder (record post-15).

Verdicts
--------

.. code-block:: text

   signoff-11:  OPEN  routing      5 of 6 items passed, 902 s
                PASS  drc          3 of 3 items passed, 1794 s
                PASS  lvs          25 of 25 items passed, 2571 s
                N/A   record       17 figures were written to runs/signoff.csv, not compared
                SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing;
                not applicable: frozen, rebuilt, levels, faults, record
   release:     FAIL  routing      5 of 6 items passed, 984 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  drc          3 of 3 items passed, 2256 s
                PASS  lvs          25 of 25 items passed, 3670 s
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF FAIL zionsville (not signed off): 29 passed; failed: routing;
                not applicable: frozen, rebuilt, levels, faults
   post-17:     PASS  slack        60 of 60 items passed, 174 s
                figures: setup_slack_ns=0.20423 hold_slack_ns=0.01571

Under ``--release`` nothing may stay open, so the routing check's
``top_layer`` item fails there instead of standing as a pending row. It is
the ``tool:`` row of ``signoff/pending``, unchanged since release 1.0 and
tried again here with signoff 1.6d: the command counts the 62 signal ports
as nets above Metal5, because their pins are the bond pads' own TopMetal2.
The floorplan check's wire-layer part stands in (69,337 routed nets, none
above Metal5; its fault case fails).

Release 1.0.1 against 1.0.2
---------------------------

The 1.0.1 column is signoff-10 and its own checks (release 1.0's figures);
the 1.0.2 column signoff-11 and its own checks.

=================================  ==========================================  ==========================================
figure                             1.0.1                                       1.0.2
=================================  ==========================================  ==========================================
final.gds md5                      31f9b305f38bd2599390f465ffd8b45f            6abb51007ffcc23b5344e74581f90c8a
setup, func and bist               slow/typ/fast: +0.055 / +3.544 / +4.182 ns  +0.138 / +3.571 / +5.118 ns
hold, func and bist                +0.112 / +0.072 / +0.009 ns                 +0.288 / +0.155 / +0.013 ns
setup and hold, shift, slow        +1.209 ns / +0.112 ns                       +4.086 ns / +0.288 ns
hold, shift, fast                  +0.046 ns                                   +0.030 ns
SRAM read class, worst             +0.055 ns (``sig_2``)                       +0.138 ns (``sig_2``)
SRAM reads at eight threads        -0.0135 ns (fails)                          +0.204 ns (post-17)
clock insertion / skew, slow       2.892 / 0.535 ns                            2.917 / 0.550 ns
clock insertion / skew, typ        1.961 / 0.415 ns                            1.994 / 0.448 ns
clock insertion / skew, fast       1.420 / 0.342 ns                            1.453 / 0.375 ns
latest clock sink, slow            ``strip_b_green`` A_BIST_CLK                ``strip_writer.read_word[36]``
clock transition at typ            136 ps                                      134 ps
trunk                              8 nets, 217 segments                        8 nets, 240 segments
DRC / LVS                          0 markers / 25 of 25                        0 markers / 25 of 25
routing                            0 violations, tool row open                 0 overflow, 0 violations, tool row open
utilisation                        52.79% (signoff), 52.74% (own)              52.90% (signoff), 52.86% (own)
logic cells                        52,180                                      52,180
power, peak / BIST                 86.8 / 82.0 mW                              87.4 / 82.6 mW
IR at 1.25 x, peak VDD / VSS       0.508% / 0.497%                             0.516% / 0.488%
IR at 1.25 x, BIST VDD / VSS       0.506% / 0.494%                             0.514% / 0.487%
EM at 1.25 x, worst                44.7% (VDD Metal1, BIST)                    44.7% (VSS Metal5, both workloads)
bench / gate-level runs            16 of 16 / 24 of 24                         16 of 16 / 24 of 24
mutants                            26 of 30, 18 of 20 in control               26 of 30, 18 of 20 in control
coverage                           99.2% of lines, 98.8% of branches           99.2% of lines, 98.8% of branches
strip coding time                  5,059 cycles                                5,059 cycles
scan                               8 chains of 1,010 and 1,011                 8 chains of 1,010 and 1,011
reset X                            func, shift, capture, bist                  func, shift, capture, bist
=================================  ==========================================  ==========================================

The signoff utilisation is its placed cell and macro area over the core
(1,141,662 um2 of cells); the own figure is the floorplan check's. The
signoff figures of the RTL-only checks (bench, coverage, mutants, strip
coding time) are unchanged, since the RTL is. On post-16's files ``make
handoff`` built the hand-off views and read all 12 back, ``make
handoff-check-faults`` caught each of its nine spoiled copies and the
swapped pads, and ``make bist-gates`` on the final netlist passed its three
runs (every macro's BIST from a random start and from all ones, and a stuck
cell planted in ``rtx_0`` flagging ``rtx_0`` alone), each on one core.
A first ``make handoff`` with ``THREADS=1`` began to rebuild post-16's
floorplan and pdn stages, since each stage's stamp holds the thread count,
and was stopped before the pdn stage wrote its database; both folders were
then copied from the clean rebuild below (the placement stage's stamp,
which hashes pdn.odb, is the same in both builds), final.gds kept its md5,
and ``make handoff`` ran at the default thread count on core 14.

Worst SRAM read setup slack at slow per macro, from ``make sram-timing``
on each run's func session at slow (ns):

.. code-block:: text

   macro          1.0.1 (signoff-10)  1.0.2 (post-16)  eight threads (post-17)
   aux_fifo              2.749             2.993              2.995
   sig_0                 0.417             1.001              0.971
   sig_1                 0.819             1.108              1.101
   sig_2                 0.055             0.138              0.204
   rtx_0                 0.953             0.931              0.969
   rtx_1                 0.119             0.446              0.489
   strip_a_blue          0.841             1.038              1.041
   strip_a_green         0.412             0.924              0.921
   strip_a_red           0.225             0.961              0.933
   strip_b_blue          0.743             1.198              1.200
   strip_b_green         0.508             0.875              0.860
   strip_b_red           0.466             1.020              1.035

Write setup into the macros at slow is 3.325 ns or more (``strip_a_red``),
and write hold 0.288 ns or more (``sig_2``).

``sig_2`` at 14 threads is short of the +0.2 ns aim by 0.06 ns. Its clock
branch was timed on placement parasitics to give its read 0.25 ns of skew
in its favour, and sign-off finds 0.06 ns (record post-15). The row
``sram_reads`` holds it.

Rebuilding
----------

``make signoff`` in a clean checkout of the release commit, at the
Makefile's defaults, runs these stages with the same scripts and thread
count. ``make final gds`` at the defaults in a clean clone of 709e38d
with an empty build folder (81 minutes, beside the release run) wrote
final.gds with md5 6abb51007ffcc23b5344e74581f90c8a, post-16's, and every
stage database from the tree on equal to post-16's byte for byte. The
commits after 709e38d change no input of the flow.

Stage runtimes
--------------

=============  ========  =============================================================
step           time (s)  where
=============  ========  =============================================================
floorplan      10        14 threads on cores 0 to 13, the flow stages alike
pdn            47
place          607
cts            521       the macro branches are timed level by level (371 s of it)
hold_shift     22
hold_bist      65
grt            174
drt            843
eco            1,092
post_route     1,076     post-16's run, on 709e38d
final          14
signoff-11     3,186     ``make signoff`` with the own checks; LVS 2,571 s
release run    3,690     ``-j 8``, DRC 2,256 s, LVS 3,670 s, beside a clean rebuild
=============  ========  =============================================================

An eight-thread build (post-17, cores 7 to 14) ran beside post-15's flow,
so these times are longer than on free cores.

Open
----

Each is listed in ``signoff/pending``:

- ``zionsville:routing:top_layer``, the ``tool:`` row above. It fails the
  release run.
- ``sram_reads``: ``sig_2``'s reads at 0.138 ns at 14 threads, against the
  +0.2 ns aim.
- ``mutant_survivors``: six mutants survive the bench; ``make
  mutant-evidence`` proves four of them equivalent (one in its step only),
  kills one with the BIST probe build and leaves rate_control.v:83 argued.
- The bench's and the checks' known weaknesses: ``bank_timing``,
  ``bank_untested``, ``waiting_drop``, ``coder_skip``, ``writer_holds``,
  ``test_mode_answers``, ``link_reset_queue``, ``sweep_model``,
  ``sequence_restart``, ``bist_probe`` and ``bank_runs_signoff``.

Not measured by any run here: glitch power, the pads' own current in IR,
and IR on IOVDD and IOVSS (signoff's notes, as in release 1.0).
