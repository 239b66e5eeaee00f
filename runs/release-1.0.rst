release-1.0: Zionsville-KVM release 1.0
========================================

Release 1.0 is the design at commit da54879, built as post-08 and judged
by signoff-09. The release commit is the one that adds this record. Its
runs:

- **post-08**: ``make final gds final-netlist`` from a clean clone
  with an empty build folder, 14 threads on cores 7 to
  14 (record post-08).
- **signoff-09**: ``make signoff SIGNOFF_FLAGS=--record`` on that build.
  It ran the full sign-off, the BIST workload's power and ir, and every
  own check (record signoff-09).
- **release**: ``signoff run signoff/zionsville.toml --release -j 8`` with
  an output folder of its own, run once on the same build after
  signoff-09.
- **hand-off**: ``make handoff`` and ``make handoff-check-faults`` on the
  same build. ``make bist-gates`` and ``make pinout`` ran on
  post-07's clone, on its database and netlist after the post-route stage. That copy was built from the
  same commit with the same thread count, and its ``final.gds`` and
  ``final.v`` are byte for byte those of post-08.

Verdicts
--------

.. code-block:: text

   signoff-09:  SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing;
                not applicable: frozen, rebuilt, levels, faults, record
   release:     FAIL  routing      5 of 6 items passed, 808 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF FAIL zionsville (not signed off): 29 passed; failed: routing;
                not applicable: frozen, rebuilt, levels, faults

Under ``--release`` nothing may stay open, so the ``routing`` check's one
open item, ``top_layer``, fails there instead of standing as a pending
row. It is the ``tool:`` row of ``signoff/pending``: the command counts the
62 signal ports as nets above Metal5, because their pins are the bond
pads' own TopMetal2. No signal or clock wire is above Metal5, which the
floorplan check's wire-layer part shows (69,131 routed nets, none above
Metal5; its fault case fails). Release 1.0 is therefore not signed off by
the command. It stands with that one open item, as the requirements allow
for a ``tool:`` row.

Exit criteria
-------------

================================  ===========================================================  ==================================
criterion                         result                                                       run
================================  ===========================================================  ==================================
sustained run, three strips       FIGURE strip_cycles 5,059 against 16,541; every lossless     signoff-09 and release, bench
                                  tile rebuilt bit-exact by the receiver model (bench
                                  ``workload`` passes)
EM at 1.25 x, both workloads      worst 44.7% of DCCURRENTDENSITY (VDD Metal1, BIST) against   signoff-09, own EM check
                                  60%
IR at 1.25 x, both workloads      worst 0.508% (VDD, peak) against 2%                          signoff-09, own IR check
trunk width                       8 nets, 217 segments at twice the minimum width, 10          signoff-09, own clock check
                                  pin-access stubs of at most 1.89 um
BIST on the final netlist         all 12 macros tested and passing, each with its access       make bist-gates on post-08's
                                  count and BIST_FAIL flag; a stuck cell in ``rtx_0`` flags    netlist
                                  ``rtx_0`` alone
BIST fault on RTL                 a stuck cell planted in each of the 12 macros flags that     make bist-fault on the release
                                  macro; its three negative cases fail as they should          RTL, 153 s
================================  ===========================================================  ==================================

Figures by mode and corner (signoff-09)
---------------------------------------

======  ======  ======  ======
mode    corner  setup   hold
======  ======  ======  ======
func    slow    +0.055  +0.112
func    typ     +3.544  +0.072
func    fast    +4.182  +0.009
shift   slow    +1.209  +0.112
shift   typ     +4.269  +0.072
shift   fast    +5.787  +0.046
======  ======  ======  ======

bist equals func at every corner. DRC 0 markers, LVS 25 of 25. Global
route overflow 0, router violations 0. Clock insertion and skew: 2.892 /
0.535 ns at slow, 1.961 / 0.415 at typ, 1.420 / 0.342 at fast.
Utilisation 52.79% (signoff) and 52.74% (own), core 2,782.08 um, die
3,460 um. 52,180 logic cells. Power 86.8 mW at peak and 82.0 mW under
BIST.

Supply reports
--------------

The IR and EM reports of both workloads, as ``make supply-reports`` wrote
them from signoff-09, are in ``runs/release-1.0/``: ``ir_peak.rst``,
``ir_bist.rst``, ``em_peak.rst`` and ``em_bist.rst``.

