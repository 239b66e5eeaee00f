post-08: the closure pass from an empty build folder, with post-07's SRAM pin fix
=================================================================================

A full pass from a clean clone with an empty build
folder, on commit da54879: post-07's flow, plus the post-route rule that
buffers an SRAM pin whose driver or load lies behind its macro, and a
0.40 ns slew pick. ``make final gds final-netlist`` ran on cores 7 to 14
with 14 threads. Cores 0 to 6 were busy at the same time with the check
below, so the stage times are longer than post-06's. ``make signoff
SIGNOFF_FLAGS=--record`` then took that build. Its sign-off run is
signoff-09.

The same post-route stage had first run on post-07's ECO database in
post-07's clone, which had been built from an empty folder at dcb4aba.
Its final GDS and netlist are byte for byte the same as this pass's
(md5 31f9b305f38bd2599390f465ffd8b45f for ``final.gds``). So at 14 threads
the flow repeats exactly, whatever the cores. ``signoff run --only
slack,electrical`` on that database passed both checks. Electrical had
been open on post-07.

What changed against post-06
----------------------------

- Scan: each chain starts on the video input register behind its
  ``vid_g`` pad (record post-07).
- Tree stage: nine branch buffers moved off the macros to their loads
  (record post-07). The balance step added 71 buffers, against 121.
- Post-route: 482 SRAM pins buffered, against 175. 240 inputs have a
  driver over 400 um away, 43 outputs a load over 150 um away, and 70 pins
  have their other end behind the macro. The rest are picked by slew over
  0.40 ns or capacitance over 40 fF.

.. code-block:: text

   post_route: 240 SRAM inputs with a driver over 400 um away, 43 outputs with a load over
               150 um away, 70 pins with the other end behind the macro
   post_route: 482 SRAM pins buffered
   post_route: 1033 cells new or resized

Stages
------

==========  =======  ========  ===========  =========================================
stage       threads  time (s)  utilisation  result
==========  =======  ========  ===========  =========================================
synthesis   1        43        --           52,180 logic cells
floorplan   14       7         49.88%
pdn         14       36        49.88%
place       14       353       50.83%       chains of 1,010 and 1,011 cells
cts         14       119       52.51%       9 branch buffers moved, 71 balance
                                            buffers
hold_shift  14       20        52.57%
hold_bist   14       42        52.55%
grt         14       161       52.57%       0 overflow
drt         14       1,071     52.57%       0 violations, 2 antenna rounds
eco         14       1,131     52.61%       0 violations
post_route  14       1,187     52.79%       482 SRAM pins buffered, 1,033 cells new
                                            or resized, 0 violations
final       14       10        52.79%
GDS         1        137       --           seal ring and tiled fill
==========  =======  ========  ===========  =========================================

From synthesis to the GDS the stages took 4,317 s, about 72 minutes, on
eight cores (7 to 14) for 14 threads. On free cores the same stages took
about 51 minutes in post-06 (record post-06).
