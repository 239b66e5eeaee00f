signoff-03 and signoff-04: full sign-off runs after the post-route stage
========================================================================

Both are ``make signoff SIGNOFF_FLAGS=--record`` from clean clones, each
with a copy of the build folder, so the stages found up to date by their
input hashes were not run again and each run rebuilt the GDS, then ran
signoff and the own checks.

- signoff-03: commit b4821c4, database post-01, the fill of gds-01, on four
  cores (8 to 11); signoff took 6,592 s.
- signoff-04: commit 0035333, database post-02, the fill of gds-02
  (9fbf3ff), on eight cores (0 to 7); signoff took 4,625 s.

The kit's extra DRC rules were left out in both, as signoff does at a
release of over 10,000 cells.

Verdict
-------

signoff-04: SIGNOFF OPEN. 25 checks pass, drc and lvs among them; slack,
electrical, rtl and routing fail and stand in ``signoff/pending``.
signoff-03 ended SIGNOFF FAIL, since drc found the density windows that
the fill of gds-02 has since closed.

============  ==========================================  ==========================================
check         signoff-03 (post-01)                        signoff-04 (post-02)
============  ==========================================  ==========================================
drc           fail: M3Fil.h 9 windows, M4Fil.h 4 windows  pass: 0 markers (main, FEOL, density)
lvs           pass, 25 of 25                              pass, 25 of 25
slack         setup -0.462 ns (31 endpoints)              setup -0.534 ns (32 endpoints, -7.49 ns)
electrical    slew 54 pins, capacitance 1 pin             slew 17 pins, capacitance 1 pin
routing       top_layer (pads' ports, tool row)           top_layer (pads' ports, tool row)
rtl           1,074 registers, 26 macro inputs            1,074 registers, 26 macro inputs
ir            VDD 0.502%                                  VDD 0.503%, VSS 0.456%
power         93.4 mW                                     93.4 mW (clock 44.6, pads 15.0)
record        17 figures written                          17 figures written (runs/signoff.csv)
others        pass                                        pass
============  ==========================================  ==========================================

The 907 markers where the kit's bond pads meet their I/O cells are noted
and not counted by signoff in both runs.

signoff-04's worst slack by mode and corner (ns):

=====  ======  ======  =====
mode   corner  setup   hold
=====  ======  ======  =====
func   slow    -0.534  0.094
func   typ     1.367   0.104
func   fast    2.063   0.052
shift  slow    1.409   0.024
shift  typ     4.355   0.104
shift  fast    5.821   0.066
bist   slow    -0.534  0.094
bist   typ     1.367   0.104
bist   fast    2.063   0.052
=====  ======  ======  =====

::

    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.53366 ns (at least 0),
        u_core.u_tile_coder.u_emitter.slot_group[0]/Q to
        u_core.u_tile_coder.u_emitter.u_predictor.mapped[14]/D; 32 of 19078 endpoints miss, by 7.49 ns in all
    OPEN  electrical  fail slew/func/slow_1p08V_125C: 17 pins over; worst
        u_core.u_packetizer.rtx_0.macro/A_DIN[28] 0.6409 ns (at most 0.5952)
    OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout30646/X 337.8 fF (at most 300)
    PASS  drc          3 of 3 items passed, 4239 s
    PASS  lvs          25 of 25 items passed, 4625 s
    SIGNOFF OPEN zionsville (not signed off): 25 passed; open: rtl, routing, slack, electrical

Own checks
----------

==============  =================================================================  =================
check           signoff-04                                                         result
==============  =================================================================  =================
clock           insertion 2.941 ns, skew 0.543 ns at slow; 1.951 / 0.356 typ;      pass
                1.384 / 0.259 fast; SRAM clock pins included
trunk           8 nets, 254 segments at twice the minimum width                    pass
scan shift      8 chains of 998, 256 random bits each on the final netlist         pass
IR at 1.25 x    VDD 0.628%, VSS 0.571% (limit 2%)                                  pass
EM at 1.25 x    VSS Metal5 60.5% at one segment at the north-east corner;          fail
                VDD at most 56.7% (Metal1)
reset X         func and bist pass; shift: tx_en unknown from 168 ns               fail
floorplan       utilisation 53.85%; keep-outs, pads, macros, scan, layers pass     fail
==============  =================================================================  =================

signoff-03's own checks gave the same results (clock 2.941 / 0.541 ns at
slow, EM 60.5%, utilisation 53.84%).

Not run or not judged: the kit's extra DRC rules, the stricter antenna deck
of the kit's copy, and timing with the fill shapes, which extraction does
not see.
