grt-01: second pass without the placement transition target
==============================================================

The first of two second-pass runs side by side, from a clean clone of
branch pass2a on eight threads (cores 0 to 7). It carried the second
pass's synthesis (equal registers kept apart), the outline for a cell
growth of 1.55 (core 2,812.32 um, die 3,490 um), the power grid that
leaves out Metal5 spans without a TopMetal1 stripe, and the first pass's
placement and tree-stage repair. Its twin post-03 added a 1 ns transition
target at placement and 0.2 ns of setup margin after the tree.

Stages
------

=============  =======  ========  ==============================================
stage          threads  time      result
=============  =======  ========  ==============================================
floorplan      8        15 s      core 2,812.32 um, die 3,490 um
pdn            8        60 s      314 Metal5 straps over the logic, 49 left out
place          8        299 s     20 slew misses under Liberty's limits, 226
                                  buffers; 49.54%
cts            8        208 s     51.59%
hold_shift     8        41 s      51.63%
hold_bist      8        105 s     51.61%
global route   8        1,085 s   overflow 903; WNS -1.50 ns at slow with
                                  global-route parasitics
=============  =======  ========  ==============================================

Global route overflowed where post-03, on the same outline and grid, had
none::

    grt-01   Total   4575073   713749   15.60%   8 /  4 / 903
    post-03  Total   4575073   681386   14.89%   0 /  0 /   0

The overflow lay in 7.2 um cells over and beside the two retransmit SRAMs
of the east column (y 1,274 to 1,591 um), as horizontal demand of one net
where the router counts no capacity. The runs differ only in placement's
transition target and the tree stage's setup margin; the 1 ns target
inserted 500 buffers on 421 nets at placement where the Liberty limits
inserted 226 on 130, and global routing then met about 32,000 fewer units of demand.
Which nets moved out of the channel was not traced.

The repair at global route then ran for over 30 minutes without an end:
each repeater it inserted sent the router through its maze passes again
(a stack sample showed ``repair_design`` inside ``updateDirtyRoutes``).
The stage now repairs nothing at global route (commit 561047f), and the
run was stopped in its antenna repair, after global route was redone on
that commit, so that post-03 could use all cores.

Earlier attempts on this branch stopped sooner: with a growth of 1.45 the
tree stage alone filled 52.87% of a 2,782.08 um core (commit ebf7b19), and
on the 2,812.32 um core the power grid stopped (PSM-0069) on 49 VSS straps
east of the east column that no TopMetal1 stripe crossed (commit d5f1f4d).
