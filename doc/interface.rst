Zionsville-KVM interface
========================

The chip has 62 signal pads and 18 supply pads. Every input uses
``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``. Times are
against the clock at its pin.

Ports
-----

=================  ===  ======  ==============  ==============================================
port               dir  side    clock           function
=================  ===  ======  ==============  ==============================================
``vid_r[7:0]``     in   west    ``vid_clk``     red
``vid_g[7:0]``     in   west    ``vid_clk``     green; scan inputs in shift mode
``vid_b[7:0]``     in   west    ``vid_clk``     blue
``vid_clk``        in   north                   pixel clock, 65 MHz
``vid_hsync``      in   north   ``vid_clk``     line start, active high
``vid_vsync``      in   north   ``vid_clk``     frame start, active high
``vid_de``         in   north   ``vid_clk``     pixel valid
``tx_clk``         out  north                   forwarded core clock, 100 MHz
``tx_en``          out  north   ``tx_clk``      frame byte valid; low in test mode
``tx_d[7:0]``      out  north   ``tx_clk``      frame byte; scan outputs in shift mode
``link_clk``       out  east                    forwarded link clock, 50 MHz
``rx_dv``          in   east    ``link_clk``    receive byte valid
``rx_er``          in   east    ``link_clk``    receive error
``rx_d[7:0]``      in   east    ``link_clk``    receive byte
``aux_valid``      in   east    ``link_clk``    auxiliary nibble valid
``aux_d[3:0]``     in   east    ``link_clk``    auxiliary nibble
``rst_n``          in   south   async           chip reset, active low
``test_mode``      in   south   static          test clocking and reset bypass
``scan_en``        in   south   static          scan shift enable
``bist_en``        in   south   static          memory BIST run
``bist_done``      out  south   ``clk_core``    all BIST groups finished; low in test mode
``bist_fail``      out  south   ``clk_core``    some BIST read differed; low in test mode
``stat_video``     out  south   ``clk_core``    video locked; low in test mode
``clk_core``       in   south                   core clock, 100 MHz, south-east corner slot
=================  ===  ======  ==============  ==============================================

=======================  =====  =====  ======  ======
budget                   input  input  output  output
                         max    min    max     min
=======================  =====  =====  ======  ======
``vid_*``                6.5    1.0
``tx_en``, ``tx_d*``                   4.5     0
``rx_*``, ``aux_*``      11.0   2.0
status outputs                         1.0     0
every port, shift mode   10.0   1.0    10.0    0
=======================  =====  =====  ======  ======

Inputs are driven by ``sg13g2_buf_4`` and outputs load 5 pF.

Transmit port
~~~~~~~~~~~~~

``tx_en`` is high for each byte of a frame, from the first byte of the
destination MAC to the last byte of the payload, on consecutive cycles. Between
two frames ``tx_en`` is low for at least 12 cycles. ``tx_d`` is 0 while
``tx_en`` is low. ``tx_clk`` runs while the core domain is out of reset.
While ``test_mode`` is high ``tx_en`` is held low, so the MAC takes no
frame, and in shift ``tx_d`` carries the scan chain outputs.

Receive port
~~~~~~~~~~~~

``rx_dv`` is high for each byte of a frame. ``rx_er`` high with any byte of
a frame makes the frame bad. A frame must be followed by at least two
``link_clk`` cycles with ``rx_dv`` low.

Registers
---------

Registers are 32 bits wide at byte addresses 0 to 255 in steps of one
(the address names a register, not a byte). Writes to a read-only or
unused address change nothing and are acknowledged with status 1. Reads of
unused addresses return 0 with status 1.

=======  ====================  ====  ============  ===============================================
address  name                  type  reset         contents
=======  ====================  ====  ============  ===============================================
0x00     ``ID``                RO    0x5A4B0001    chip identifier
0x01     ``CONTROL``           RW    0x00000000    0 ``video_enable``; 1 ``soft_reset_video``,
                                                   2 ``soft_reset_link``, 3 ``full_refresh``
                                                   (write 1 to start, read 0)
0x02     ``STATUS``            RO                  0 ``video_locked``, 1 ``table_ready``,
                                                   2 ``bist_done``, 3 ``bist_fail``
