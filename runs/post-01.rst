post-01 and post-02: post-route repair on eco-01
================================================

The post-route stage (``flow/zionsville/post_route.tcl``) starts from the
ECO stage's routed database, extracts it with the kit's rules as signoff
does, repairs transition and setup in a session that holds the slow corner
alone, legalises only the new and resized cells, and routes every signal
net again from the guides, as the ECO stage does.

Cause
-----

eco-01 missed setup by 1.36 ns, and 90 pins broke their transition limit
(worst 3.35 ns at an SRAM address pin against 0.595 ns). The worst paths
were long nets on ``sg13g2_buf_1`` fanout and wire buffers that placement
had left, each costing 1.2 to 1.6 ns::

    8  253.8392  1.5826  1.2360   5.1518 ^ fanout30583/X (sg13g2_buf_1)
    2  149.0882  1.9073  1.4944   7.9725 ^ _160975_/Y (sg13g2_a21oi_1)

Liberty allows 2.5 ns of transition on a data pin at slow, so neither the
electrical repair nor setup repair saw these nets. Both corners loaded in
one session also mixed the generated clocks' latencies (record cts-02).

post-01 (b4821c4)
-----------------

Repair aims at a transition of 1 ns, with a setup margin of 0.2 ns; the
nets between bond pads and pad cells are left alone. From the stage's own
extraction it found 416 transition misses, resized 276 cells and added 238
buffers, then resized 36 more for setup; 549 cells were new or resized and
moved at most 168 um. The route ended with 0 violations, after 3,262 s,
and two antenna rounds (44, then 3 nets), 5,277 s in all on 8 threads.

One fault remained: repair split some SRAM input nets right next to their
driver, so the 700 um to the pin stayed on a one-drive buffer
(``sig_1`` ``A_ADDR[2]`` still at 3.19 ns). The likely cause, not
confirmed in the resizer's source, is that a net split by repair keeps no
parasitics of its own in a session without estimates, so the split looked
like a fix. Steiner estimates in its place stopped
``repair_design`` with RSZ-3006.

post-02 (0035333)
-----------------

Before repair, each SRAM input over its limit gets a ``sg13g2_buf_4`` beside
the pin, and a ``sg13g2_buf_1``, ``_2`` or ``_4`` driving that net becomes
``sg13g2_buf_8``: 37 pins. The rest is as post-01 (384 transition misses,
264 cells resized, 230 buffers, 594 cells new or resized). Route and
antennas took 3,482 s.

Signoff (``--only``, own output folders) at slow:

============================  ===================  ===================  ===================
item                          eco-01               post-01              post-02
============================  ===================  ===================  ===================
setup WNS, func and bist      -1.358 ns            -0.462 ns            -0.534 ns
setup TNS (endpoints)         -22.29 ns (45)       -6.62 ns (31)        -7.49 ns (32)
hold, every mode and corner   met                  met                  met (0.024 ns)
slew over limit, slow         90 pins, 3.347 ns    54 pins, 3.191 ns    17 pins, 0.641 ns
slew over limit, typ / fast   31 / 24 pins         21 / 15 pins         2 / 1 pins
capacitance over limit        82 pins, 494 fF      1 pin, 375 fF        1 pin, 338 fF
utilisation                   53.83%               53.88%               53.89%
============================  ===================  ===================  ===================

The remaining setup misses start at the tile coder's ``slot_group`` and
``word_arriving`` registers and fan out through chains of one-drive
buffers across the tile coder before the predictor's ``mapped`` registers;
repair upsizes the gates on them but cannot move the buffers, which
placement spread over about 900 um. The remaining transition misses are
SRAM data inputs at up to 0.64 ns, just over 0.595 ns. Setup moved by
0.07 ns between the two runs, within what the repair order changes.
