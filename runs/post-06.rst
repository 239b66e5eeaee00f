post-06: the closure pass again, with the fixes from signoff-07
===============================================================

A full pass from a clean clone with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--record`` on cores 0 to 13 with 14
threads, on commit 30d855f: post-05's RTL and flow with the fixes that
signoff-07 called for (commits ad86851 to 30d855f). The sign-off run on it
is signoff-08.

What changed
------------

- Power grid: only TopMetal2 stripes that lie inside the ring are joined to
  it, and an end is drawn only where it keeps TopMetal2 spacing from every
  shape of the other net and from the shapes of its own net that it does
  not touch. The first two forms of this fix were tried on the floorplan
  database and stopped at the power grid stage: one joined 16 ends and
  skipped every stripe with one end already on the ring, the next left
  three ends 0.13 to 1.79 um from a pad strap of their own net. On this
  floorplan 34 ends are joined and 9 left out, and no TopMetal2 shape of
  the grid lies under 2 um from another that it does not touch.
- Tree stage: registers hung on a net that also drives tree buffers get a
  ``sg13g2_buf_4`` per group within 250 um (53 nets, 60 buffers), ahead of
  the balance step (121 buffers).
- Placement: the fifth delay cell on each scan input is a
  ``sg13g2_dlygate4sd1_1``.
- Post-route: a ``sg13g2_dlygate4sd1_1`` at each ``tx_en`` and ``tx_d``
  pad, and SRAM outputs over 40 fF get a buffer (175 SRAM pins in all).

Stages
------

==========  =======  ========  ===========  =========================================
stage       threads  time (s)  utilisation  result
==========  =======  ========  ===========  =========================================
synthesis   1        38        --           52,180 logic cells
floorplan   14       6         49.88%
pdn         14       36        49.88%       34 stripe ends joined, 9 left out
place       14       375       50.83%       chains of 1,010 and 1,011 cells
cts         14       117       52.51%       60 mixed-net and 121 balance buffers
hold_shift  14       20        52.56%
hold_bist   14       47        52.54%
grt         14       123       52.56%       0 overflow, WNS -1.10 ns (estimate)
drt         14       690       52.57%       0 violations, 2 antenna rounds
eco         14       617       52.62%       0 violations
post_route  14       845       52.72%       175 SRAM pins buffered, 684 cells new or
                                            resized, 0 violations
final       14       10        52.72%
GDS         1        149       --           seal ring and tiled fill
==========  =======  ========  ===========  =========================================

From synthesis to the GDS the stages took 3,073 s, about 51 minutes, on
cores that nothing else used.
