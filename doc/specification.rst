Zionsville-KVM specification
============================

Zionsville-KVM is the whole die of a KVM-over-IP extender. It takes one
1024x768, 60 Hz console (24-bit RGB on a 65 MHz pixel clock), cuts each
frame into 16x8 tiles, and sends every changed tile over a dedicated
Ethernet link through an external MAC. A changed tile goes out lossless
(median predictor and adaptive Rice codes) or as an exact palette of up to
eight colours. When the link budget does not allow either, it goes out as a
four-colour fallback and is sent again exactly later. Every packet is
numbered and kept in a 16 KB retransmit ring, so the receiver can ask for a
lost packet again. USB and audio packets from a 4-bit auxiliary port are
interleaved with the video, and configuration packets on a reserved UDP port
write the registers and are acknowledged.

The chip is one flat level, ``zionsville``, in IHP SG13G2. The core logic
runs at 100 MHz. Ports and registers are listed in the interface document;
this document gives the behaviour behind them.

Data flow
---------

The units and their clocks:

========================  ===========  ===================================================
unit                      clock        job
========================  ===========  ===================================================
``video_ingest``          video, core  input registers, line and frame tracking, pixel FIFO
``strip_writer``          core         packs pixels, writes strip banks A and B, swaps banks
``tile_coder``            core         pass 1 (length engine), pass 2 (emitter), bit packer
``change_table``          core         signature table, compare, refresh slice and sweep
``rate_control``          core         bit bucket and mode choice
``packetizer``            core         headers, retransmit ring, descriptors, transmit, replay
``link_rx``               link, core   receive port, frame parser, NACK and configuration
``aux_port``              link, core   nibble assembly, auxiliary packet FIFO
``config_regs``           core         registers, acknowledgements, counters
``mbist``                 core         March C- with a mask test on every SRAM
``clock_reset``           all          divider, test clock muxes, synchronizers, clock gates
========================  ===========  ===================================================

Pixels enter on ``vid_clk``, cross to the core clock through a 16-entry
pixel FIFO and are packed into strip bank words. A strip is eight lines.
While the writer fills one bank with the next strip, the coder reads the
last one from the other. Each tile is read twice: pass 1 computes its
signature and the exact length of each coding mode, and pass 2 reads it
again and emits the chosen mode into the packetizer, which writes the packet
into the retransmit ring and sends it on ``tx_d``.

Video input
-----------

The video port is sampled on the rising edge of ``vid_clk``. All three sync
inputs are active high.

- A rising edge of ``vid_vsync`` starts a frame. The next line is line 0.
- A rising edge of ``vid_hsync`` starts a line. The next pixel is pixel 0.
- A pixel is taken in every cycle in which ``vid_de`` is high.

A pixel taken in the same cycle as a rising edge already belongs to the new
line or frame. Pixels before the first frame start after a reset are
ignored.

Line and pixel positions are counted in the core domain from the FIFO
entries, each of which carries the pixel and two flags: first pixel of a
frame and first pixel of a line. A line is well formed when it has exactly
1,024 pixels, and a frame when it has exactly 768 lines that are all well
formed. Otherwise:

- pixels beyond 1,024 in a line, and lines beyond 768 in a frame, are
  dropped;
- a short line leaves the pixels it did not reach as they were, also
  within its last, partly written word;
- a frame that ends early drops its partial strip (see Strip buffer);
- each malformed line and each malformed frame increments ``VIDEO_ERRORS``.

A line is judged when the next line starts, and a frame when the next frame
starts, so a frame with a malformed line counts once more at its end.

``stat_video`` and ``STATUS.video_locked`` are set at the end of a well
formed frame and cleared by a malformed frame or a video reset.

Strip buffer
------------

Each bank holds one strip in three 1024x64 SRAMs, one per colour. A word is
one colour of eight horizontally adjacent pixels, with pixel ``i`` of the
group in bits ``8i+7:8i``. The word address is ``{line[2:0], group[6:0]}``,
where ``group`` is the pixel position divided by 8. When the last pixel of
line 7 has been written, the strip is handed to the coder with its strip
number, its bank and the frame number. A strip whose line 7 ends short is
handed over when the next line or frame starts. It still carries the number
of the frame that its lines belong to, even when its hand-over comes with
the first pixel of the next frame.

The writer moves to the other bank at every hand-over and at no other time,
so a strip's bank does not follow from its number. After a reset of the
core or video domain the writer starts in bank A. A partial strip that is
cut short by a new frame or a video reset is dropped without a hand-over,
and the next strip is written over it in the same bank.

Bank ownership
~~~~~~~~~~~~~~

The writer never writes a bank that the coder holds. The coder takes a
bank when the strip in it is handed over and holds it until the strip is
finished. A strip is finished in the first cycle in which all of the
following are true:

- every tile whose pass 1 has started has had its choice (skipped,
  deferred, exact or fallback) and, if it has one, its change table write;
- the emitter holds no tile of the strip, so every pass 2 read of the strip
  has returned and the packetizer has taken the last word of its last sent
  tile;
- after an overrun, every remaining tile of the strip has been marked.

A strip whose last tiles are deferred or skipped is therefore finished at
its last choice only if the emitter is done with its earlier tiles. The
strip's ``STRIP_CYCLES`` is taken when it is finished. A strip that waits
for the coder holds its bank as well.

