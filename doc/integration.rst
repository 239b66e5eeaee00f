Integration notes
=================

Zionsville-KVM is delivered as one flat die, ``zionsville``, with its pad
ring, seal ring and fill. These notes cover what a board or a system
designer needs beyond the port and register tables of the interface
document. Measured figures are those of release 1.0.3's build, post-22,
from its sign-off run signoff-12 and the project's own checks on it, which
the run records give in full (``runs/post-19.rst``,
``runs/release-1.0.3.rst``). Releases 1.0 and 1.0.1 share one GDS, whose
figures are in ``runs/release-1.0.1.rst``, and 1.0.2's are in
``runs/release-1.0.2.rst``; 1.0.2 and 1.0.3 have the same RTL, ports and
pad ring. Every sign-off run of the four releases ends SIGNOFF OPEN. The
one open item is the ``tool:`` row on the routing check's top layer,
listed in ``signoff/pending``.

Supplies
--------

The core runs at 1.2 V nominal (1.08 V to 1.32 V across the signed-off
corners) and the I/O at 3.3 V. Six VDD/VSS pairs feed the core ring, two on
the north side, two on the south side, one on the east and one on the west.
Three IOVDD/IOVSS pairs feed the pad ring, on the west, north and east
sides. Every supply pad must be bonded. The die spends the whole IR budget
of the specification on itself, so package and board drop come on top.

The static IR drop limit is 1.6% of the supply on each rail at the
workload's own power (19.2 mV) and 2% at 1.25 times that power (24 mV).
Every supply segment and cut must stay under 60% of its DCCURRENTDENSITY at
1.25 times the workload's current. We judge both on two workloads: the peak
workload of the sign-off power check, and the memory BIST run, which tests
two macros at a time.

========  ====  =========  ===============  ======================
workload  rail  IR at 1 x  IR at 1.25 x     worst EM use at 1.25 x
========  ====  =========  ===============  ======================
peak      VDD   0.413%     0.516% (6.2 mV)  40.7% (Metal1)
peak      VSS   0.391%     0.488% (5.9 mV)  44.7% (Metal5)
BIST      VDD   0.411%     0.514% (6.2 mV)  41.4% (Metal1)
BIST      VSS   0.390%     0.487% (5.8 mV)  44.7% (Metal5)
========  ====  =========  ===============  ======================

``make supply-reports`` writes the IR and EM reports of both workloads from
the sign-off runs on the final database. Each IR report gives every rail's
worst drop, where it lies and the nearest pads of its net.

Power
-----

The sign-off power check gives 87.3 mW on the
peak workload and 82.5 mW during the memory BIST, on
the final netlist with its parasitics at 100 MHz.

Clocks
------

- ``clk_core`` must be a free-running 100 MHz clock. It enters through the
  south-east corner slot.
- ``vid_clk`` is the 65 MHz pixel clock of the video source and may stop at
  any time. Stopping it during a video reset holds the core side of the
  pixel FIFO in reset until the clock returns.
- ``tx_clk`` is ``clk_core`` forwarded for the external MAC's transmit
  interface. It runs only while the core domain is out of reset.
- ``link_clk`` is ``clk_core`` divided by two. The MAC's receive interface
  and the auxiliary source must launch ``rx_*`` and ``aux_*`` on it.

The ``clk_core`` trunk is routed at twice the minimum width from the pad to
its first branch (8 nets, 225 segments at twice the width, with 11 pin
access stubs of at most 2 um at the minimum). Each SRAM's clock leaves the
tree on a branch of its own, which puts its clock pins at the early side of
the register sinks; after the first route, a branch that comes late against
the registers loses one buffer. The own clock check measures
insertion delay from the ``clk_core`` pad pin to every sink, SRAM clock
pins included, on sign-off's parasitics
in func and bist. The specification allows 3.5 ns of insertion at the slow
corner and 0.6 ns of skew at every corner.

======  ===============  ========
corner  insertion delay  skew
======  ===============  ========
slow    2.928 ns         0.557 ns
typ     2.000 ns         0.447 ns
fast    1.458 ns         0.376 ns
======  ===============  ========

I/O timing
----------

