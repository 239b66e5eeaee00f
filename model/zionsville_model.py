import argparse
import collections
import functools
import os
import sys

# Run as a file (python3 model/zionsville_model.py), the package is found from the checkout.
if not __package__:
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import packets as pk
from model import rate_control as rc
from model import tile_codec as tc
from model.receiver import Receiver, serial_older

TILES = 6144
STRIPS = 96
LINE_CYCLES = 1344 * 100 / 65          # 1024x768 at 60 Hz, 1344 pixel clocks a line
STRIP_CYCLES = 16541
FRAME_CYCLES = round(806 * LINE_CYCLES)
TILE_CYCLES = 64
CHOICE_CYCLE = 68
RING_WORDS = 2048
DESCRIPTORS = 64

SKIPPED = "skipped"

UNSENT = 0
SENT_EXACT = 1
SENT_FALLBACK = 2


@functools.lru_cache(maxsize=8192)
def analyse(tile):
    """(signature, exact mode, exact bits) of a tile, kept for tiles seen again."""
    mode, bits = tc.exact_mode(tile)
    return tc.signature(tile), mode, bits


@functools.lru_cache(maxsize=8192)
def coded(tile, mode):
    return tc.encode(tile, mode)


def choice_cycle(handover, position):
    """Nominal cycle of the choice of the tile coded at `position` of a strip (two lanes, no stall)."""
    return handover + TILE_CYCLES * position + CHOICE_CYCLE


# CHANGE TABLE

class ChangeTable:
    def __init__(self):
        self.state = [UNSENT] * TILES
        self.signature = [0] * TILES
        self.slice_start = 0

    def sweep(self):
        self.state = [UNSENT] * TILES

    def next_slice(self, size):
        """Tiles of this frame's refresh slice. The next slice starts where it ends."""
        tiles = {(self.slice_start + n) % TILES for n in range(min(size, TILES))}
        self.slice_start = (self.slice_start + size) % TILES
        return tiles

    def changed(self, index, signature, in_slice):
        return signature != self.signature[index] or self.state[index] != SENT_EXACT or in_slice


# RETRANSMIT RING

class Ring:
    """Packets kept for replay, in the order they were written.

    A SESSION write sets the floor. Packets at or below it are not replayed, because they may
    carry the old session. The floor lapses when its packet leaves the ring.
    """

    def __init__(self):
        self.packets = collections.deque()    # (sequence, frame), oldest first
        self.words = 0
        self.floor = None

    def write(self, sequence, frame):
        self.packets.append((sequence, frame))
        self.words += (len(frame) + 7) // 8
        while self.words > RING_WORDS or len(self.packets) > DESCRIPTORS:
            number, oldest = self.packets.popleft()
            self.words -= (len(oldest) + 7) // 8
            if number == self.floor:
                self.floor = None

    def find(self, sequence):
        if self.floor is not None and not serial_older(self.floor, sequence):
            return None
        for number, frame in self.packets:
            if number == sequence:
                return frame
        return None


# CHIP