A strip handed over while ``CONTROL.video_enable`` is 0 or the table is not
ready is not taken. It holds nothing and does not overrun the strip being
coded. A strip 0 that is not taken still moves the refresh slice, because
the slice follows the hand-over (see Change table).

The writer checks its bank once a strip, when the strip's first pixel
(pixel 0 of line 0) is taken from the pixel FIFO. If the coder holds the
bank in that cycle, the whole strip is dropped:

- none of its pixels are written and it is not handed over;
- the bank stays the writer's next bank, to be checked again at the next
  strip's first pixel;
- ``STRIP_DROPS`` increments once.

The writer sees a release three core cycles after the strip is finished,
and a strip that starts in those cycles is dropped too. It sees a new hold
five cycles after the pixel that completes the hand-over. That is always
before it can reach the same bank again, because the strip in the other bank
takes at least eight more pixels.

A dropped strip is neither coded nor marked. Its change table entries still
describe what the receiver shows, so the receiver keeps that strip's last
picture for one more frame, and the next frame sends every tile of it that
differs. Tiles of a dropped strip that lie in the frame's refresh slice miss
that refresh and are refreshed when the slice comes round again.

Overrun
~~~~~~~

A strip must be coded within the eight line times (16,541 core cycles) that
the writer takes to fill the other bank. If the coder is still busy with a
strip when the next strip is handed over, the strip being coded is overrun.
The tile in flight is finished, every later tile of the strip is marked
unsent in the change table, ``OVERRUNS`` increments, and coding continues
with the new strip. The overrun strip's bank is released when the strip is
finished (see Bank ownership), which is after its marks and after its
started tiles have left the emitter. At the
nominal line timing the writer's next strip starts about 490 core cycles
after the hand-over (320 pixel clocks of blanking), which leaves time for
the tile in flight unless the packetizer holds the emitter. If the bank is
still held then, the next strip is dropped as above, and the strip after it
is checked against the same bank.

Tile coding
-----------

Tiles are 16 pixels wide and 8 lines high, 64 to a strip and 6,144 to a
frame. Tile ``t = strip * 64 + column`` covers groups ``2 column`` and
``2 column + 1`` of every line of its strip. Its 16 words are read in raster
order (line 0 word 0, line 0 word 1, line 1 word 0 and so on). Each read
takes all three colours at once, 192 bits. Pixels are taken in raster order
within the tile, and samples in the order red, green, blue for each pixel.

The tiles of a strip are coded starting at column ``r`` and wrapping round
(``r``, ``r + 1`` up to 63, then 0 up to ``r - 1``), where ``r`` is bits 5:0
of the frame number in reverse order (frame bit 0 becomes bit 5 of ``r``).
When the link cannot carry every changed tile, the bucket favours the first
tiles coded in a strip. The rotation moves that advantage round the strip
from frame to frame, so that no column waits for ever under a sustained full
screen change. The rules that speak of later tiles or of tiles left in a
strip (the overrun and the reserve) follow the coding order.

Signature
~~~~~~~~~

The signature is CRC-30 with polynomial 0x2030B9C7
(x^30 + x^29 + x^21 + x^20 + x^15 + x^13 + x^12 + x^11 + x^8 + x^7 + x^6 +
x^2 + x + 1), initial value 0x3FFFFFFF, no reflection and no final XOR, over
the 384 bytes of the tile (red, green, blue of each pixel in raster order),
each byte most significant bit first.

Lossless mode
~~~~~~~~~~~~~

Each colour plane is predicted within the tile. For a sample ``x`` at
position (column ``i``, line ``j``) with left neighbour ``a``, upper
neighbour ``b`` and upper-left neighbour ``c``:

- at (0, 0) the prediction is 0;
- on line 0 it is ``a``, and in column 0 it is ``b``;
- elsewhere it is the median predictor: ``min(a, b)`` if ``c >= max(a, b)``,
  ``max(a, b)`` if ``c <= min(a, b)``, else ``a + b - c``.

The residual ``e = (x - prediction) mod 256`` is read as a signed byte
(-128 to 127) and mapped to ``m = 2e`` for ``e >= 0`` and ``m = -2e - 1``
otherwise (0 to 255).

The Rice parameter ``k`` is set per word and colour. For words 0 and 1 of a
tile it is 0. For word ``w >= 2`` it is the smallest ``k`` from 0 to 7 for
which ``8 * 2^k >= S``, where ``S`` is the sum of the eight mapped residuals
of the same colour in word ``w - 2`` (the word directly above), and 7 when
``S`` is above 1,024. It depends only on the pixels, so the stream is the
same at every lane count and under any stall.

A sample is coded as ``q = m >> k``:

- if ``q < 16``: ``q`` one bits, a zero bit, then the ``k`` low bits of
  ``m``, most significant first (``q + 1 + k`` bits);
- otherwise: sixteen one bits, then ``m`` in 8 bits (24 bits).

The escape bounds a sample at 24 bits, so a lossless tile is at most
9,216 bits (1,152 bytes) and always fits one Ethernet frame.

Palette mode
~~~~~~~~~~~~