A budget is the time outside the die, against the clock at its pin, with
every input driven by ``sg13g2_buf_4`` and every output loaded with 5 pF.
The slack is the worst over the three corners, from ``make io-timing`` on
sign-off's timing sessions. In shift the clock is the 40 ns scan clock on
the ``clk_core`` pad.

===================  ============  ========  ========  ======================  =====================
interface            clock         max (ns)  min (ns)  worst setup slack (ns)  worst hold slack (ns)
===================  ============  ========  ========  ======================  =====================
``vid_*`` inputs     ``vid_clk``   6.5       1.0       +1.823 (slow)           +2.000 (fast)
``tx_en``, ``tx_d``  ``tx_clk``    4.5       0         +2.831 (slow)           +0.013 (fast)
``rx_*``, ``aux_*``  ``link_clk``  11.0      2.0       +0.485 (slow)           +4.424 (fast)
status outputs       ``clk_core``  1.0       0         +0.980 (slow)           +2.518 (fast)
inputs, shift        ``clk_core``  10.0      1.0       +24.076 (slow)          +1.198 (fast)
outputs, shift       ``clk_core``  10.0      0         +19.702 (slow)          +2.999 (fast)
===================  ============  ========  ========  ======================  =====================

Reset and bring-up
------------------

``rst_n`` is asynchronous and active low. It resets the functional logic at
once and clears the BIST results, and each clock domain leaves reset on its
own clock through its synchronizer. ``test_mode`` must be low in operation,
because ``tx_en``, ``bist_done``, ``bist_fail`` and ``stat_video`` are held
low while it is high.

``link_clk`` is held low while ``rst_n`` is low and first rises at the third
``clk_core`` edge after ``rst_n`` rises. The host's first request must start
at the fourth rising edge of ``link_clk`` or later, and after a BIST run at
the fourth rising edge after the ``clk_core`` edge that samples ``bist_en``
low, that edge excluded, as the Zionsville-KVM interface gives under Resets
and BIST. A frame that starts earlier is dropped whole without a count.

After ``rst_n`` rises the change table is swept at its 1,024 addresses, one
a cycle in all three macros, and coding waits for the sweep
(``STATUS.table_ready``). The chip then waits with ``CONTROL.video_enable``
low, and the host:

1. writes ``SRC_MAC_HI``/``SRC_MAC_LO`` and ``SRC_IP`` if the reset
   values don't suit, sending the request to the reset address;
2. writes the destination addresses and ports, ``LINK_RATE``,
   ``BUCKET_DEPTH`` and ``REFRESH_SLICE``;
3. writes ``SESSION`` with a new value (release 1.1);
4. sets ``CONTROL.video_enable``.

From release 1.1 every packet carries ``SESSION``, and the receiver shows
only tiles of its current session and puts that session in its NACKs. The
value is never 0, and differs from the receiver's current session and from
every value written since it became current. A 16-bit count that skips 0,
kept by the host across restarts, meets this. The Zionsville-KVM
specification gives the receiver's rule under Sessions.

``LINK_RATE`` is the usable rate of the Ethernet link in bytes per core
cycle (1 Gb/s is 1.25 bytes a cycle, which the transmit port cannot carry, so
use at most 0.95). The bucket charges the MAC's preamble, FCS and gap through
``FRAME_OVERHEAD``, so the configured rate is the wire rate. ``BUCKET_DEPTH``
must be at least 8,666 bytes at the reset overhead for every strip to keep
its first tiles exact.

A BIST run acts on the functional logic as ``rst_n`` does, after two
synchronizer stages. ``tx_en`` falls within two core cycles of ``bist_en``
rising and ``tx_clk`` stops, so the frame on ``tx_d`` ends short of its IPv4
total length and the receiver must drop it. After ``rst_n`` or a BIST run
every register, counter and queue is at its reset value and sequence and
frame numbers start again from 0, so the host must write its configuration,
a new ``SESSION`` and ``video_enable`` again. The host must also send again any request left
without an acknowledgement. A BIST run drops every such request, and a soft
link reset can drop one queued behind the write that starts it.

Test modes
----------

