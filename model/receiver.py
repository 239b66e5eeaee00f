import functools

from model import packets as pk
from model import tile_codec as tc

SCREEN_LINES = 768
TILES = 6144
HALF = 1 << 15


@functools.lru_cache(maxsize=8192)
def decode(mode, payload, bit_count):
    return tc.decode(mode, payload, bit_count)


def serial_older(a, b):
    """True when sequence number a is older than b in 16-bit serial arithmetic."""
    return 0 < ((b - a) & 0xFFFF) < HALF


class Receiver:
    """Keeps the picture, the latest sequence number of each tile and the missing numbers.

    With sessions it is release 1.1's host and receiver. It keeps the current session S (None while
    unknown) and the pending value P of its last SESSION write, numbers packets and shows tiles
    only within S, and drops frames shorter than their IPv4 total length. Without sessions it is
    release 1.0.3's receiver.
    """

    def __init__(self, sessions=True):
        self.sessions = sessions
        black = tc.make_tile([(0, 0, 0)] * tc.PIXELS)
        self.tiles = [black] * TILES
        self.modes = [None] * TILES
        self.current = None
        self.pending = None
        self.used = set()           # values written since S became current
        self.last_written = 0
        self.lost = []
        self.auxiliary = []
        self.acks = []
        self.other_acks = set()
        self.counts = {"video": 0, "stale": 0, "replay": 0, "auxiliary": 0, "ack": 0, "lost": 0,
                       "other_session": 0, "short": 0}
        self._new_numbering(None if sessions else 0)

    def _new_numbering(self, next_sequence):
        self.latest = [None] * TILES
        self.next_sequence = next_sequence
        self.missing = set()
        self.requested = set()

    # SESSIONS

    def next_session(self):
        """The value of the next SESSION write: not 0, not S and not written since S became current."""
        value = self.last_written
        for _ in range(0xFFFF):
            value = value % 0xFFFF + 1
            if value != self.current and value not in self.used:
                return value
        raise RuntimeError("every session value has been written since S became current")

    def note_write(self, value):
        """The host has written `value` to SESSION. It is pending until a packet carries it."""
        self.pending = value
        self.used.add(value)
        self.last_written = value

    def session_write(self, addresses, tag, value=None):
        """The write request of a new SESSION value, by default the next one."""
        if value is None:
            value = self.next_session()
        if value == 0 or value == self.current or value in self.used:
            raise ValueError("session %d is 0, current or written since S became current" % value)
        self.note_write(value)
        return pk.write_request(addresses, tag, pk.ADDRESS["SESSION"], value)

    def _switch(self):
        self.current = self.pending
        self.pending = None
        self.used = set()
        self._new_numbering(None)

    # SEQUENCE TRACKING

    def _sequence(self, sequence):
        """Notes a received number. Returns True for a first arrival, False for a resend."""
        if self.next_sequence is None or sequence == self.next_sequence:
            self.next_sequence = (sequence + 1) & 0xFFFF
            return True
        if serial_older(self.next_sequence, sequence):
            gap = (sequence - self.next_sequence) & 0xFFFF
            self.missing.update((self.next_sequence + n) & 0xFFFF for n in range(gap))
            self.next_sequence = (sequence + 1) & 0xFFFF
            return True
        first = sequence in self.missing
        self.missing.discard(sequence)
        self.requested.discard(sequence)
        return first

    # PACKETS

    def receive(self, frame):
        """Takes one frame from tx_d and returns its parsed packet, or None for a short frame."""
        frame = bytes(frame)
        if self.sessions:
            length = pk.total_length(frame)
            if length is None or len(frame) < length:
                self.counts["short"] += 1
                return None
        packet = pk.parse_packet(frame, self.sessions)
        if self.sessions:
            if self.pending is not None and packet.session == self.pending:
                self._switch()
            if packet.session != self.current:
                self._other_session(packet)
                return packet
        first = self._sequence(packet.sequence)
        if not first:
            self.counts["replay"] += 1
        if packet.type == pk.VIDEO:
            self._video(packet)
        elif packet.type == pk.AUXILIARY and first:
            self.auxiliary.append((packet.sequence, packet.payload))
            self.counts["auxiliary"] += 1
        elif packet.type == pk.ACK and first:
            self.acks.append(packet)
            self.counts["ack"] += 1
        elif packet.type == pk.LOST:
            self.lost.append(packet.lost_sequence)
            self.missing.discard(packet.lost_sequence)
            self.requested.discard(packet.lost_sequence)
            self.counts["lost"] += 1
        return packet

    def _other_session(self, packet):
        """A packet of neither S nor P is never shown. Acknowledgements still count, matched by tag."""
        self.counts["other_session"] += 1
        if packet.type == pk.ACK and (packet.session, packet.sequence) not in self.other_acks:
            self.other_acks.add((packet.session, packet.sequence))
            self.acks.append(packet)
            self.counts["ack"] += 1

    def _video(self, packet):
        index = packet.tile_index
        if self.latest[index] is not None and serial_older(packet.sequence, self.latest[index]):
            self.counts["stale"] += 1
            return
        self.tiles[index] = decode(packet.mode, packet.payload, packet.bit_count)
        self.latest[index] = packet.sequence
        self.modes[index] = packet.mode
        self.counts["video"] += 1

    # NACKS

    def nack_frames(self, addresses, resend=False):
        """NACK requests, two numbers each, for missing numbers not yet asked for.

        With resend, numbers already asked for are asked for again. With sessions each NACK
        carries S, and none is sent while S is unknown.
        """
        if self.sessions and self.current is None:
            return []
        wanted = sorted(self.missing if resend else self.missing - self.requested,
                        key=lambda s: (s - self.next_sequence) & 0xFFFF)
        self.requested.update(wanted)
        session = self.current if self.sessions else None
        return [pk.nack_request(addresses, *wanted[n:n + 2], session=session)
                for n in range(0, len(wanted), 2)]

    # PICTURE

    def tile(self, index):
        return self.tiles[index]

    def screen(self):
        """768 lines of 1024 (r, g, b) pixels."""
        lines = []
        for strip in range(SCREEN_LINES // tc.HEIGHT):
            row_tiles = self.tiles[strip * tc.TILE_COLUMNS:(strip + 1) * tc.TILE_COLUMNS]
            for j in range(tc.HEIGHT):
                lines.append([pixel for t in row_tiles for pixel in t[j]])
        return lines
