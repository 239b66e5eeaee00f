signoff-05: full sign-off of the second pass (post-03)
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit 52f50a1
(branch pass2b), whose build folder started empty: every stage, the GDS
and then signoff and the own checks ran from the checkout (record
post-03). signoff ran with ``-j 8`` on cores 0 to 13 and took 4,275 s. The
kit's extra DRC rules were left out, as in every run since signoff-02.

Verdict
-------

SIGNOFF FAIL. 24 checks pass, drc (0 markers) and lvs (25 of 25) among
them. rtl now passes, so its pending row must go; clocks fails on three
clock pins at typ that no row covers; slack, electrical and routing stand
open under their rows, with new figures.

===========  ==================================  ===============================================
check        signoff-04 (post-02, 0035333)       signoff-05 (post-03, 52f50a1)
===========  ==================================  ===============================================
drc          pass, 0 markers                     pass, 0 markers
lvs          pass, 25 of 25                      pass, 25 of 25
rtl          1,074 registers not paired          pass (46 of 27,472 points by 20,000 random cycles)
slack        setup -0.534 ns (32 endpoints)      setup -1.010 ns (56 endpoints, -21.86 ns);
                                                 shift hold -0.456 ns at slow (5 endpoints) and
                                                 -0.023 at typ; transmit output hold -0.005 ns
                                                 at fast (4 of 12 ports)
electrical   slew 17 pins, capacitance 1         slew 37 pins at slow (worst fanout28927/A
                                                 3.095 ns, 2.507 allowed), 8 at typ, 3 at fast;
                                                 capacitance 7 pins (wire30512/X 366.7 fF);
                                                 fanout 16 clock buffers at 16 (8 allowed)
clocks       pass                                slew 320.97 ps at typ (150 allowed) at 3 pins,
                                                 worst u_tile_coder.front_signature[29]/CLK
routing      top_layer (tool row)                top_layer (tool row), the same 62 ports
ir           VDD 0.503%, VSS 0.456%              VDD 0.697%, VSS 0.620%
power        93.4 mW                             96.7 mW (clock 47.6, pads 15.0)
utilisation  53.89%                              51.79%
===========  ==================================  ===============================================

Worst slack by mode and corner (ns); at fast the hold figure of func and
bist is the transmit outputs' minimum::

    mode   corner  setup    hold
    func   slow    -1.010   0.161
    func   typ      1.402   0.119
    func   fast     2.101  -0.005
    shift  slow     1.293  -0.456
    shift  typ      4.306  -0.023
    shift  fast     5.794   0.059
    bist   slow    -1.010   0.161
    bist   typ      1.402   0.119
    bist   fast     2.101  -0.005

Own checks
----------

==============  =====================================================================  ======
check           signoff-05                                                             result
==============  =====================================================================  ======
clock           insertion 2.924 ns, skew 0.425 ns at slow; 1.955 / 0.296 at typ;        pass
                1.415 / 0.239 at fast; 7,585 sinks, 24 SRAM clock pins among them
trunk           8 nets, 241 segments at twice the minimum width (10 pin-access          pass
                stubs of at most 2 um at the minimum)
scan shift      8 chains of 1,005, 256 random bits each on the final netlist            pass
reset X         func and bist pass; shift: tx_en and tx_d unknown from 168 ns           fail
IR at 1.25 x    VDD 0.871%, VSS 0.775% (2% allowed)                                     pass
EM at 1.25 x    VDD Metal1 85.1% at (360.4, 1938.8 um), 5 segments at 60% or more;      fail
                VSS at most 54.6% (the north-east via stack of signoff-04 is gone)
floorplan       utilisation 51.75%, keep-outs, pads, macros, scan, routing layers       pass
==============  =====================================================================  ======

What moved, and why
-------------------

- The worst setup path runs from ``word_arriving_2`` into the predictor's
  ``mapped`` registers, as before, now through ``wire30483``, a
  ``sg13g2_buf_1`` that the post-route repair inserted and that drove
  279 fF once routed (1.76 ns of transition, 1.32 ns of delay), ahead of a
  chain of one-drive buffers from placement (``place20180`` to
  ``place20184``). The slew and capacitance misses are the same kind of
  net: ``wire30512`` and ``wire30513`` are post-route repair buffers.
  The stage's own estimate before its reroute was -0.14 ns.
- The tree's fourth level drives sixteen fifth-level buffers from each of
  16 ``sg13g2_buf_16`` cells (``clkbuf_4_*_clock_trunk_5``), which the
  fanout limit of 8 forbids; signoff-04's tree kept to the limit. The
  cause in the tree builder was not traced.
- Shift-mode hold at slow: the video registers are clocked through the
  test mux 3.59 ns after the core clock pad, and ``vid_g[6]`` reached
  ``colour_in[14]`` at 2.94 ns through two delay cells and a hold cell.
- The EM hot spot is one 0.16 um Metal1 segment near the west core edge;
  which cell or rail it belongs to was not traced.
- The rtl check passes now that synthesis keeps equal registers apart.

``runs/signoff.csv`` was written by this run's ``--record``.