class Chip:
    """Transaction model of the chip. Every packet sent is appended to `sent`.

    Without sessions the chip is release 1.0.3's: no SESSION register, no session in packets or
    NACKs, and no floor.
    """

    def __init__(self, registers=None, sessions=True):
        self.sessions = sessions
        self.registers = registers or pk.Registers(sessions)
        self.table = ChangeTable()
        self.in_slice = set()
        self.ring = Ring()
        self.sequence = 0
        self.frame_number = 0
        self.sent = []
        self.outcomes = {}
        self.counters = {name: 0 for name in ("FRAME_COUNT", "TILES_EXACT", "TILES_FALLBACK",
                                              "TILES_DEFERRED", "RX_ERRORS", "NACKS", "NACKS_DROPPED",
                                              "LOST")}
        self.bucket = rc.Bucket()
        self._bucket_settings()

    def _bucket_settings(self):
        value = self.registers.value
        self.bucket.link_rate = value(pk.ADDRESS["LINK_RATE"])
        self.bucket.depth = value(pk.ADDRESS["BUCKET_DEPTH"])
        self.bucket.overhead = value(pk.ADDRESS["FRAME_OVERHEAD"])

    def addresses(self):
        return pk.Addresses.from_registers(self.registers)

    def session(self):
        return self.registers.session()

    def restart(self):
        """rst_n or a BIST run: every register, counter, table and the ring return to reset.

        `sent` goes on, as the record of tx_d.
        """
        sent = self.sent
        self.__init__(sessions=self.sessions)
        self.sent = sent

    # SENDING

    def _send(self, build, kind=None, cycle=None):
        """Numbers a new packet, keeps it in the ring and sends it."""
        frame = build(self.sequence)
        if kind is not None:
            self.admit(kind, len(frame), cycle)
        self.ring.write(self.sequence, frame)
        self.sent.append(frame)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return frame

    def admit(self, kind, frame_length, cycle=None):
        """Admits a packet other than a tile at `cycle` or as soon after as the bucket allows."""
        if cycle is not None:
            self.bucket.run_to(max(cycle, self.bucket.cycle))
        if self.bucket.link_rate == 0 and not self.bucket.admits(kind):
            raise RuntimeError("LINK_RATE is 0 and the level is below zero")
        while not self.bucket.admits(kind):
            wait = (-self.bucket.level + self.bucket.link_rate - 1) // self.bucket.link_rate
            self.bucket.idle(max(wait, 1))
        self.bucket.step(admit=(kind, frame_length))
        return self.bucket.cycle - 1

    # VIDEO

    def code_frame(self, tiles, start_cycle=None, dropped=()):
        """Codes one frame given as its 6,144 tiles. Returns the outcome of each tile.

        The strips in `dropped` were dropped by the strip writer, so their tiles are neither coded nor
        marked, and a frame whose strip 0 is dropped keeps the last frame's refresh slice.
        """
        self._bucket_settings()
        if start_cycle is None:
            start_cycle = self.bucket.cycle
        if 0 not in dropped:
            self.in_slice = self.table.next_slice(self.registers.value(pk.ADDRESS["REFRESH_SLICE"]))
        in_slice = self.in_slice
        order = tc.coding_order(self.frame_number)
        outcomes = {}
        for strip in range(STRIPS):
            if strip in dropped:
                continue
            handover = start_cycle + (strip + 1) * STRIP_CYCLES
            for position, column in enumerate(order):
                index = strip * tc.TILE_COLUMNS + column
                outcomes[index] = self.code_tile(index, tiles[index], index in in_slice,
                                                 tc.TILE_COLUMNS - 1 - position,
                                                 choice_cycle(handover, position))
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.counters["FRAME_COUNT"] += 1
        self.bucket.run_to(start_cycle + FRAME_CYCLES)
        self.outcomes = outcomes
        return outcomes

    def code_tile(self, index, tile, in_slice, tiles_left, cycle):
        signature, mode, exact_bits = analyse(tile)
        if not self.table.changed(index, signature, in_slice):
            return SKIPPED
        self.bucket.run_to(max(cycle, self.bucket.cycle))
        outcome, _ = self.bucket.step(choice=(tc.byte_count(exact_bits), tiles_left))
        if outcome == rc.EXACT:
            data, bits = coded(tile, mode)
            state = SENT_EXACT
            self.counters["TILES_EXACT"] += 1
        elif outcome == rc.FALLBACK:
            mode = tc.FALLBACK
            data, bits = coded(tile, mode)
            state = SENT_FALLBACK
            self.counters["TILES_FALLBACK"] += 1
        else:
            self.table.state[index] = UNSENT
            self.table.signature[index] = signature
            self.counters["TILES_DEFERRED"] += 1
            return outcome
        self.table.state[index] = state
        self.table.signature[index] = signature
        frame_number = self.frame_number
        self._send(lambda sequence: pk.video_packet(self.addresses(), sequence, mode, frame_number,
                                                    index, bits, data, self.session()))
        return outcome

    # OTHER PACKETS

    def auxiliary(self, data, cycle=None):
        return self._send(lambda sequence: pk.auxiliary_packet(self.addresses(), sequence, data,
                                                               self.session()),
                          rc.AUXILIARY, cycle)

    def receive(self, frame, error_bytes=(), cycle=None):
        """A frame on the receive port. Returns the frames sent in answer."""
        kind, request = pk.parse_request(frame, self.addresses(), error_bytes, self.sessions)
        if kind == pk.IGNORED:
            return []
        if kind == pk.BAD:
            self.counters["RX_ERRORS"] += 1
            return []
        if kind == pk.NACK:
            if self.sessions and (request.session != self.session() or self.session() == 0):
                self.counters["NACKS_DROPPED"] += len(request.sequences)
                return []
            answers = []
            for sequence in request.sequences:
                self.counters["NACKS"] += 1
                answers.append(self.replay(sequence, cycle))
            return answers
        addresses = self.addresses()
        status, value = self.registers.access(kind == pk.WRITE, request.address, request.data or 0)
        session_write = self.sessions and kind == pk.WRITE and request.address == pk.ADDRESS["SESSION"]
        if session_write:
            # no packet is being written between two transactions, so the floor is the acknowledgement
            self.ring.floor = self.sequence
        answer = self._send(lambda sequence: pk.ack_packet(addresses, sequence, status, request.tag,
                                                           request.address, kind == pk.WRITE, value,
                                                           self.session()),
                            rc.ACK, cycle)
        if "full_refresh" in self.registers.started or session_write:
            self.table.sweep()
        self.registers.started = []
        self._bucket_settings()
        return [answer]

    def replay(self, sequence, cycle=None):
        """Answers one NACKed number with the packet again or a "lost" packet and a sweep."""
        frame = None
        if serial_older(sequence, self.sequence):
            frame = self.ring.find(sequence)
        if frame is not None:
            self.admit(rc.REPLAY, len(frame), cycle)
            self.sent.append(frame)
            return frame
        self.counters["LOST"] += 1
        self.table.sweep()
        return self._send(lambda number: pk.lost_packet(self.addresses(), number, sequence, self.session()),
                          rc.LOST, cycle)


