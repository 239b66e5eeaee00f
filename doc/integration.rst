Integration notes
=================

Zionsville-KVM is delivered as one flat die, ``zionsville``, with its pad
ring, seal ring and fill. These notes cover what a board or a system
designer needs beyond the port and register tables of the interface
document.

Supplies
--------

The core runs at 1.2 V nominal (1.08 V to 1.32 V across the signed-off
corners) and the I/O at 3.3 V. Six VDD/VSS pairs feed the core ring: two on
the north side, two on the south side, one on the east and one on the west.
Three IOVDD/IOVSS pairs feed the pad ring, on the west, north and east sides.
Every supply pad must be bonded. The static IR drop limit of 2% at 1.25
times the peak workload's power is judged with all six core pairs as
sources. It has not been measured yet.

The die is one level, so the whole IR budget of the specification is spent
on the die itself. Package and board drop come on top of it and must be
budgeted by the system.

Each of the 80 pads is listed with its number, side, bond pad position, cell
and signal in the Zionsville-KVM pinout, which is generated from the final
database.

Clocks
------

- ``clk_core`` must be a free-running 100 MHz clock. It enters through the
  south-east corner slot.
- ``vid_clk`` is the 65 MHz pixel clock of the video source and may stop at
  any time. Stopping it during a video reset holds the core side of the
  pixel FIFO in reset until the clock returns.
- ``tx_clk`` is ``clk_core`` forwarded for the external MAC's transmit
  interface. It starts when the core leaves reset.
- ``link_clk`` is ``clk_core`` divided by two. The MAC's receive interface
  and the auxiliary source must launch ``rx_*`` and ``aux_*`` on it.

Bring-up
--------

After ``rst_n`` rises the change table is swept (about 1,100 core cycles)
and the chip waits with ``CONTROL.video_enable`` low. The host then:

1. writes ``SRC_MAC_HI``/``SRC_MAC_LO`` and ``SRC_IP`` if the reset
   values don't suit, sending the request to the reset address;
2. writes the destination addresses and ports, ``LINK_RATE``,
   ``BUCKET_DEPTH`` and ``REFRESH_SLICE``;
3. sets ``CONTROL.video_enable``.

``LINK_RATE`` is the usable rate of the Ethernet link in bytes per core
cycle (1 Gb/s is 1.25 bytes a cycle, which the transmit port cannot carry, so
use at most 0.95). The bucket charges the MAC's preamble, FCS and gap through
``FRAME_OVERHEAD``, so the configured rate is the wire rate.

Test modes
----------

- **Scan.** With ``test_mode`` and ``scan_en`` high, eight chains shift at up
  to 25 MHz on ``clk_core``, in on ``vid_g[7:0]`` and out on ``tx_d[7:0]``.
  The reset synchronizers are bypassed in test mode, so ``rst_n`` must be
  held high during shift and capture.
- **Memory BIST.** Raise ``bist_en`` with the clocks running. The functional
  logic is held in reset, and ``bist_done`` rises after about 77,000 core
  cycles with ``bist_fail`` showing the result. Lower ``bist_en`` to return
  to functional mode, which starts as from reset. ``BIST_FAIL`` keeps the
  flag of each macro until the next BIST run or ``rst_n``.

Known limitations
-----------------

- A strip of noise, where every tile is near its longest lossless length,
  takes 17,246 cycles at two lanes when the packetizer takes only a quarter
  of the coder's words, above the 16,541 of the budget. That is the transmit
  path's limit, not the coder's, and needs a link rate the port cannot carry.
- A changed tile costs 72 to 80 cycles at two lanes rather than 64, because
  pass 2 cannot start before the choice. A fully changed strip still codes in
  about 5,100 cycles.
- The reference model's chip-level timing (``zionsville_model.py``) places
  each choice at a nominal cycle and drifts from the RTL by a few cycles a
  tile. It is used for outcomes and packets, not cycle counts.

Hand-off views
--------------

The die is handed off as the GDS of the final stage
(``build/zionsville/final/final.gds``, with seal ring and fill) and the views
below, which ``make handoff`` writes from the final database into
``build/zionsville/handoff/``. Each corner and each mode is written in an
OpenROAD session of its own, so no view sees another corner's parasitics or
another mode's constraints. A view is checked before it takes its name, and a
missing input or a failed step stops the build.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - View
     - File
     - How it is made
     - Use
   * - LEF abstract
     - ``zionsville.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, once every port pin is
       found on a bond pad
     - Outline and pins on the pads, for package and board
   * - Netlist
     - ``zionsville.v``
     - ``write_verilog`` without fill, decap, pad filler, corner and bond pad
       cells
     - Gate-level simulation and STA
   * - Netlist with supplies
     - ``zionsville_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
     - Layout versus schematic
   * - SPEF
     - ``zionsville_slow.spef``, ``zionsville_fast.spef``
     - ``extract_parasitics`` with the platform's OpenRCX rules, then
       ``write_spef``
     - STA of the routed die
   * - Liberty
     - ``zionsville_slow.lib``, ``zionsville_fast.lib``
     - ``write_timing_model`` with that corner's Liberty and SPEF alone, and
       the func SDC with propagated clocks
     - The die as one cell in board or system timing
   * - SDC
     - ``zionsville_func.sdc``, ``zionsville_shift.sdc``,
       ``zionsville_bist.sdc``
     - ``write_sdc`` after the mode's SDC is read with propagated clocks
     - The constraints as the flow applied them

Points to note when using the views:

- The platform's extraction rules hold one model, so the slow and fast SPEF
  carry the same RC and the corners differ in their Liberty alone. The
  typical corner has no SPEF or Liberty model.
- The Liberty model is written without the SDC's ``set_driving_cell``
  lines, because the model counts the clock port's driving cell into every
  arc and the user's tool adds its own drive on top.
- ``rx_*`` and ``aux_*`` carry no timing in the Liberty model, because they
  are timed against ``link_clk``, a clock that the die drives out. The arcs of
  ``tx_clk`` and ``link_clk`` refer to the pins themselves. These interfaces
  must be timed from the SDC and SPEF.

None of these views has been built from a routed die yet. On the placed
database, with placement estimates in place of SPEF, every view but the SPEF
was written: the LEF (11 kB, 4 s), both netlists (8.8 MB and 10.6 MB, 5 s),
each SDC (about 20 kB, 1 s) and each Liberty model (40 kB, about 40 s). The
Liberty numbers of that run have no meaning, because its clocks propagate
through a tree that is not built yet. The SPEF step refuses an unrouted
database, and it has been run only on a small routed test block, not on the
die.
