release-1.0.1: Zionsville-KVM release 1.0.1
============================================

Release 1.0.1 is release 1.0's design rebuilt as a new user would: a clean
clone of commit 7b03cb0 with an empty build folder, and ``make signoff`` at
the Makefile's defaults (14 threads on cores 0 to 13). The RTL, the
constraints and the flow scripts are release 1.0's. What changed since
release 1.0 is the Makefile's defaults, the stage stamps, two bench runs,
the reset X check's capture mode, the mutant evidence and the records. The
release commit is the one that adds this record. Its runs:

- **post-14**: ``make signoff`` on 7b03cb0, clean clone, empty build
  folder. Its first step, ``make final gds final-netlist``, built every
  stage. final.gds md5 31f9b305f38bd2599390f465ffd8b45f, release 1.0's
  byte for byte.
- **signoff-10**: the rest of that ``make signoff``: the full sign-off run,
  the BIST workload's power and IR, and every own check. The first sign-off
  run was killed by the kernel for memory during LVS, with the release run
  and the eight-thread build on the machine as well. ``make signoff`` was
  then run again in the same folder. Its flow stages were up to date, and
  it streamed the GDS again, because make had deleted the intermediate
  ``stream.gds``, with the same md5. signoff-10 is that second sign-off
  run.
- **release**: ``signoff run signoff/zionsville.toml --release -j 8`` with
  an output folder of its own, on post-14's build.
- **eight threads**: ``make final gds THREADS=8 FLOW_CPUS=7-14`` on
  7b03cb0 from a clean clone with an empty build folder, then ``signoff run
  --only slack`` with its own output folder. Its final.gds (md5
  f239a584dfa695ace4ebc78559984312) is the one of the eight-thread build of
  f754b14 that issue 14 reports, which ran on cores 0 to 7.

Verdicts
--------

.. code-block:: text

   signoff-10:  OPEN  routing      5 of 6 items passed, 990 s
                PASS  drc          3 of 3 items passed, 2010 s
                PASS  lvs          25 of 25 items passed, 2892 s
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF OPEN zionsville (not signed off): 29 passed; open: routing;
                not applicable: frozen, rebuilt, levels, faults
   release:     FAIL  routing      5 of 6 items passed, 1111 s
                  fail top_layer: 62 nets above Metal5: aux_d[0] on TopMetal2 at 3355.000 1055.000 um, ...
                PASS  record       19 of 19 items passed, 0 s
                SIGNOFF FAIL zionsville (not signed off): 29 passed; failed: routing;
                not applicable: frozen, rebuilt, levels, faults
   8 threads:   FAIL  slack        58 of 60 items passed
                  setup/func/slow_1p08V_125C: -0.01347 ns, u_core.u_change_table.sig_2.macro/A_DOUT[37]
                  to u_core.u_change_table.entry_signature[5]/D; 1 of 19280 endpoints miss (bist alike)
                figures: setup_slack_ns=-0.01347 hold_slack_ns=0.009482

Under ``--release`` nothing may stay open, so the routing check's
``top_layer`` item fails there instead of standing as a pending row. It is
the ``tool:`` row of ``signoff/pending``, unchanged since release 1.0: the
command counts the 62 signal ports as nets above Metal5, because their
pins are the bond pads' own TopMetal2. The floorplan check's wire-layer
part stands in (no routed signal or clock wire above Metal5; its fault
case fails).

Release 1.0 against 1.0.1
-------------------------

Every figure is release 1.0's, since the GDS, the database and the
synthesis netlist are the same files. The 1.0 column is signoff-09 and its
own checks, the 1.0.1 column the release run and signoff-10's own checks.

=================================  ==========================================  ==========================================
figure                             1.0                                         1.0.1
=================================  ==========================================  ==========================================
final.gds md5                      31f9b305f38bd2599390f465ffd8b45f            31f9b305f38bd2599390f465ffd8b45f
setup, func and bist               slow/typ/fast: +0.055 / +3.544 / +4.182 ns  +0.055 / +3.544 / +4.182 ns
hold, func and bist                +0.112 / +0.072 / +0.009 ns                 +0.112 / +0.072 / +0.009 ns
setup and hold, shift, slow        +1.209 ns / +0.112 ns                       +1.209 ns / +0.112 ns
hold, shift, fast                  +0.046 ns                                   +0.046 ns
SRAM read class, worst             +0.055 ns (``sig_2``)                       +0.055 ns (``sig_2``)
clock insertion / skew, slow       2.892 / 0.535 ns                            2.892 / 0.535 ns
clock insertion / skew, typ        1.961 / 0.415 ns                            1.961 / 0.415 ns
clock insertion / skew, fast       1.420 / 0.342 ns                            1.420 / 0.342 ns
clock transition at typ            136 ps                                      136 ps
trunk                              8 nets, 217 segments                        8 nets, 217 segments
DRC / LVS                          0 markers / 25 of 25                        0 markers / 25 of 25
routing                            0 overflow, 0 violations, tool row open     0 violations, tool row open
utilisation                        52.79% (signoff), 52.74% (own)              52.79% (signoff), 52.74% (own)
logic cells                        52,180                                      52,180
power, peak / BIST                 86.8 / 82.0 mW                              86.8 / 82.0 mW
IR at 1.25 x, peak VDD / VSS       0.508% / 0.497%                             0.508% / 0.497%
IR at 1.25 x, BIST VDD / VSS       0.506% / 0.494%                             0.506% / 0.494%
EM at 1.25 x, worst                44.7% (VDD Metal1, BIST)                    44.7% (VDD Metal1, BIST)
bench / gate-level runs            16 of 16 / 24 of 24                         16 of 16 / 24 of 24
mutants                            26 of 30, 18 of 20 in control               26 of 30, 18 of 20 in control
coverage                           99.2% of lines, 98.8% of branches           99.2% of lines, 98.8% of branches
strip coding time                  5,059 cycles                                5,059 cycles
scan                               8 chains of 1,010 and 1,011                 8 chains of 1,010 and 1,011
reset X                            func, shift, bist                           func, shift, capture, bist
=================================  ==========================================  ==========================================

