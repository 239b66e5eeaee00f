post-04: the post-route stage again, on post-03's ECO database
================================================================

The post-route stage, scripted as before, run again from post-03's
``eco.odb`` with the fixes that signoff-05 called for (commit be9c60e,
branch pass2c). The clone's build folder was a copy of post-03's, so every
stage up to the ECO was found up to date by its input hashes, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the post-route stage, the
final stage and the GDS, then ran signoff (signoff-06) and the own checks.
Twelve threads on cores 2 to 13.

What changed in the stage
-------------------------

- Buffers that the repair inserts are at least ``sg13g2_buf_4``
  (``set_dont_use`` on ``sg13g2_buf_1`` and ``sg13g2_buf_2`` for the
  stage). In signoff-05 the one-drive wire buffers of this repair drove up
  to 367 fF once routed and set the worst setup path.
- One ``sg13g2_dlygate4sd3_1`` ahead of each register input that a video
  port reaches (35: 27 functional registers and the 8 first scan cells
  behind ``vid_g``), for the shift-mode hold misses.
- One ``sg13g2_buf_2`` ahead of each ``tx_en`` and ``tx_d`` pad (9), for
  the transmit outputs' hold at fast.

The first try (e2a905e) stopped at the stage's supply check with 88 supply
pins unconnected: ``global_connect`` leaves a do-not-touch cell alone, and
the 44 new cells had been marked before it ran.

==============  =======  ========  ==============================================
stage           threads  time      result
==============  =======  ========  ==============================================
post_route      12       1,689 s   44 hold cells; repair resized 355 cells and
                                   inserted 132 buffers, then 73 more resized
                                   for setup; -0.25 ns before the reroute, 0
                                   violations after it, 2 antenna rounds
final           12       20 s      51.83%
GDS             1        272 s     seal ring and tiled fill (finish 234 s)
==============  =======  ========  ==============================================

The sign-off run on this database is signoff-06.