0x03     ``BIST_FAIL``         RO    0             one flag per macro, see below
0x04     ``LINK_RATE``         RW    0x00008000    bytes per core cycle, 16.16 unsigned,
                                                   0x00000001 to 0x0000FFFF
0x05     ``BUCKET_DEPTH``      RW    12288         bytes; writes above 12,288 store 12,288
0x06     ``FRAME_OVERHEAD``    RW    24            bytes added to each frame's charge
0x07     ``REFRESH_SLICE``     RW    64            tiles refreshed a frame, 0 to 6,144
0x08     ``DST_MAC_HI``        RW    0x0000FFFF    destination MAC bits 47:32
0x09     ``DST_MAC_LO``        RW    0xFFFFFFFF    destination MAC bits 31:0
0x0A     ``SRC_MAC_HI``        RW    0x00000200    own MAC bits 47:32
0x0B     ``SRC_MAC_LO``        RW    0x00000001    own MAC bits 31:0
0x0C     ``SRC_IP``            RW    0xC0A8010A    own address
0x0D     ``DST_IP``            RW    0xC0A80101    destination address
0x0E     ``UDP_PORTS``         RW    0x138C138C    31:16 source port, 15:0 destination port
0x0F     ``CONFIG_PORT``       RW    0x0000138D    UDP port of configuration requests
0x10     ``FRAME_COUNT``       RO    0             frames started, whether coded or not
0x11     ``TILES_EXACT``       RO    0             tiles sent lossless or palette
0x12     ``TILES_FALLBACK``    RO    0             tiles sent as fallback
0x13     ``TILES_DEFERRED``    RO    0             changed tiles not sent
0x14     ``OVERRUNS``          RO    0             strips overrun
0x15     ``VIDEO_ERRORS``      RO    0             malformed lines and frames
0x16     ``RX_ERRORS``         RO    0             bad received frames
0x17     ``AUX_DROPS``         RO    0             auxiliary packets dropped
0x18     ``NACKS``             RO    0             NACK sequence numbers taken
0x19     ``NACKS_DROPPED``     RO    0             NACK sequence numbers dropped
0x1A     ``LOST``              RO    0             "lost" answers sent
0x1B     ``BUCKET_LEVEL``      RO                  level in whole bytes, rounded down, signed
0x1C     ``STRIP_CYCLES``      RO    0             core cycles of the last strip coded
0x1D     ``STRIP_CYCLES_MAX``  RO    0             largest ``STRIP_CYCLES`` since reset
0x1E     ``STRIP_DROPS``       RO    0             strips dropped because the coder held their bank
0x1F     ``SESSION``           RW    0             session carried by every packet and NACK
=======  ====================  ====  ============  ===============================================

Writable registers narrower than 32 bits read 0 in their upper bits.
``CONTROL`` keeps bit 0, and ``DST_MAC_HI``, ``SRC_MAC_HI``,
``CONFIG_PORT`` and ``SESSION`` keep bits 15:0 of a write. ``FRAME_OVERHEAD`` and
``REFRESH_SLICE`` store their largest value (255 and 6,144) for a larger
write, as ``BUCKET_DEPTH`` does.

Counters are 32 bits and wrap. They are cleared by a core reset (``rst_n``
or a BIST run) and kept through a soft video reset, so ``STRIP_DROPS``
still counts the drops from before a video reset. A strip's cycles count
from its hand-over to the cycle in which the strip is finished, as defined
under Bank ownership in the Zionsville-KVM specification, and saturate at
65,535. For an overrun strip that point comes after its marks.
``BIST_FAIL`` bits 0 to 11 are
``strip_a_red``, ``strip_a_green``, ``strip_a_blue``, ``strip_b_red``,
``strip_b_green``, ``strip_b_blue``, ``sig_0``, ``sig_1``, ``sig_2``,
``rtx_0``, ``rtx_1`` and ``aux_fifo``.

Requests that meet
------------------

Where two requests meet on one register, port or memory, the outcome below
holds whatever their exact timing.

Register accesses
~~~~~~~~~~~~~~~~~

- **Register access.** Requests are carried out one at a time in the order
  their frames arrived. Each gets exactly one acknowledgement, in the same
  order. The acknowledged value is the register after the access.
- **Request and hardware.** No register is written by both. The writable
  registers change only by a request, and the counters, ``STATUS``,
  ``BIST_FAIL`` and ``BUCKET_LEVEL`` only by the hardware. A counter cannot
  be cleared over the link.
