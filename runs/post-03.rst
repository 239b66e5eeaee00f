post-03: second pass, from a clean clone to the GDS
====================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of branch pass2b
with an empty build folder: synthesis, every stage and the GDS were built
from the checkout. The stages up to global route ran on seven threads
(cores 8 to 14) beside grt-01; from detailed routing on, once grt-01 had
been stopped, on fourteen (cores 0 to 13), restarted from the saved
global-route database. The ECO stage first stopped at commit 1c19454 (see
below) and ran again at 52f50a1, the commit of every figure here.

What the second pass changed
----------------------------

- Synthesis keeps equal registers apart (``keep`` on every flip-flop
  after ``proc``), for signoff's rtl check, which could not pair 57 merged
  registers in signoff-04. The scan chains grew from 998 to 1,005 cells.
- The outline assumes 1.55 times the synthesized cell area: core
  2,812.32 um, die 3,490 um (record grt-01 for the steps there).
- The power grid leaves out a Metal5 strap span that no TopMetal1 stripe of
  its net crosses (49 VSS spans east of the east column).
- Placement repairs transitions to 1 ns, with the bond-pad nets left alone,
  and the tree stage leaves 0.2 ns of setup margin.
- Global route no longer repairs (record grt-01).
- The ECO stage's search for a link input's register follows delay cells.
- Post-route repair keeps 15% of slew and capacitance in hand.

Stages
------

===============  =======  ========  ==================================================
stage            threads  time      result
===============  =======  ========  ==================================================
synthesis        1        77 s      787,716 um2 of cells, 111,908 instances with buffers
floorplan        7        13 s      core 2,812.32 um, die 3,490 um; 48.77%
pdn              7        63 s      314 Metal5 straps over the logic, 49 left out
place            7        444 s     1 ns target: 314 slew misses, 500 buffers;
                                    49.61%
cts              7        172 s     51.62%
hold_shift       7        26 s      51.66%
hold_bist        7        84 s      51.64%
global route     7        286 s     overflow 0 (global route 36 s); WNS -1.00 ns
                                    with global-route parasitics
detailed route   14       1,401 s   0 violations, 2 antenna rounds
eco              14       1,503 s   0 violations after a full reroute; WNS -0.98
                                    ns before its repair, from its own extraction
post_route       14       1,524 s   91 SRAM inputs buffered, 711 cells new or
                                    resized, -0.14 ns before the reroute; 0
                                    violations after it
final            14       21 s      51.79%
GDS              1        312 s     seal ring and tiled fill (finish 265 s)
===============  =======  ========  ==================================================

The ECO stage stopped at first (``eco: rx_d[5] reaches 0 D pins``): hold
repair had put ``hold30292``, an ``sg13g2_dlygate4sd3_1``, ahead of the
register of ``rx_d[5]``, and the stage's search matched ``dlygate_`` only.

Layout picture: ``runs/routed.png``, from this run's GDS.

The sign-off run on this database is signoff-05.
