grt-02: the closure flow on the 2,782.08 um outline, to global route
====================================================================

The first run on the outline that the specification fixed at RTL freeze
(core 2,782.08 um, die 3,460 um), with the second pass's RTL (commit a4ee762)
and the tree, repair and post-route changes that signoff-06 called for, then
uncommitted. A clean clone with an empty build folder, ``make grt`` on cores
0 to 7 with eight threads. It stopped at global route with overflow.

What it showed
--------------

The tree stage split the 16 fourth-level ``clk_core`` buffers' nets, each of
16 loads, behind 32 new buffers, so no tree net has more than 8 loads:

.. code-block:: text

   clock tree: 16 nets over 8 loads split by 32 buffers
   clock balance: 3457 buffers

Balance buffers went one per group of registers within 100 um, against one
per leaf net before. That took 955 more ``sg13g2_buf_4`` than the second pass
(13,900 um2), so the group span was raised to 250 um for the next run, which
still keeps each buffer's net far below the 600 um that gave 339.67 ps of
clock transition in signoff-06.

Global route ended with 121 overflows after 50 congestion iterations:

.. code-block:: text

   Metal2          548415        159967           29.17%             1 /  1 /  4
   Metal3         1004356        244760           24.37%             2 /  1 / 46
   Metal4         1335988        202293           15.14%             1 /  1 /  7
   Metal5         1573808        103310            6.56%             3 /  0 / 64

Every overflowing gcell lay between y = 1,300 and 1,500 um, at the 40 um gap
between the east column's second pair (``sig_2``, ``rtx_0``) and third pair
(``rtx_1``, ``aux_fifo``) and at its west mouth (x = 2,200 to 2,300 um). The
nets there are the link receive bytes, the configuration acknowledgements,
clock tree nets and repair buffers between the east strip and the centre.
On the second pass's 2,812.32 um core the same gap had routed without
overflow. The gap is 90 um from the next run on.

The run also showed that the global route stage's overflow count could not
fail: it read a report under a name that the router never writes. The stage
now reads the router's own congestion report, which is written only when
overflow is left, and stops on it.

========================  ===========  ===========
figure                    post-03      grt-02
========================  ===========  ===========
core (um)                 2,812.32     2,782.08
cells at hold_bist (um2)  1,131,636    1,165,623
utilisation at hold_bist  51.64%       53.21%
tree nets over 8 loads    16           0
balance buffers           2,502        3,457
global route WNS (ns)     -1.00        -0.97
overflow                  0            121
========================  ===========  ===========

Nothing after global route was run.