A tile with at most eight distinct colours can be sent as a palette. The
colours are numbered in order of first appearance in raster order. The
stream is ``n - 1`` in 3 bits, the ``n`` colours as 24 bits each (red, green,
blue), and then one index per pixel in raster order, in ``b`` bits, where
``b`` is 0, 1, 2, 2, 3, 3, 3, 3 for ``n`` = 1 to 8. Its length is
``3 + 24n + 128b`` bits.

Fallback mode
~~~~~~~~~~~~~

The fallback is a four-colour palette built from the darkest and brightest
pixels by luma ``L = R + 2G + B``. On equal luma the first pixel in raster
order is kept. With ``D`` the darkest, ``B`` the brightest and
``range = L(B) - L(D)``, each pixel gets the index

- 0 if ``6 (L - L(D)) < range``,
- 1 if not, and ``6 (L - L(D)) < 3 range``,
- 2 if not, and ``6 (L - L(D)) < 5 range``,
- 3 otherwise,

so a flat tile (range 0) gives index 3 for every pixel. The stream is ``D``
and ``B`` in 24 bits each, then 128 indices of 2 bits, 304 bits (38 bytes)
in all. The receiver shows index 0 as ``D``, 3 as ``B``, 1 as
``(2D + B) / 3`` and 2 as ``(D + 2B) / 3``, per colour, rounded down.

Bit order and length
~~~~~~~~~~~~~~~~~~~~

Every stream is packed most significant bit first into bytes, and the last
byte is padded with zeros. The coded length in bytes is the bit count
rounded up.

Mode choice
~~~~~~~~~~~

Pass 1 gives the signature, the lossless length, the palette length (when
there are at most eight colours) and the fallback end colours. The exact mode
is the palette if it is available and its bit count is not above the
lossless bit count, else lossless. The choice is made in one cycle, at most
eight cycles after the last read of pass 1 (cycle 68 of the tile at two
lanes), together with the bucket update (see rate control). The outcome is
one of:

=========  ==================================================  ==================================
outcome    condition                                           change table write
=========  ==================================================  ==================================
skipped    tile unchanged                                      none
exact      changed, exact mode fits with the reserve           sent exact, new signature
fallback   changed, exact does not fit, fallback fits          sent as fallback, new signature
deferred   changed, neither fits                               unsent, new signature
=========  ==================================================  ==================================

A tile is changed when its signature differs from the stored one, when its
state is not "sent exact", or when it lies in this frame's refresh slice.
A skipped tile writes nothing, so that a sweep that marks the tile unsent
during its pass 1 is not undone.

Pipeline
~~~~~~~~

At ``LANES`` = 2 the length engine reads one word every 4 cycles and takes a
pass in 64 cycles, and at ``LANES`` = 4 it reads one every 2 cycles and takes
a pass in 32. Pass 1 of the next tile starts one pass after the last one
started, whether or not the tile changed, unless the emitter still holds
the tile before the last. Pass 2 of a changed tile re-reads its 16 words in
read slots that pass 1 leaves free and overlaps the next tile's pass 1, with
the pass 1 results held in a one-deep queue. The emitter may stall when the
packetizer does not take its words. ``LANES`` may be 2 or 4, and must divide
the 8 pixels of a word. The stage table for the last pair of a tile, read
at cycle ``r``:

==========  ============================================================
cycle       stage
==========  ============================================================
r           address registered at the macros
r+1         DOUT through the bank mux into the word register
r+2 to r+5  lane select and median prediction, one pair a cycle
r+6         residual mapping, Rice length, colour match, CRC
r+7         lane sums into the tile accumulators, lengths final
r+8         mode choice and bucket update
==========  ============================================================

At four lanes a word feeds two groups of four pixels, so the choice comes at
r+6. The read port holds a word only in cycle r+2, so the first group is
predicted straight from the port and the word is kept for the later groups.

A sent tile enters the emitter after its choice, and the emitter holds it
until its last group has been coded in the chosen mode. Pass 2 never reads a
tile before its choice, so a skipped or deferred tile costs no reads beyond
pass 1. Once its own reads are issued, the emitter reads ahead for the queued
tile. It offers a tile's header to the packetizer after the previous tile's
last word has been taken, and sends the words only after the header has been
taken.

``tiles_left`` belongs to the tile whose choice comes next. It changes two
cycles after a choice, or after the start of that tile's pass 1 if that is
later, so it is stable for at least 60 cycles before each choice (28 at four
lanes).

When a strip is overrun, every tile whose pass 1 has started is finished as
usual. The tiles after it in coding order are then written unsent (state 0,
signature 0), one a cycle, before the next strip starts. A hand-over that
finds the coder still emitting the last tiles of a strip, with none left to
mark, counts as an overrun too. The overrun strip's ``STRIP_CYCLES`` is taken
when it is finished as defined under Bank ownership, so the count includes
its marks. While a strip waits, it holds one bank and the strip before it the
other, so no further strip can be handed over until the one before has
finished.

Change table
------------

The table keeps two tiles in each 64-bit word of three 1024x64 SRAMs. Tile
``t`` lies in word ``t >> 1`` (macro ``sig_{word >> 10}``), in bits ``31:0``
for an even tile and ``63:32`` for an odd one. An entry is
``{state[1:0], signature[29:0]}`` with states 0 unsent, 1 sent exact and
2 sent as fallback. The word is read at the start of pass 1 and the tile's
half is written after the choice, with the bit mask, so the other tile of the
word is never written.

