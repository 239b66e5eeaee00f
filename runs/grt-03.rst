grt-03: the east column gap at 90 um and the ring joins, to global route
=========================================================================

grt-02 again from the floorplan, with the gap between the east column's
second and third pairs at 90 um, the TopMetal2 stripe ends joined to the
ring, and balance buffers one per group within 250 um (the flow of commit
f794574 on the second pass's RTL). Same clone and build folder, cores 0 to 7,
eight threads.

Global route finished in 97 s, against 13 min 22 s in grt-02, with no
overflow left:

.. code-block:: text

   Metal2          548395        154859           28.24%             0 /  0 /  0
   Metal3         1004407        223686           22.27%             0 /  0 /  0
   Metal4         1335988        202293           15.25%             0 /  0 /  0
   Metal5         1572921         93657            5.95%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:37
   worst slack max -0.69

The power grid stage drew 149 TopMetal2 stripe ends on across the ring's
west and east sides and left out 40 that came within TopMetal2 spacing of
the other net's pad straps. The second pass placed TopVia2 arrays at the new
crossings: the VDD ring's west side went from 32 such arrays in post-03 to
64. With the gap moved, the tree builder left one net over 8 loads, which
the tree stage split behind 2 buffers, and the database holds no clock net
over 8 loads. Balance took 2,449 buffers.

============================  =========  =========  =========
figure                        post-03    grt-02     grt-03
============================  =========  =========  =========
core (um)                     2,812.32   2,782.08   2,782.08
utilisation at the tree       51.62%     53.16%     52.93%
utilisation at global route   51.66%     --         52.98%
cells at global route (um2)   1,133,198  --         1,147,574
balance buffers               2,502      3,457      2,449
tree nets over 8 loads        16         0          0
global route WNS (ns)         -1.00      -0.97      -0.69
overflow                      0          121        0
global route done at          222 s      980 s      280 s
============================  =========  =========  =========

The WNS at global route is the placement-style estimate, which read about
0.6 ns worse than extraction in the second pass; the ECO and post-route
stages repair on extracted parasitics. Detailed routing was left to the full
run on the new RTL (post-05), which uses this flow unchanged.