**Scan.** Eight chains shift on ``clk_core`` at up to 25 MHz, chain ``n``
from ``vid_g[n]`` to the ``tx_d[n]`` output register, with
1,010 or 1,011 cells. Each chain's first cell is the video input register
that its ``vid_g`` pad drives. Hold ``test_mode`` high and ``bist_en`` low,
and raise ``scan_en`` to shift and lower it to capture. In test mode the
clock muxes put the ``clk_core`` pad on every register and the reset
synchronizers are bypassed, so ``rst_n`` must be held high during shift and
capture. In shift ``tx_d`` carries the chain outputs, which are known once
every chain has been flushed with known bits, while ``tx_en`` and the status
outputs stay low. In capture the link domain takes ``rx_*`` and ``aux_*`` on
every core clock cycle, while ``link_clk`` still runs at half the rate.

**Memory BIST.** With ``test_mode`` and ``scan_en`` low and ``clk_core``
running:

1. Raise ``bist_en``. The functional logic is held in reset.
2. ``bist_done`` rises 76,812 core cycles (768.12 us) after the first
   ``clk_core`` edge that samples ``bist_en`` high, and ``bist_fail`` with
   it if any read differed.
3. Lower ``bist_en``. The chip starts as from reset, and ``bist_done``,
   ``bist_fail`` and ``BIST_FAIL`` keep the result until the next BIST run
   or ``rst_n``. ``BIST_FAIL`` is read over the link and has one flag per
   macro.

The length follows from ``mbist``. March C- and the mask test take 12
one-cycle operations a word and each group one more cycle to close, so the
six groups of 1,024 words take 12,289 cycles each and ``aux_fifo``'s 256
words 3,073. The synchronizer, the start and finish cycles and the output
register add 5. If ``bist_en`` falls before ``bist_done`` rises, ``bist_done`` stays low
and ``BIST_FAIL`` keeps the flags of the reads made so far.

Pinout
------

The Zionsville-KVM pinout lists each of the 80 pads with its number, side,
bond pad centre, signal, direction, pad cell, supply domain and bond layer.
``make pinout`` generates it from the final database and stops when the pad
ring disagrees with the floorplan check's pad order.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/zionsville/handoff/``
and reads each one back. The GDS is the final stage's, with seal ring and
fill. The other views are written from the final database, each corner and
mode in an OpenROAD session of its own. The plain netlist leaves out fill,
decap, pad fillers, corners and bond pads, the netlist with supplies keeps
every cell, and each Liberty model is timed with its corner's SPEF and the
func SDC.

========  ==============================================  ==========================
view      files                                           size and time
========  ==============================================  ==========================
GDS       ``zionsville.gds``                              202.2 MB
LEF       ``zionsville.lef``                              11 kB, 8 s
netlists  ``zionsville.v``, ``zionsville_pg.v``           9.9 MB and 28.3 MB, 7 s
SPEF      ``zionsville_slow.spef``, ``_typ``, ``_fast``   78.3 MB, 21 to 24 s each
Liberty   ``zionsville_slow.lib``, ``_typ``, ``_fast``    32 kB, 22 to 23 s each
SDC       ``zionsville_func.sdc``, ``_shift``, ``_bist``  19 to 20 kB, 2 to 3 s each
========  ==============================================  ==========================

``make handoff-check`` reads each view in a fresh session, as its user's
tool would. The OpenROAD reads fail on any warning.

- **GDS** (KLayout): one top cell with the LEF's outline, seal ring and
  TopMetal2 fill, and every LEF pin on TopMetal2 pin shapes with its label.
- **Netlists**: link against the kit's cells, with ports that match the
  LEF's pins, and every cell of the plain netlist has a Liberty model.
- **Liberty**: pins that match the LEF's, the corner's nominal voltage, and
  a path from ``vid_de`` timed through the die in a wrapper.
- **SPEF**: every driven net of the plain netlist fully annotated, the port
  nets below apart.
- **SDC**: every name matches an object of the plain netlist, with a clock.

``make handoff-check-faults`` shows each read-back failing on a spoiled copy
(a GDS cut short, a LEF pin moved and one left out, a cell renamed in each
netlist, a Liberty file cut short, an unknown port in the SDC, a SPEF
without its first net) and ``make pinout`` failing on two pads swapped. The
Liberty, SPEF and SDC copies are taken from the slow corner and the func
mode alone. On post-22's database, release 1.0.3's, all 12 read-backs
pass (``make handoff`` on one core), and ``make handoff-check-faults``
catches each of the nine spoiled copies, as they did on post-08's (releases
1.0 and 1.0.1) and post-16's (release 1.0.2).