- **Refresh slice.** ``REFRESH_SLICE`` tiles a frame are sent again
  whatever their signature. The slice of a frame starts where the last one
  ended, so every tile is refreshed every ``6144 / REFRESH_SLICE`` frames.
  The first slice after a reset starts at tile 0. The slice moves on when
  the frame's strip 0 is handed to the coder, so a strip of the last frame
  still being coded keeps its own slice, and it takes the size that
  ``REFRESH_SLICE`` has in that cycle. A frame whose strip 0 is dropped
  keeps both the start and the size of the last frame's slice, and a size
  written in the meantime applies from the next strip 0 handed over.
- **Sweep.** A sweep writes state unsent to every entry, three words a cycle
  (masked to the state bits). It runs after every reset of the core domain
  (so the table's unknown contents after power-up or BIST are never read as
  "sent"), after a "lost" answer, and when ``CONTROL.full_refresh`` is
  written. Coding waits for the sweep after reset. Later sweeps share the
  port with the coder, which has priority.

Rate control
------------

The bucket is a signed level in bytes with 16 fraction bits. Every core
cycle it gains ``LINK_RATE`` (bytes per cycle) and is capped at
``BUCKET_DEPTH``. Each packet is charged once, when it is admitted, at
``max(frame length, 60) + FRAME_OVERHEAD`` bytes, where the frame length is
the Ethernet frame without preamble or FCS, as it leaves ``tx_d``. A tile's
frame is its 56 header bytes and its coded bytes, so a fallback tile is
charged 94 bytes plus the overhead. The level is 0 after reset. In each cycle
every grant is decided on the level at the start of the cycle, and the level
then becomes ``min(level + LINK_RATE, BUCKET_DEPTH)`` less the charges
granted in that cycle. A tile and another packet may both be granted in one
cycle.

- A changed tile is charged at its choice. Its exact mode is taken if the
  level after the charge is at least the reserve, which is the fallback
  charge for each tile left in the strip after this one. Otherwise its
  fallback is taken if the level after the charge is at least zero.
  Otherwise it is deferred and charged nothing.
- An auxiliary packet, a replay and a "lost" answer are admitted only when
  the level is zero or more.
- An acknowledgement is admitted when the level is zero or more. One
  acknowledgement may also pass while the level is negative, and the next
  waits until the level has been at zero or more again.

A charge is never clamped. The level can therefore fall to about minus one
full frame and one acknowledgement, and video waits until it recovers. Over
any window the bytes on the wire are at most the window's refill plus the
bucket depth plus that floor. The reserve needs a depth above the reserve of
a full strip plus one exact tile, so ``BUCKET_DEPTH`` must be at least
63 x 118 + 1,232 = 8,666 bytes at the reset overhead for every strip to keep
its first tiles exact. ``LINK_RATE`` must be from 0x00000001 to 0x0000FFFF,
above zero because at zero the bucket never refills, and below one byte a
cycle, the speed of the transmit port.

Packets
-------

Every packet is an Ethernet II frame with an IPv4 header (no options, DF set,
TTL 64, identification 0) and a UDP header with checksum 0. The external MAC
adds the preamble, start delimiter and FCS, and pads short frames. Source and
destination addresses and ports come from the registers. The UDP payload
starts with a 14-byte header, so the frame header is 56 bytes, seven ring
words. Multi-byte fields are big-endian.

=========  ====  ======================================================
byte       size  field
=========  ====  ======================================================
0          6     destination MAC
6          6     source MAC
12         2     EtherType 0x0800
14         20    IPv4 header
34         8     UDP header
42         1     packet type
43         1     type-specific
44         2     sequence number
46         10    type-specific
56               payload
=========  ====  ======================================================

===========  ====  ==============================================  ===============
type         code  fields                                          payload
===========  ====  ==============================================  ===============
video tile   0x01  43 mode (0 lossless, 1 palette, 2 fallback),    coded tile
                   46 frame number, 48 tile index, 50 coded bit
                   count, 52 session
auxiliary    0x02  46 byte count, 52 session                       auxiliary bytes
ack          0x03  43 status (0 done, 1 bad address), 46 tag,      none
                   48 address, 49 write flag, 50 session, 52
                   register value after the access
lost         0x04  46 sequence number that cannot be replayed,     none
                   52 session
===========  ====  ==============================================  ===============

Unused bytes are zero. Every packet sent for the first time takes the next
sequence number (16 bits, from 0 after reset), whatever its type. The
session field (16 bits) is ``SESSION`` as the packet is written into the
ring (see Sessions). The frame number counts frames of video from 0 after a
video or core reset.