.. code-block:: text

   rail  1 x (%)  1 x (mV)  1.25 x (%)  1.25 x (mV)  verdict  worst at
   VDD   0.406    4.88      0.508       6.10         ok       clkbuf_5_26_0_clock_trunk_5  (peak)
   VSS   0.398    4.77      0.497       5.96         ok       hold30798                    (peak)
   VDD   0.405              0.506                    ok       clkbuf_5_26_0_clock_trunk_5  (BIST)
   VSS   0.395              0.494                    ok       hold30798                    (BIST)

Hand-off views
--------------

``make handoff`` on post-08: GDS 202.3 MB, LEF, netlists with and without
supplies, SPEF and Liberty for slow, typ and fast, SDC for func, shift and
bist. All 12 read-backs pass, and ``make handoff-check-faults`` catches
each of its nine spoiled copies.

.. code-block:: text

   PASS gds zionsville.gds: top cell zionsville of 3460.00 x 3460.00 um, 66 LEF pins on 80 pads
   PASS netlist zionsville.v: 69063 cells linked, 62 ports compared with the LEF's pins
   PASS liberty zionsville_slow.lib: cell zionsville with 66 pins compared with the LEF's, 1.08 V,
     vid_de setup slack 3.5 ns
   PASS spef zionsville_slow.spef: 0 unannotated and 0 partially unannotated drivers, 62 port nets
     from bond pad to pad cell without wire
   PASS sdc zionsville_func.sdc: clocks 5, warnings and errors 0

``make pinout`` regenerated ``doc/pinout.rst`` unchanged and agrees with
the floorplan check's pad order.

Stage runtimes
--------------

=============  ========  =============================================================
step           time (s)  where
=============  ========  =============================================================
synthesis      43        1 thread
floorplan      7         14 threads on cores 7 to 14, the flow stages alike
pdn            36
place          353
cts            119
hold_shift     20
hold_bist      42
grt            161
drt            1,071
eco            1,131
post_route     1,187
final          10
GDS            137       1 thread
signoff-09     2,700     about; ``-j 8`` on cores 0 to 13, DRC 1,744 s, LVS 2,388 s
own checks     240       about; reset X, scan shift, supply reports, clock, floorplan,
                         I/O timing
release run    2,094     ``-j 8`` on cores 0 to 13, DRC 1,778 s, LVS 2,093 s
make handoff   240       about; one thread, views 181 s, read-backs about 50 s
=============  ========  =============================================================

The flow took 4,317 s from synthesis to the GDS, on eight cores for 14
threads. post-06's stages took about 51 minutes on free cores (record
post-06).

Closed and open
---------------

Closed in this release against signoff-08: setup at the scan inputs, the
SRAM pins' transition and capacitance, and the own clock skew at slow
(records post-07, post-08 and signoff-09). Earlier classes of issue 9
(clock fanout, clock transition, transition and capacitance, shift hold,
supply EM, IR and EM with the BIST workload) closed in records post-05 to
signoff-08, and stay closed in signoff-09.

Open, each listed in ``signoff/pending``:

- ``zionsville:routing:top_layer``, the ``tool:`` row above. It fails the
  release run.
- The bench's and the checks' known weaknesses: ``bank_timing``,
  ``bank_untested``, ``waiting_drop``, ``coder_skip``, ``writer_holds``,
  ``test_mode_answers``, ``reset_capture``, ``link_reset_queue``,
  ``sweep_model``, ``sequence_restart``, ``bist_probe`` and
  ``bank_runs_signoff``.
- ``mutant_survivors``: the mutants check passes (26 of 30, 18 of 20 in
  control), and six mutants survive the bench, as the release run names
  them. An analysis after that run found no stimulus at the ports that
  kills any of them. Two were proved equivalent, two are equivalent by
  reasoning, and one was argued equivalent with its proof undecided. The
  sixth differs only with a faulty macro, which sign-off's bench cannot
  plant. The row gives each. It was added to the list after the release
  run, which saw the other thirteen.

Not measured by any run here: the placed-timing target reads cts-02's
figure from an older outline (README). Glitch power is left out of the
power figures, since activity comes from a run without cell delays
(signoff's note). The pads' own current is left out of IR (signoff's
note). IOVDD and IOVSS are not analysed for IR, since they feed no logic
cell or macro (signoff's note).