Points to note when using the views:

- The kit's extraction rules hold one nominal model. The slow and fast SPEF
  scale its capacitance by 1.12 and 0.88 through the SPEF's capacitance
  unit, as sign-off does. Resistance is not scaled.
- The 62 port nets between a bond pad and its pad cell have no wire and no
  entry in the SPEF.
- The Liberty model has no arcs for ``rx_*`` and ``aux_*``, which are timed
  against ``link_clk``, a clock that the die drives, and none for ``tx_clk``
  and ``link_clk``, whose arcs referred to themselves and were removed.
  These interfaces must be timed from the SDC and SPEF.
- Supply pins are ``INPUT`` in the LEF and ``inout`` in the netlist.
- The read-backs show that the views read cleanly and agree with one
  another. They do not compare the Liberty delays or the SPEF values with
  sign-off's.

Known limitations
-----------------

- A changed tile costs about 72 to 80 cycles at two lanes rather than 64,
  because pass 2 cannot start before the choice. On the tile coder's unit
  testbench (throughput vectors, no stall) a fully changed strip codes in
  4,584 to 5,128 cycles and an unchanged one in 4,102.
- With the packetizer ready in a quarter of the cycles (``+stall=75``), the
  same testbench codes a strip of noise, every tile near its longest
  lossless length, in 17,446 cycles. That is above the budget of 16,541, so
  the strip would be overrun, but it needs a link rate the port cannot carry.
- The reference model's chip-level timing (``zionsville_model.py``) places
  each choice at a nominal cycle and drifts from the RTL by a few cycles a
  tile. It is used for outcomes and packets, not cycle counts.
- Release 1.0.3: sequence numbers start again from 0 after ``rst_n`` or a
  BIST run, and nothing in the packets tells a receiver of the restart.
  Release 1.1 adds ``SESSION`` for this.
- Release 1.1: a frame of 60 bytes or less that a restart cuts after its
  byte 53 is padded by the MAC and taken whole, so a single-colour tile can
  show a wrong colour until the next session replaces it.
- Releases 1.0 to 1.1: a soft video reset while the coder reads a strip
  from bank B clears the strip writer's read bank select, so the rest of
  that strip is read from bank A. Its tiles are coded wrong or not sent,
  and with ``REFRESH_SLICE`` at 0 a wrong tile stays on the receiver until
  the source changes it. Releases 1.0, 1.0.1, 1.0.2, 1.0.3 and 1.1 have
  this fault; release 1.1.1 mends it in the ECO's strip writer.
- Release 1.0.3's layout, which releases 1.1 and 1.1.1 carry, breaks kit
  rules that sign-off does not read (design review, rows Q to T): the power
  grid's TopVia1 and TopVia2 arrays over the pads' rails and bond pads
  (TV1.a, TV1.b, TV2.a, TV2.b), 33 TopMetal2 stripe pairs and ring sides
  closer than 5 um beside lines wider than 5 um (TM2.bR), an antenna ratio
  of 222.1 against 200 inside the auxiliary FIFO's SRAM at
  ``A_BIST_ADDR[1]``, and two Metal3 fill tiles 0.24 um apart (M3Fil.b).
  Release 1.1.2 mends all four in its round; one gate of its own routes
  reads 202.9 in the strict antenna deck, under the 220 that may stand. The
  base layout at release
  1.1.2's commit (level ``zionsville``, built by release 1.0.3's locked
  flow) has the fill mended and keeps the other three. Releases before
  1.0.3 were not measured.
- One margin is thin in signoff-12: transmit output hold at fast is
  +0.013 ns against the 0 ns budget of ``tx_en`` and ``tx_d``. A MAC that
  needs more hold than the budget must get it from the board. Setup at slow
  is +0.270 ns, on an SRAM read of ``sig_2`` into the change table.
- The layout depends on the thread count. Release 1.0.3 is built with 14
  threads, which the Makefile's defaults give; the same flow at eight
  threads gives another layout that also passes setup and hold at sign-off
  (post-21, setup +0.259 ns). With release 1.0's flow, the eight-thread
  layout missed setup by 0.0135 ns (post-09, release-1.0.1).