Received frames are Ethernet II frames without preamble or FCS. A frame is
taken only if ``rx_er`` stays low, its destination is ``SRC_MAC``, its
EtherType 0x0800, its IPv4 version and header length 0x45, its protocol UDP,
its destination address ``SRC_IP``, its UDP destination port
``CONFIG_PORT``, and it is long enough for its type. Bytes beyond that
(the MAC's padding) are ignored, except that ``rx_er`` with one of them
still makes the frame bad. Any other frame increments ``RX_ERRORS``,
except frames for another MAC or port, which are ignored silently.

The checks are made byte by byte in frame order, and the first byte that
fails one decides. A destination MAC or UDP port byte that differs makes
the frame ignored. ``rx_er`` with a byte, any other field that differs, a
request code other than the three below, or a NACK count other than 1 or 2
makes it bad. A frame that passes every byte but ends early is bad. The
lengths needed are 52 bytes for a write, 47 for a read and 50 for a NACK. The register address is the one byte at 46 (the
acknowledgement repeats it at 48), and bytes 43 and 47 of a write or read
are ignored. Writes and reads wait for the registers in a queue of two, and
a request that arrives while two wait is dropped and counted in
``RX_ERRORS``.

===========  ====  ==========================================================
request      code  bytes 43 to 51
===========  ====  ==========================================================
write        0x10  44 tag, 46 address, 48 data (32 bits)
read         0x11  44 tag, 46 address
NACK         0x20  43 count (1 or 2), 44 first sequence number, 46 second,
                   48 session
===========  ====  ==========================================================

Retransmit and replay
---------------------

The packetizer writes every packet into the retransmit ring (2,048 words of
64 bits) before it is sent, header included, and records its start word in a
descriptor table of 64 entries indexed by the low six bits of the sequence
number. The ring is written in order, so the descriptors from the oldest valid
packet to the newest form one queue. An entry's full number follows from its
place in that queue, and a packet's length is read back from the IPv4 total
length in its own header, so the entry holds the start word alone.

When more than one packet is ready, the writer takes a lost answer first, then
an acknowledgement, then an auxiliary packet, and then a tile. The first three
are taken only once admitted.

- Before a packet is written, the oldest descriptors whose packets it would
  overwrite are invalidated, and so is the one 64 numbers older that shares
  its table entry. Only a packet already sent is invalidated. The writer
  waits for the first transmission of any other.
- A packet is never written over bytes not yet sent, nor over a packet whose
  replay has not finished reading it. The writer waits instead. It makes
  room in this order: invalidate, then wait until the replay in progress has
  read past the room, then write. A descriptor can therefore be invalidated
  while its replay still reads, and the replay still sends the original
  bytes. A writer that looked for the replay before invalidating could let
  a replay start on a packet that it is about to overwrite.
- New packets are sent in the order they were written. A replay goes ahead
  of new packets at the next frame boundary on ``tx_d``.
- NACKs wait in a queue of four. When a replay starts, the descriptor of the
  requested number is looked up. If it is valid the packet is sent again,
  byte for byte, with its original sequence number. If not, a "lost" packet
  is sent and a full sweep of the change table starts, so the receiver is
  never left with a tile that the table marks as sent. A descriptor is valid
  from the oldest valid number up to the last number sent, so a NACK for a
  number that has not been sent yet, written or not, gets a "lost" answer
  too.
- A replay is admitted after its lookup and before its first byte. The ring
  words it reads are protected from the lookup on.
- A "lost" answer is a new packet. It takes the next sequence number, is
  admitted and written into the ring, and is sent in ring order. The sweep
  starts when the answer is decided. While one "lost" answer waits for the
  writer, a NACK at the head of the queue that needs another stays there and
  new packets go out meanwhile, because the waiting answer may need the room
  that they free. Holding the port for the NACK instead can deadlock.
- A NACK that arrives while the queue is full is dropped and counted in
  ``NACKS_DROPPED``.

Within one session (below), the receiver keeps for each tile the sequence
number of its latest update, and ignores a tile packet whose number is older.
Numbers are compared extended to 32 bits: each received number is taken as
the one within 32,767 of the newest number received in the session. A tile
left unchanged for more than 32,768 packets would otherwise compare in
plain 16-bit serial arithmetic as newer than its next update. A replay is
never more than 64 packets behind, so the extension is exact. A replay of an old packet therefore
never overwrites a newer picture. A "lost" answer settles a number only if it
is below the newest the receiver had received when it sent the NACK. The chip
may still send a packet under a higher number later, and the receiver keeps
waiting for it.

These rules are model-checked at a small size in Murphi: two NACKs in one
frame with the second for the oldest packet, ring overwrite, lost answers with
their sweep, and the change table's read at pass 1 start and write after the
choice, with a sweep between them. A third model adds restarts and session
writes in mid-traffic (see Sessions).

Sessions
~~~~~~~~

Sequence numbers start again from 0 after every restart (``rst_n`` or a BIST
run), and no state of the chip survives a restart, so the chip cannot tell
the receiver which numbering a packet belongs to. The host does: after each
restart it writes ``SESSION`` (16 bits, reset value 0) with its
configuration, and every packet carries that value. We call the packets
that carry one value a session. The reset value names no session, because
every restart shares it.

The chip keeps these rules.

- Every packet carries ``SESSION`` as it stands when the packet's word with
  bytes 48 to 55 is written into the ring. A replay is the original's bytes,
  so it carries the original's session.
- A NACK is taken only if its session equals ``SESSION`` and ``SESSION`` is
  not 0. Any other NACK is dropped and counted in ``NACKS_DROPPED``, like a
  NACK that finds the queue full.
- Every write of ``SESSION``, whatever its value, sets a floor in the
  descriptor table at the packet being written, or at the next packet if
  none is. The floor and the new value take effect at the same clock edge. A NACK for a number at or below the floor gets a "lost" answer,
  because that packet may carry the old value. So does a NACK taken before
  the write and looked up after it.
- Every write of ``SESSION`` also starts a full sweep of the change table, as
  ``full_refresh`` does, so every tile goes out again under the new value.
- The acknowledgement of a ``SESSION`` write carries ``SESSION`` as its
  word with bytes 48 to 55 is written, which is the written value or, after
  a second write close behind, a later one. Its bytes 52 to 55 hold the
  written value.

The host and the receiver are one party, which sends the requests and takes
the packets. It keeps two values: the current session ``S``, and the value
``P`` of its last ``SESSION`` write, pending until a packet carries it.

- It never writes 0, and each write of ``SESSION`` is a value other than
  ``S`` and every value written since ``S`` became current. After each
  restart the first such write comes with or before ``video_enable``. A
  host that cannot tell whether a restart came between a write and its
  retry writes a fresh value rather than the same one. A 16-bit count that
  skips 0 meets these rules.
- The first packet that carries ``P`` makes ``P`` the current session. On
  the wire, packets written after the write follow every packet written
  before it, apart from a replay looked up before the write, which carries
  its original's session.
- A tile packet is shown only if it carries ``S``, and then by the rule
  above within ``S``. A tile with no update under ``S`` takes any packet of
  ``S``. Packets that carry any other value, 0 included, are never shown.
- A NACK carries ``S``, and asks only for numbers missed under ``S``. The
  receiver sends no NACK while ``S`` is unknown or 0. When ``P`` becomes
  current, the receiver asks under it for every number missed after the
  newest number it had received, whatever that packet carried. A number at
  or below the floor gets a "lost" answer, and one above it carries ``P``.
- A "lost" answer settles a number only if it carries ``S``.
- A frame that ends before its IPv4 total length is dropped. A restart cuts
  the frame on ``tx_d`` short, and the MAC still adds a valid FCS. The MAC
  pads a cut frame to 60 bytes, so a packet of 60 bytes or less (an
  acknowledgement, a "lost" answer, a single-colour tile) cut after byte 53
  is taken whole. Such a tile can show a wrong colour until the next
  session replaces it, and the host reads again a register whose
  acknowledgement arrived around a restart.
- Acknowledgements are matched by tag, whatever session they carry.

Outcomes:

- **Restart.** Tiles from before the restart carry the old session and
  tiles after it carry the new one, so no tile from before a restart is
  shown over a later one, however many restarts come before the host's
  write. A NACK sent before the restart and arriving after it carries the
  old session and is dropped. Acknowledgements sent before the host's write
  carry 0, and a NACK for one of them is never sent or answered.
- **Soft video or link reset.** Neither changes ``SESSION``, the floor or
  the numbering. A link reset drops a NACK that is being received.
- **A write while traffic runs.** Packets written after the write carry the
  new value and the sweep sends every tile again under it. The receiver
  keeps showing tiles of the old session until the first packet of the new
  one arrives. A write of 0 stops the picture and every answer to a NACK
  until the next write of another value.
- **Bound.** After a restart, the picture equals the source at the end of
  the first frame, counted from the host's ``SESSION`` and ``video_enable``
  writes, in which no tile was deferred or sent as fallback and no tile
  packet was lost. A lost tile packet moves the bound to its replay, or, if
  a "lost" answer comes instead, to the end of the first frame after that
  answer's sweep in which nothing was deferred, sent as fallback or lost.

The mechanism costs two header bytes in every packet, in bytes that were
unused, and four bytes of NACK length, which a MAC's padding to 60 bytes
already gives. It adds 23 flip-flops, ``SESSION`` (16) and the floor count
(7), and about 180 logic cells.

Auxiliary port
--------------

``aux_d`` carries one nibble per ``link_clk`` cycle while ``aux_valid`` is
high, low nibble of each byte first. A packet is one run of ``aux_valid``,
of 1 to 1,024 bytes. A packet that does not fit in the free space of the
1 KB FIFO, or runs past 1,024 bytes, is dropped whole and counted in
``AUX_DROPS``. A packet with an odd number of nibbles loses its last nibble
before its length is judged, so a run of 2,049 nibbles is a packet of 1,024
bytes. A run of one nibble is ignored and not counted.
Complete packets are sent in arrival order as auxiliary packets.

Each packet starts on a 4-byte word of the FIFO, so it takes its length
rounded up to a multiple of 4 bytes, and its space is free again once the
packetizer has taken it. At most eight complete packets wait, and a packet
that ends while eight wait is dropped and counted as well. A link reset drops
the packet being assembled, together with the rest of its run, without
counting it.

Clocks and resets
-----------------

===============  ==============================  =========  ================================
clock            source                          period     clocks
===============  ==============================  =========  ================================
``clk_core``     pad ``clk_core``                10 ns      all logic not below, all SRAMs
``clk_video``    pad ``vid_clk``                 15.384 ns  video input, pixel FIFO write side
``clk_link``     ``clk_core`` divided by 2       20 ns      receive and auxiliary registers
``clk_scan``     pad ``clk_core`` in shift mode  40 ns      every register
===============  ==============================  =========  ================================

``clk_video`` is asynchronous to the core clock, and pixels cross in a
16-entry FIFO with Gray-coded pointers. ``clk_link`` is derived from the core
clock, so its transfers are timed paths. ``tx_clk`` forwards the core clock
through a clock gate that opens when the core leaves reset, and ``link_clk``
forwards the divided clock ahead of the test clock mux, so in test mode it
follows the divider flip-flop rather than the core clock pad.

``rst_n`` is asynchronous. Each domain has its own synchronizer, asserted
asynchronously and released on its own clock. ``CONTROL`` holds a soft reset
for the video domain and one for the link domain. Each is a 16-cycle pulse
started by writing 1, and reads back 0. The pulse starts in the cycle after
the write's acknowledgement is queued, and a write during a pulse starts its
16 cycles again.

- A video reset clears both sides of the pixel FIFO, the strip writer's line,
  frame and video status state, and drops the strip being written. The core
  side waits for the video side's release before it takes pixels again, so
  a stopped ``vid_clk`` holds it in reset.
- A link reset drops the frame being received and the auxiliary packet being
  assembled. The first frame taken after it is one whose ``rx_dv`` rises
  after the release. The acknowledgement of the write that starts it is
  queued first.
- While a domain is in reset its port takes nothing.

While ``bist_en`` is high the functional logic of all three domains is held
in reset and the memory BIST runs. When it falls the chip starts as from
reset, with every tile unsent, the ring empty and ``SESSION`` at 0. The
BIST results stay until the next ``rst_n`` or BIST run.

Memory BIST
-----------

The BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) and then a mask test (up: write 1 with the bit mask clear; up r0) on
each macro through its BIST port, with all-zero and all-one data and masks
broadcast. The macros are tested two at a time to limit the supply current,
in seven groups: the red, green and blue strip pairs (bank A with bank B),
``sig_0`` with ``sig_1``, ``sig_2`` with ``rtx_0``, ``rtx_1`` alone and
``aux_fifo`` alone, which has a quarter of the words. ``bist_done`` rises when
all groups have finished, and ``bist_fail`` with it if any read differed.
``BIST_FAIL`` has one flag per macro.

