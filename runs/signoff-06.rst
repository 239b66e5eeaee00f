signoff-06: full sign-off of post-04
====================================

``make signoff SIGNOFF_FLAGS=--record`` in the clone of post-04 at commit
be9c60e (record post-04): the post-route stage, the final stage and the GDS
were rebuilt, the earlier stages were up to date by their input hashes.
signoff ran with ``-j 8`` on cores 0 to 13 and took 3,827 s, LVS last. The
kit's extra DRC rules were left out, as in every run since signoff-02.

Verdict
-------

SIGNOFF FAIL, on two rows of the pending list: rtl passes, so its row from
signoff-04 had to go, and the clock transition miss at typ, already in
signoff-05, had no row. ``signoff/pending`` now has neither fault; the
misses below stand in it with their figures. ``signoff run --only
rtl,clocks,slack,electrical`` on the same database with the new list (at
741321e) gave rtl PASS (7 of 7) and slack, clocks and electrical OPEN.

===========  ===============================================  ===============================================
check        signoff-05 (post-03, 52f50a1)                    signoff-06 (post-04, be9c60e)
===========  ===============================================  ===============================================
drc          pass, 0 markers (2,992 s)                        pass, 0 markers (2,754 s)
lvs          pass, 25 of 25                                   pass, 25 of 25 (3,827 s)
rtl          pass                                             pass (46 of 27,472 points by random cycles)
slack        setup -1.010 ns (56 endpoints); shift hold       setup met (+0.074 ns at slow); shift hold
             -0.456 ns at slow; output hold -0.005 ns at      -0.054 ns at slow at one endpoint; output
             fast                                             hold met (+0.006 ns at fast)
electrical   slew 37 / 8 / 3 pins at slow / typ / fast;       slew 32 / 3 / 2 pins (worst fanout28927/A
             capacitance 7 pins; fanout 16 clock buffers      3.141 ns against 2.507); capacitance 3 pins
                                                              (fanout30510/X 355.8 fF); fanout 16 clock
                                                              buffers at 16 (8 allowed)
clocks       slew 320.97 ps at typ, 3 pins                    slew 339.67 ps at typ, 4 pins
                                                              (front_signature[29]/CLK)
routing      top_layer (tool row)                             top_layer (tool row), the same 62 ports
ir           VDD 0.697%, VSS 0.620%                           VDD 0.698%, VSS 0.620%
power        96.7 mW                                          96.7 mW (clock 47.6, pads 15.0)
utilisation  51.79%                                           51.83%
===========  ===============================================  ===============================================

Worst slack by mode and corner (ns), registers and outputs together::

    mode   corner  setup    hold
    func   slow     0.074   0.122
    func   typ      1.331   0.070
    func   fast     2.059   0.006
    shift  slow     3.259  -0.054
    shift  typ      5.972   0.070
    shift  fast     7.466   0.042
    bist   slow     0.074   0.122
    bist   typ      1.331   0.070
    bist   fast     2.059   0.006

The fast hold figure of func and bist, 0.006 ns, is the transmit outputs'
minimum; among the registers it is 0.042 ns.

Own checks
----------

==============  =====================================================================  ======
check           signoff-06                                                             result
==============  =====================================================================  ======
clock           insertion 2.933 ns, skew 0.432 ns at slow; 1.940 / 0.281 at typ;        pass
                1.400 / 0.221 at fast; 7,585 sinks, 24 SRAM clock pins among them
trunk           8 nets, 245 segments at twice the minimum width (9 pin-access           pass
                stubs of at most 2 um at the minimum)
scan shift      8 chains of 1,005, 256 random bits each on the final netlist            pass
reset X         func and bist pass; shift: tx_en and tx_d unknown from 168 ns           fail
IR at 1.25 x    VDD 0.872%, VSS 0.775% (2% allowed)                                     pass
EM at 1.25 x    VDD Metal1 84.9% at (360.4, 1938.8 um), 5 segments at 60% or more;      fail
                VSS at most 59.3%
floorplan       utilisation 51.79%, keep-outs, pads, macros, scan, routing layers       pass
                (70,249 routed nets, none above Metal5)
==============  =====================================================================  ======

What the post-route fixes did
-----------------------------

- Setup moved from -1.010 to +0.074 ns at slow once the post-route repair
  inserted no buffer smaller than ``sg13g2_buf_4``.
- Shift hold at slow moved from -0.456 ns (5 endpoints) to -0.054 ns at
  one: ``vid_g[7]`` into ``line_half1[149]/SCD``, the first scan cell of its
  chain, still one delay cell short.
- The transmit outputs' hold at fast moved from -0.005 to +0.006 ns.
- The remaining transition misses at slow sit on nets that this stage did
  not make (``fanout28927`` and ``fanout28924`` were in the database before
  global route); the fanout of 16 at the tree's fourth level and the clock
  transition at typ come from the tree, which this stage leaves alone.

``runs/signoff.csv`` was written by this run's ``--record``; the layout
picture ``runs/routed.png`` comes from this run's GDS.