# FRAMES

def frame_to_tiles(lines):
    """The 6,144 tiles of 768 lines of 1024 pixels."""
    return [tc.frame_tile(lines, index) for index in range(TILES)]


def frame_from_tiles(tiles):
    """768 lines of 1024 pixels from 6,144 tiles."""
    lines = []
    for strip in range(STRIPS):
        row = tiles[strip * tc.TILE_COLUMNS:(strip + 1) * tc.TILE_COLUMNS]
        for j in range(tc.HEIGHT):
            lines.append([pixel for tile in row for pixel in tile[j]])
    return lines


def read_capture(path):
    """Frames from a capture of tx_d: one frame a line in hex, `#` starts a comment."""
    frames = []
    with open(path) as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if text:
                frames.append(bytes.fromhex(text))
    return frames


def write_ppm(path, lines):
    with open(path, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (len(lines[0]), len(lines)))
        for line in lines:
            handle.write(bytes(c for pixel in line for c in pixel))


def _note_session_write(receiver, frame):
    """Makes the value of an acknowledged SESSION write pending, as the host that wrote it knows it."""
    length = pk.total_length(frame)
    if length is None or len(frame) < length:
        return
    packet = pk.parse_packet(frame)
    if (packet.type == pk.ACK and packet.write and packet.status == pk.STATUS_DONE
            and packet.address == pk.ADDRESS["SESSION"] and packet.value not in (0, receiver.current)):
        receiver.note_write(packet.value)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.zionsville_model",
        description="Checks a capture of tx_d frames with the receiver model and rebuilds the screen.")
    parser.add_argument("capture", help="one frame a line in hex, as it left tx_d")
    parser.add_argument("--screen", help="write the rebuilt screen as a binary PPM")
    parser.add_argument("--release", choices=("1.1", "1.0.3"), default="1.1",
                        help="1.0.3 reads the capture without sessions; 1.1 takes each acknowledged "
                             "SESSION write in the capture as the host's own (default 1.1)")
    arguments = parser.parse_args(argv)

    sessions = arguments.release == "1.1"
    receiver = Receiver(sessions)
    errors = 0
    for number, frame in enumerate(read_capture(arguments.capture)):
        try:
            if sessions:
                _note_session_write(receiver, frame)
            receiver.receive(frame)
        except ValueError as error:
            errors += 1
            print("frame %d: %s" % (number, error))
    for name, count in sorted(receiver.counts.items()):
        print("%-10s %d" % (name, count))
    print("missing    %d" % len(receiver.missing))
    print("errors     %d" % errors)
    if arguments.screen:
        write_ppm(arguments.screen, receiver.screen())
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