Modes
-----

=========  ===========  =========  =========  ===========================
mode       test_mode    scan_en    bist_en    clocks
=========  ===========  =========  =========  ===========================
func       0            0          0          core, video, link
shift      1            1          0          scan (core pad)
capture    1            0          0          scan (core pad)
bist       0            0          1          as func
=========  ===========  =========  =========  ===========================

In test mode the video and link clocks are taken from the core clock pad and
the reset synchronizers are bypassed. Eight scan chains enter on
``vid_g[7:0]``, start on the video input register that each of those pads
drives, and end on the ``tx_d[7:0]`` output registers. In capture the
logic works as in func mode on these clocks, so the link domain takes
``rx_*`` and ``aux_*`` on every core clock cycle while ``link_clk`` still
runs at half the rate.

The registers of ``tx_en``, ``bist_done``, ``bist_fail`` and ``stat_video``
are scan cells, and in shift they carry chain data that stays unknown until
the registers without reset ahead of them have been shifted out. Each of
these control outputs therefore has a gate after its register that holds it
low while ``test_mode`` is high, in shift and capture alike. A MAC on the
board never sees ``tx_en`` asserted during test. ``tx_d[7:0]`` have no gate,
because their registers end the chains. In shift they carry chain data,
which is known once every chain has been flushed with known bits. The timing
of ``tx_en`` and the status outputs is signed off in func and bist, where
``test_mode`` is 0.

