release-1.0.3: Zionsville-KVM release 1.0.3
============================================

Release 1.0.3 is release 1.0.2's RTL, constraints and clock tree with two
flow changes (record post-19): the ECO stage trims, on the first routed
parasitics, each SRAM clock branch that comes over 0.08 ns late against the
registers, and the post-route stage upsizes one-drive buffers on long
near-critical nets before its repair. It is built at the Makefile's
defaults, 14 threads on cores 0 to 13. Its flow scripts are those of
commit 65e4997; the release commit is the one that adds this record. Its
runs:

- **post-22** (the release build): ``make signoff SIGNOFF_FLAGS=--record``
  in a clean clone with an empty build folder. The clone was of 78696d1
  and was fast-forwarded to 65e4997, which changes only the post-route
  stage's script, while the drt stage ran; every stage ran on 65e4997's
  files. final.gds md5 1b4b7738dc9fe43a575faffda006f9f8. 2 h 24 min in
  all, beside the eight-thread builds below.
- **signoff-12**: the full sign-off run of that command, which wrote
  ``runs/signoff.csv`` anew (committed in 56bcda5), with the BIST
  workload's power and IR and every own check.
- **release**: ``signoff run signoff/zionsville.toml --release -j 8`` with
  an output folder of its own, on post-22's build, in its clone advanced to
  56bcda5, the commit of the renewed ``runs/signoff.csv``.
- **post-23** (a second build): 65e4997 in another clone's build folder,
  whose stages up to the ECO stage came from post-16's and post-19's
  builds (the same inputs); ``make final gds`` redid post_route, final and
  the GDS. final.gds md5 1b4b7738dc9fe43a575faffda006f9f8, post-22's.
