post-05: the closure pass from an empty build folder
====================================================

The third full pass, on the outline fixed at RTL freeze (core 2,782.08 um,
die 3,460 um), with the strip bank rule and the test-mode output gates in
the RTL and the flow of the closure commits. It was built in a
clean clone with an empty build folder, by
``make grt`` at commit f794574 on cores 8 to 14 with seven threads, and then
by ``make signoff`` on cores 0 to 13 with 14 threads, which started the
sign-off run signoff-07 once the GDS was written. The clone was pulled
forward twice before the tree stage was rebuilt; the commits in between
changed only ``flow/zionsville/cts.tcl`` among the flow's inputs, so every
stage before the tree kept its database by its input hashes.

Two tries
---------

The first try of the tree stage (f794574) balanced leaf nets against the
latest sink. On this placement that sink was an outlier at 4.03 ns, 95% of
the 1,344 leaf nets arrived within 3.15 to 3.51 ns, and three rounds added
3,786 balance buffers (utilisation 53.28% at the tree, against 52.93% in
grt-03). The tree stage was stopped at global route and the reference moved
to the 98th percentile (commit a809c50): 146 leaf nets early, 152 buffers,
52.50%.

That second try ran through the GDS (final utilisation 52.68%), and the own
scan shift check then found chain 0 unknown after 2,048 cycles of zeros:

.. code-block:: text

   scan_shift chain 0: tx_d is x after 2048 cycles of zeros
   scan_shift chain 0: the marker never arrived within 2048 cycles
   scan_shift FAIL: 2 faults; chain lengths 0 1010 1011 1010 1010 1011 1010 1011

A probe of the chain in simulation showed the video clock mux's test input
unknown. The tree stage had hung that input, which must carry ``clk_core``
in test mode, on a sibling of the nearest register leaf, and the nearest
leaf to the mux was one of the video tree's own:

.. code-block:: text

   clock_sibling_16_net <- clock_sibling_16 (sg13g2_buf_16)
      <- clkbuf_3_7_0_u_core.clk_video <- clkbuf_0_u_core.clk_video
      <- u_core.u_clock_reset.video_clock_mux.u_cell (sg13g2_mux2_1)

So in test mode the mux fed its own output back, and the whole video domain
had no clock in shift. The reset X check failed in shift on ``tx_d[0]`` for
the same reason. The signoff run that had started on that database was
stopped. Leaves are now found by walking down the ``clk_core`` tree from
the trunk (commit e6e6f12), and the tree stage was run again with
everything after it. On the new database the mux's test input comes from
the ``clk_core`` trunk, and scan shift and reset X pass.

Stages
------

==========  =======  ========  ===========  ==========================================
stage       threads  time (s)  utilisation  result
==========  =======  ========  ===========  ==========================================
synthesis   1        70        --           52,180 logic cells, 112,302 in all
floorplan   7        13        49.88%       core 2,782.08 um, die 3,460 um
pdn         7        59        49.88%       149 stripe ends joined to the ring
place       7        789       50.83%       chains 1,010 and 1,011 cells long
cts         14       179       52.50%       1,332 register leaves, 152 balance buffers
hold_shift  14       30        52.55%
hold_bist   14       91        52.54%
grt         14       200       52.56%       0 overflow, WNS -1.10 ns (estimate)
drt         14       1,075     52.56%       0 violations, 2 antenna rounds
eco         14       632       52.61%       0 violations
post_route  14       751       52.71%       173 SRAM pins buffered, 645 cells new or
                                            resized, 0 violations
final       14       11        52.71%
GDS         1        155       --           seal ring and tiled fill
==========  =======  ========  ===========  ==========================================

From synthesis to the GDS the stages took 4,045 s, about 67 minutes. The
placement ran on seven threads on cores shared with other work, and the
first try's tree and routing stages, which were thrown away, are not
counted. The sign-off run on this database is signoff-07.