No control output is unknown after reset in any mode. The reset X check
runs func, shift and bist from reset and judges ``tx_d`` in shift only after
a flush at least as long as the longest chain (about 1,010 cells).

Floorplan
---------

The floorplan follows the data flow from west to east. Video enters on the
west side, is written into the strip banks of the west macro column, read
across the centre by the tile coder, and leaves through the packetizer and
the east column's retransmit ring on the north pads. The core clock enters in
the south-east corner, far from the strip and signature banks.

- **West strip** (about 150 um): video input registers beside their pads,
  the pixel FIFO and the strip writer.
- **West macro column**: three facing pairs, red to the north, then green,
  then blue. Bank A is placed R0 with its pins down, bank B MX with its pins
  up, with a channel of about 150 um between them. The channel holds the
  write data, the bank mux and the word register. Metal5 runs east-west, so
  the 192-bit reads leave the channel's east mouth without crossing a macro.
- **Centre** (about 800 um): the tile coder against the west column, rate
  control and the registers in the middle, the packetizer against the east
  column, the transmit output registers under the north pads, and the BIST
  controller in the middle.
- **East macro column**: ``sig_0`` over ``sig_1``, ``sig_2`` over ``rtx_0``
  and ``rtx_1`` over ``aux_fifo`` as facing pairs from the north edge down,
  40 um apart between the first two pairs and 90 um between the second and
  third, where the link, configuration and tree nets cross between the east
  strip and the centre.
- **East strip** (about 100 um): receive and auxiliary port registers.
- **South-east corner**: clear of macros, for the clock entry, the divider
  and the synchronizers.

Size
~~~~

The eleven 1024x64 macros (784.48 x 336.46 um) and the 256x32 macro
(416.64 x 118.78 um) cover 2.953 mm2. The core is square at 53% utilization,
counting standard cells and macros over the core area, so with ``A`` mm2 of
standard cells its side is ``sqrt((2.953 + A) / 0.53)`` mm, near 2.68 mm for
0.85 mm2 of cells. Outside the core on each side come the core ring (about
17 um), the 180 um I/O cell, the 70 um bond pad and the 70 um seal ring
offset, 337 um in all, so the die side is the core side plus 674 um. The west
side is the fullest with 28 pads (24 video, one VDD/VSS pair and one
IOVDD/IOVSS pair) at an 80 um pitch, 2,240 um, which fits inside the core's
side.

