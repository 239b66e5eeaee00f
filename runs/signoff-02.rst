signoff-02: the first complete sign-off run, on eco-01
=======================================================

``make signoff`` from a clean clone of f5860b9, with its build folder
copied from the working one, so every stage was found up to date by the
hashes of its inputs and the run went from the final database to the GDS,
signoff and the own checks. The database is eco-01's. It ran on cores 0 to 7
and took 85 minutes for signoff; drc and lvs were the longest checks
(5,088 s and 5,044 s). The kit's extra DRC rules were left out, as signoff
does at a release of over 10,000 cells.

Verdict: SIGNOFF FAIL, with drc and record failed and rtl, routing, slack
and electrical open on the pending list.

============  ======  =============================================================
check         result  figures
============  ======  =============================================================
lvs           pass    25 of 25, every pin of every instance, no open or short
drc           fail    M3Fil.h 9 windows and M4Fil.h 4 windows under 25% coverage
                      (800 um windows at x = 1600 um); every other rule clean;
                      907 markers where bond pads meet their I/O cells not counted
slack         open    setup -1.358 ns at slow in func and bist (45 endpoints);
                      hold met everywhere, worst 0.052 ns (func, fast)
electrical    open    slew 90 pins at slow, capacitance 82 pins
clocks        pass    27 of 27
routing       open    top_layer: the 62 signal ports' TopMetal2 bond pads (tool row)
rtl           open    1,074 registers and 26 macro inputs not paired with the RTL
record        error   runs/signoff.csv had no row yet (the run was not recorded)
ir            pass    VDD 0.503%, VSS 0.456%
power         pass    93.4 mW (clock 44.5 mW, pads 15.0 mW)
others        pass    lock, design, size, structure, bench, coverage, mutants,
                      gatesim, equiv, crossings, placement, antenna, macros, grid,
                      parasitics, corners, sdc, constrained, exceptions, goals
============  ======  =============================================================

Worst slack by mode and corner (ns):

=====  ======  ======  =====
mode   corner  setup   hold
=====  ======  ======  =====
func   slow    -1.358  0.134
func   typ     1.371   0.134
func   fast    2.066   0.052
shift  slow    0.842   0.101
shift  typ     4.350   0.134
shift  fast    5.817   0.069
=====  ======  ======  =====

The bist mode gives the func figures at every corner.

Own checks on the same database: scan shift passes (8 chains of 998), the
clock check passes (insertion 2.942 ns and skew 0.541 ns at slow, 1.948 and
0.350 at typ, 1.379 and 0.252 at fast), IR at 1.25 times passes (VDD
0.629%, VSS 0.570%), EM fails at one VSS Metal5 segment (60.5%), reset X
fails in shift mode, and the floorplan check fails on utilisation (53.80%).
The first pass of ``make signoff`` stopped its own checks at the reset X
miss; 7f2b80d runs them all, and the rest were run by hand on the same
files.

The density windows were the open fault of the fill (record gds-02).