``make bist-gates``, ``make handoff`` and ``make pinout`` were not run on
post-14. They ran on release 1.0's files, which post-14's are byte for byte
(record release-1.0).

Worst SRAM read setup slack at slow per macro, from ``make sram-timing``
on each sign-off run's func session (ns):

.. code-block:: text

   macro          1.0 (signoff-09)  1.0.1 (signoff-10)  post-11 (not released)
   aux_fifo              2.749             2.749               2.923
   sig_0                 0.417             0.417               0.802
   sig_1                 0.819             0.819               1.099
   sig_2                 0.055             0.055               0.323
   rtx_0                 0.953             0.953               0.913
   rtx_1                 0.119             0.119               0.317
   strip_a_blue          0.841             0.841               0.791
   strip_a_green         0.412             0.412               0.810
   strip_a_red           0.225             0.225               0.947
   strip_b_blue          0.743             0.743               0.825
   strip_b_green         0.508             0.508               0.784
   strip_b_red           0.466             0.466               0.957

Write setup into the macros at slow is 1.720 ns or more (``strip_a_red``),
and write hold 0.112 ns or more.

The class keeps release 1.0's 0.055 ns on ``sig_2``, short of the +0.2 ns
aim. Records post-10 to post-13 show read cone drivers that raise every
read to 0.306 ns or more, at 14 threads and at eight, but whose tree missed
the clock skew limit at slow (0.639 ns against 0.6 ns), so they are not in
this release. At eight threads this flow misses setup at slow by
0.0135 ns on ``sig_2`` (the clean build of f754b14 at eight threads, recorded in
post-09). The row ``sram_reads`` holds both.

Stage runtimes
--------------

=============  ========  =============================================================
step           time (s)  where
=============  ========  =============================================================
synthesis      43        1 thread
floorplan      7         14 threads on cores 0 to 13, the flow stages alike
pdn            36
place          398
cts            137
hold_shift     23
hold_bist      58
grt            149
drt            1,051
eco            1,404
post_route     1,190
final          11
GDS            159       1 thread
signoff-10     2,900     about; ``-j 8`` on cores 0 to 13, DRC 2,010 s, LVS 2,892 s
release run    3,368     ``-j 8`` on cores 0 to 13, DRC 2,406 s, LVS 3,352 s, beside the
                         first sign-off run and the eight-thread build
=============  ========  =============================================================

The flow took 78 minutes from the start of ``make signoff`` to the GDS.
A build at eight threads (below) ran on cores 7 to 14 at the same time, so
these times are longer than on free cores.

Open
----

Each is listed in ``signoff/pending``:

- ``zionsville:routing:top_layer``, the ``tool:`` row above. It fails the
  release run.
- ``sram_reads``: the SRAM read class's margin and the eight-thread build.
- ``mutant_survivors``: six mutants survive the bench. ``make
  mutant-evidence`` proves four of them equivalent (link_rx.v:238,
  packet_transmit.v:184 and tile_emitter.v:127 in full, tile_crc30.v:38 in
  its step, with the rest argued), kills mbist.v:66 with the BIST probe
  build, and leaves rate_control.v:83 argued, its producer bound undecided
  at 300 s.
- The bench's and the checks' known weaknesses: ``bank_timing``,
  ``bank_untested``, ``waiting_drop``, ``coder_skip``, ``writer_holds``,
  ``test_mode_answers``, ``link_reset_queue``, ``sweep_model``,
  ``sequence_restart``, ``bist_probe`` and ``bank_runs_signoff``.

Not measured by any run here: glitch power, the pads' own current in IR,
and IR on IOVDD and IOVSS (signoff's notes, as in release 1.0).