The first synthesis of the whole design gave 0.79 mm2 of cells without
buffers, more than planned. Grown by 30% for scan, the clock tree and
repair, that set the first pass's core at 2,751.84 um (the nearest step of
30.24 um to 53%) and the die at 3,430 um, with the pads at a 90 um pitch and
a filler between every two. On that pass's final database (run post-02) the
cells had grown 1.43 times from synthesis and filled 53.85%, and in the second pass
the tree stage alone reached 1.45 times, so the second pass took the growth
as 55%, a core of 2,812.32 um and a die of 3,490 um. The outline was fixed
at RTL freeze from that pass's final database: 1.146 mm2 of cells and
2.953 mm2 of macros at 53% give a core of 2,782.08 um on the 30.24 um grid
of rows and sites and a die of 3,460 um, which the limits hold as a goal on
die area. From then on the final database must read 53% within half a
point, fill aside.

The first synthesis gave 52,484 logic cells at ``LANES`` = 2 and 72,036 at
4, so ``LANES`` is 2 and the planned size is about 52,000 logic cells and
0.79 mm2 before scan and the tree, in place of the first estimate of about
32,000 instances.

The column height is what the core must hold: three pairs of 1024x64 macros
with their channels take 3 x (2 x 336.46 + 150) = 2,469 um of the west side.
The width is 150 + 784 + 800 + 784 + 100 = 2,618 um.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 and TopMetal2 and is fed by the six VDD/VSS
pad pairs. TopMetal1 straps run north-south and TopMetal2 straps east-west
over the whole core. Metal5 straps run east-west over the logic and over the
SRAMs, crossing the macros' Metal4 supply pins, and take no more than 15% of
the Metal5 tracks because the strip reads leave the bank channels on Metal5.
Metal1 followpins feed the rows.

- **IR.** The limit is 2% of the supply at 1.25 times the peak workload's
  power on each rail, which is 1.6% at the workload's own power.
- **EM.** Every supply segment and cut must stay under 60% of its
  DCCURRENTDENSITY in the technology LEF at 1.25 times the workload's
  current: Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, Via1 to Via4 0.4 mA a
  cut. This derating covers 15 years at 110 C junction.

Clock tree
~~~~~~~~~~

The ``clk_core`` trunk runs from the south-east pad west along the south-east
band and north into the centre, buffered, at twice the minimum width (a
non-default rule) up to its first branch. Insertion delay is at most 3.5 ns
from the pad pin at the slow corner, and skew at most 0.6 ns over every
``clk_core`` sink at every corner, SRAM clock pins included. The nine
transmit output registers and the ``tx_clk`` forwarding gate hang on two
sibling leaves of one buffer, because the fanout limit is 8. The SRAM clock
pins, the clock gates, the test clock muxes and the link clock divider hang
on their own buffers one level above the nearest register leaf, so every
sink sits at about the same depth. No clock net drives more than 8 loads,
and a leaf net that arrives well ahead of the bulk of the leaves (their 98th
percentile) gets one more buffer.

Timing budgets
~~~~~~~~~~~~~~

- **SRAM read.** The 1024x64 macro reads in up to 7.41 ns at the slow corner.
  With 5% derate about 1.9 ns is left for wire, skew and setup, so DOUT
  passes only the bank mux into a register in the channel, within about
  100 um of the pins. That leaves about 0.9 ns with the full 0.6 ns of skew.
- **SRAM hold.** DIN and BM need up to 1.05 ns of hold at the slow corner,
  which delay cells in the channels provide.
- **Transmit.** The output pad falls faster than it rises and both paths are
  derated, so about 0.6 ns of delay is placed after each ``tx_d`` and
  ``tx_en`` register to hold the 0 ns minimum, leaving about 4 ns of setup.
- **Link input hold in shift mode.** The test muxes clock the receive and
  auxiliary input registers from the core clock pad, about 3.5 ns after it,
  while those inputs may change 1 ns after the pad. About 2.2 ns of delay is
  placed ahead of each of those registers, which leaves about 0.7 ns of
  their 20 ns functional setup budget.
- **Video input hold.** ``vid_clk`` reaches the input registers about 1.7 ns
  late, while data may change 1.0 ns after the edge, so about 0.8 ns of delay
  is placed on each video input.
- **Scan input hold.** In shift mode the test mux brings ``clk_scan`` to
  the scan-in registers, the video input registers, about 3.6 ns after the
  south-east pad, so about 3 ns of delay is placed on each scan input's net
  to its first scan cell, off the functional video path. Because that cell
  is a ``clk_video`` register, func mode times the delayed net against the
  video period; with a ``clk_core`` register first it fell under the 10 ns
  bound of the video-to-core crossing, 6.5 ns of which lie outside the
  chip, and missed setup by 0.138 ns at slow (signoff-08).
- **Status outputs.** ``bist_done``, ``bist_fail`` and ``stat_video`` are
  static flags, budgeted 1.0 ns outside the chip and re-registered beside
  their south pads, because the pad alone takes 3.4 ns at 5 pF.