- **Counters.** An event in the same cycle as a read is counted after it.
- **Soft resets.** ``soft_reset_video`` and ``soft_reset_link`` read 0, also
  during their pulses. A write of 1 during a pulse starts its 16 cycles
  again. One write may start both, and the two pulses then run together.
  Every write of ``CONTROL`` also sets ``video_enable`` from its bit 0, and
  that bit and ``full_refresh`` take effect before the pulses start.
- **Video enable.** While ``video_enable`` is 0 the coder takes no new
  strip. A strip taken before it was cleared, including one waiting for the
  coder, is coded to its end.
- **Full refresh.** A "lost" answer, a write of ``full_refresh``, a write
  of ``SESSION`` and the sweep after reset start the same sweep. A request while a sweep runs
  restarts it from the first word.
- **Refresh slice.** A new ``REFRESH_SLICE`` applies from the next strip 0
  handed to the coder.
- **Bucket.** Once the acknowledgement of a write to ``LINK_RATE``,
  ``BUCKET_DEPTH`` or ``FRAME_OVERHEAD`` has left ``tx_d``, every tile choice
  and every admission uses the new value. A ``BUCKET_DEPTH`` below the level
  takes the level down to the new depth in the next cycle.
- **Address registers.** A packet numbered after the acknowledgement of a
  write to ``DST_MAC``, ``SRC_MAC``, ``SRC_IP``, ``DST_IP`` or ``UDP_PORTS``
  carries the new value, and one numbered before it may carry either. A
  replay carries the addresses of its original.
- **Session.** A packet numbered after the acknowledgement of a write to
  ``SESSION`` carries the new value or a later one, as does the
  acknowledgement itself, and one numbered before it may carry either. A
  write of 0 leaves no NACK answered and no tile shown until the next write. A NACK is checked against
  ``SESSION`` as it arrives. A NACK for the acknowledgement or an earlier
  number may get a "lost" answer even when it carries the new value. A frame whose first byte
  arrives after the acknowledgement of a write to ``SRC_MAC``, ``SRC_IP`` or
  ``CONFIG_PORT`` is checked against the new value.

Transmit port and retransmit ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Admission.** Replays, "lost" answers, acknowledgements and auxiliary
  packets ask the bucket one at a time, preferred in that order, and each
  request is held until it is granted. A request that is asking is granted
  before one that asks later, and the order applies when none is asking, so
  an acknowledgement and an auxiliary packet that both wait for the level
  may be granted in either order. A tile is charged at its choice,
  which may be granted in the same cycle as one of them.
- **Writing.** Of the packets that are ready, and admitted where they need
  it, the writer takes a "lost" answer first, then an acknowledgement, an
  auxiliary packet and a tile. New packets leave ``tx_d`` in the order they
  were written, so a "lost" answer follows every packet already in the ring.
- **Replay and new packets.** A NACK at the head of the queue is looked up
  at once while ``tx_d`` is idle, and otherwise when the frame ends, before
  the next new packet starts. It leaves the queue of four at its lookup
  (six NACKs sent to an idle chip whose replays wait for the bucket give
  five taken and one dropped). From that lookup to the last byte of the
  replay no new packet starts, also while the replay waits for the bucket,
  and the 12-cycle gap holds on both sides of it. If
  the number has no valid descriptor, a "lost" answer is queued instead and
  new packets go on. While one "lost" answer waits for the writer, a NACK at
  the head that needs another stays there and new packets go out meanwhile.
- **Ring port.** When a read for ``tx_d`` and a word of the writer fall in
  one cycle, the read takes the port and the writer waits a cycle. The
  descriptor table's read port serves a NACK lookup first, and the writer's
  room check waits for it.
- **Writer and replay.** The writer makes room by invalidating the oldest
  sent packets, then waits until the replay in progress has read past the
  room, and then writes. Bytes not yet sent are not written over. A NACK and
  a write that needs the requested packet's room meet at the replay's
  lookup. If the descriptor is valid then, the replay is byte for byte and
  the writer waits until it has been read, even if the descriptor is
  invalidated meanwhile. If not, a "lost" answer is sent and a full sweep
  starts. Bytes of another packet are never sent under a number.