- **post-21** (eight threads): 65e4997 at ``THREADS=8 FLOW_CPUS=7-14``,
  ``make final`` in a clone whose build folder held post-17's stages up to
  drt (a clean eight-thread build of 709e38d, whose stages up to drt have
  65e4997's inputs), then ``signoff run --only slack`` with its own output
  folder.

Verdicts
--------

.. code-block:: text

   signoff-12:  OPEN  routing      5 of 6 items passed, 1117 s
                PASS  drc          3 of 3 items passed, 2178 s
                PASS  lvs          25 of 25 items passed, 3060 s
                N/A   record       17 figures were written to runs/signoff.csv, not compared
                SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing;
                not applicable: frozen, rebuilt, levels, faults, record
   release:     FAIL  routing      5 of 6 items passed, 843 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  drc          3 of 3 items passed, 1775 s
                PASS  lvs          25 of 25 items passed, 2526 s
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF FAIL zionsville (not signed off): 29 passed; failed: routing;
                not applicable: frozen, rebuilt, levels, faults
   post-21:     PASS  slack        60 of 60 items passed, 577 s
                figures: setup_slack_ns=0.25905 hold_slack_ns=0.01571

Under ``--release`` nothing may stay open, so the routing check's
``top_layer`` item fails there instead of standing as a pending row. It is
the ``tool:`` row of ``signoff/pending``, unchanged since release 1.0 and
tried again in signoff-12 and the release run with signoff 1.6d: the
command counts the 62 signal ports as nets above Metal5, because their pins
are the bond pads' own TopMetal2. The floorplan check's wire-layer part
stands in (69,311 routed nets, none above Metal5; its fault case fails).

Release 1.0.2 against 1.0.3
---------------------------

The 1.0.2 column is signoff-11 and its own checks on post-16; the 1.0.3
column signoff-12 and its own checks on post-22.

=================================  ==========================================  ==========================================
figure                             1.0.2                                       1.0.3
=================================  ==========================================  ==========================================
final.gds md5                      6abb51007ffcc23b5344e74581f90c8a            1b4b7738dc9fe43a575faffda006f9f8
setup, func and bist               slow/typ/fast: +0.138 / +3.571 / +5.118 ns  +0.270 / +3.576 / +5.121 ns
hold, func and bist                +0.288 / +0.155 / +0.013 ns                 +0.339 / +0.162 / +0.013 ns
setup and hold, shift, slow        +4.086 ns / +0.288 ns                       +3.996 ns / +0.307 ns
hold, shift, fast                  +0.030 ns                                   +0.049 ns
recovery, func, slow               +2.453 ns                                   +2.357 ns
output setup, func, slow           +0.992 ns (``stat_video``)                  +0.980 ns (``stat_video``)
SRAM read class, worst             +0.138 ns (``sig_2``)                       +0.270 ns (``sig_2``)
SRAM reads at eight threads        +0.204 ns (post-17)                         +0.321 ns (post-21)
setup at eight threads             +0.204 ns (post-17)                         +0.259 ns (post-21)
SRAM write setup / hold, slow      3.325 / 0.288 ns or more                    3.328 / 0.342 ns or more
clock insertion / skew, slow       2.917 / 0.550 ns                            2.928 / 0.557 ns
clock insertion / skew, typ        1.994 / 0.448 ns                            2.000 / 0.447 ns
clock insertion / skew, fast       1.453 / 0.375 ns                            1.458 / 0.376 ns
clock transition at typ            134 ps                                      134 ps
trunk                              8 nets, 240 segments                        8 nets, 225 segments
DRC / LVS                          0 markers / 25 of 25                        0 markers / 25 of 25
routing                            0 overflow, 0 violations, tool row open     0 overflow, 0 violations, tool row open
utilisation                        52.90% (signoff), 52.86% (own)              52.89% (signoff), 52.85% (own)
logic cells                        52,180                                      52,180
power, peak / BIST                 87.4 / 82.6 mW                              87.3 / 82.5 mW
IR at 1.25 x, peak VDD / VSS       0.516% / 0.488%                             0.516% / 0.488%
IR at 1.25 x, BIST VDD / VSS       0.514% / 0.487%                             0.514% / 0.487%
EM at 1.25 x, worst                44.7% (VSS Metal5, both workloads)          44.7% (VSS Metal5, both workloads)
EM at 1.25 x, VDD                  40.8% (Metal1, BIST)                        41.4% (Metal1, BIST)
RTL against netlist, registers     8,091 of 8,139 next states proved           8,092 of 8,139 next states proved
bench / gate-level runs            16 of 16 / 24 of 24                         16 of 16 / 24 of 24
mutants                            26 of 30, 18 of 20 in control               26 of 30, 18 of 20 in control
coverage                           99.2% of lines, 98.8% of branches           99.2% of lines, 98.8% of branches
strip coding time                  5,059 cycles                                5,059 cycles
scan                               8 chains of 1,010 and 1,011                 8 chains of 1,010 and 1,011
reset X                            func, shift, capture, bist                  func, shift, capture, bist
hand-off views / faults            12 of 12 / 9 of 9                           12 of 12 / 9 of 9
gate-level BIST                    3 of 3 runs                                 3 of 3 runs
=================================  ==========================================  ==========================================

Five figures moved the wrong way, each well within its limit: skew at slow
by 0.007 ns (the latest sink is a strip register, the earliest a length
engine register; no macro sets either end at slow), insertion at slow by
0.011 ns, shift setup at slow by 0.090 ns, recovery at slow by 0.096 ns and
``stat_video``'s output setup by 0.012 ns. Their paths were not traced
here to the change that moved them. The signoff utilisation is its placed cell and macro area over the core
(1,141,096 um2 of cells); the own figure is the floorplan check's. The
RTL-only checks (bench, coverage, mutants, strip coding time) give the same
figures, since the RTL is unchanged. On post-22's files ``make handoff``
built the hand-off views and read all 12 back, ``make handoff-check-faults``
caught each of its nine faults (eight spoiled copies and the swapped pads),
``make pinout`` wrote ``doc/pinout.rst`` unchanged, and ``make bist-gates``
on the final netlist passed its three runs (every macro's BIST from a
random start and from all ones, and a stuck cell planted in ``rtx_0``
flagging ``rtx_0`` alone), each on one core.

Worst SRAM read setup slack at slow per macro, from ``make sram-timing``
on each run's func session at slow (ns):

.. code-block:: text

   macro          1.0.1 (signoff-10)  1.0.2 (post-16)  1.0.3 (post-22)  eight threads (post-21)
   aux_fifo              2.749             2.993             3.000             2.992
   sig_0                 0.417             1.001             0.921             0.932
   sig_1                 0.819             1.108             1.075             1.080
   sig_2                 0.055             0.138             0.270             0.321
   rtx_0                 0.953             0.931             0.954             0.943
   rtx_1                 0.119             0.446             0.404             0.436
   strip_a_blue          0.841             1.038             1.162             1.194
   strip_a_green         0.412             0.924             0.922             1.009
   strip_a_red           0.225             0.961             0.933             0.927
   strip_b_blue          0.743             1.198             1.168             1.150
   strip_b_green         0.508             0.875             0.939             1.063
   strip_b_red           0.466             1.020             1.044             1.014

Every read meets the +0.2 ns aim at both thread counts. ``sig_0`` and
``rtx_1`` lost 0.080 and 0.042 ns against 1.0.2 and keep 0.921 and 0.404 ns.

Rebuilding
----------

``make signoff`` in a clean checkout of the release commit, at the
Makefile's defaults, runs these stages with the same scripts and thread
count. post-22 and post-23, two builds of 65e4997 in different folders,
wrote the same final.gds (md5 1b4b7738dc9fe43a575faffda006f9f8) and the
same post-route and final databases; post-22's place, cts and drt
databases equal post-16's, and its eco database post-19's. The commits
after 65e4997 up to the release commit change no input of the flow. Of the
commits after it, 5659714 changes a comment in the ECO script, and
post-23's folder rebuilt the ECO stage with it to the same database and
the same final.gds (post-24, record post-19).

Stage runtimes
--------------

=============  ========  =============================================================
step           time (s)  where
=============  ========  =============================================================
floorplan      10        post-22, 14 threads on cores 0 to 13, the flow stages alike
pdn            49
place          738
cts            528       the macro branches are timed level by level
hold_shift     28
hold_bist      68
grt            168
drt            937
eco            1,253     the branch trim takes 1 s of it
post_route     977
final          10
signoff-12     3,060     the longest check, LVS, with ``-j 8``; DRC 2,178 s
release run    2,526     LVS, the longest check, with ``-j 8``; DRC 1,775 s
=============  ========  =============================================================

The eight-thread builds (post-20, post-21, cores 7 to 14) and post-23 ran
beside post-22, so these times are longer than on free cores.

Open
----

Each is listed in ``signoff/pending``:

- ``zionsville:routing:top_layer``, the ``tool:`` row above. It fails the
  release run.
- ``mutant_survivors``: six mutants survive the bench; ``make
  mutant-evidence`` proves four of them equivalent (one in its step only),
  kills one with the BIST probe build and leaves rate_control.v:83 argued.
- The bench's and the checks' known weaknesses: ``bank_timing``,
  ``bank_untested``, ``waiting_drop``, ``coder_skip``, ``writer_holds``,
  ``test_mode_answers``, ``link_reset_queue``, ``sweep_model``,
  ``sequence_restart``, ``bist_probe`` and ``bank_runs_signoff``.

The ``sram_reads`` row left the list with this release: every SRAM read
has 0.270 ns or more at 14 threads and 0.321 ns or more at eight.

Not measured by any run here: glitch power, the pads' own current in IR,
and IR on IOVDD and IOVSS (signoff's notes, as in release 1.0).