- **Repeated NACKs.** Two NACKs for one sequence number give two replays. A
  NACK that finds four waiting is dropped, even if one leaves the queue in
  the same cycle.

Change table, strip banks and auxiliary FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Change table port.** The coder's lookup at the start of pass 1 and its
  write after a choice do not fall in one cycle. A sweep writes only in
  cycles with neither and waits in the others. Coding waits only for the
  first sweep after reset.
- **Sweep and coder on one word.** The coder writes the tile's half of the
  word, under its mask, in a cycle of its own. If the sweep has not yet
  passed that word, it writes the state bits later, and the tile is left
  unsent with its new signature and coded as changed in the next frame. If
  the sweep has passed the word, the coder's entry stands. A skipped tile
  writes nothing, so a sweep that marks a tile unsent during its pass 1
  stays in force.
- **Strip banks.** The writer and the coder do not share a bank, as set by
  the bank ownership rule in the Zionsville-KVM specification (Strip buffer,
  Bank ownership). In the bank being coded, pass 1 reads have the port and
  pass 2 reads take the slots that pass 1 leaves free.
- **Auxiliary FIFO.** The FIFO macro has one port. Words of arriving packets
  are written first, and reads for the packetizer take the cycles left.

Resets and BIST
~~~~~~~~~~~~~~~

- **Soft video reset.** It resets the video input, the pixel FIFO and the
  strip writer, and nothing in the coder or the packetizer. The strip being
  written is dropped. A strip already handed to the coder is coded, and a
  tile packet being emitted is finished and sent, with the frame number its
  strip was handed over with. Frame numbers then start again from 0, and the
  refresh slice goes on from where it was. The writer starts again in bank
  A, so if the coder still holds bank A at the next strip's first pixel,
  that strip is dropped and counted in ``STRIP_DROPS``. ``SESSION`` and the
  sequence numbers go on.
- **Soft link reset.** The acknowledgement of the write is queued before
  the reset starts and is sent, as is every acknowledgement queued before
  it. A request waiting behind the write and a frame being received when
  the reset starts are dropped without an acknowledgement or a count. The
  host cannot see when the reset starts, so a frame that arrives between the
  write and the release may be taken whole or dropped without a count.
  ``SESSION`` and the sequence numbers go on. A request waits only while two acknowledgements are queued, and
  the second of them leaves at least ten cycles after the first, so the
  next request is never ready in the cycle before the reset, where the
  registers would still take it. NACK numbers already passed
  to the packetizer stay in its queue, and complete auxiliary packets stay in
  the FIFO.
- **BIST in traffic.** ``bist_en`` passes a two-stage synchronizer and then
  resets every functional domain at once. ``tx_en`` falls within two core
  cycles of ``bist_en`` rising, wherever the frame on ``tx_d`` stands. That
  frame ends short of its IPv4 total length, and ``tx_clk`` stops. A
  request not yet acknowledged gets no acknowledgement, the strip being
  coded is lost, and every writable register, counter and queue returns to
  its reset value. When ``bist_en`` falls the chip starts as from reset,
  with sequence and frame numbers from 0 and ``SESSION`` at 0. ``link_clk``
  runs through the BIST run. Counting its rising edges after the first
  ``clk_core`` edge that samples ``bist_en`` low, that edge excluded, the
  link port takes a frame or auxiliary run whose first byte or nibble comes
  at the fourth edge or later, and drops one that starts earlier whole
  without a count. The host must then write its configuration, a new
  ``SESSION`` and ``video_enable`` again. The new ``SESSION`` differs from 0, from the receiver's current session
  and from every value written since that session became current, as the
  Zionsville-KVM specification sets out under Sessions.
- **BIST stopped early.** If ``bist_en`` falls before ``bist_done`` rises,
  the run stops with ``bist_done`` low, and ``BIST_FAIL`` keeps the flags of
  the reads made so far until the next run clears them at its start.
- **Chip reset.** ``rst_n`` acts on the functional logic as ``bist_en``
  does, at once and without the synchronizer delay, and clears the BIST
  results as well. ``link_clk`` is held low while ``rst_n`` is low and first
  rises at the third ``clk_core`` edge after ``rst_n`` rises. The link port
  takes a frame or auxiliary run whose first byte or nibble comes at the
  fourth rising edge of ``link_clk`` or later, and drops one that starts
  earlier whole without a count.
