import contextlib
import io
import os
import random
import tempfile
import unittest

from model import packets as pk
from model import rate_control as rc
from model import tile_codec as tc
from model import zionsville_model as zm
from model.receiver import Receiver


def desktop(rng, noisy=4):
    """A frame of a few kinds of tile: flat, few colours and noise."""
    library = [tc.make_tile([(30, 60, 90)] * tc.PIXELS)]
    library += [tc.random_tile(rng, count) for count in (2, 3, 8, 9)]
    library += [tc.random_tile(rng) for _ in range(noisy)]
    return [library[rng.randrange(len(library))] for _ in range(zm.TILES)]


def deliver(chip, receiver, start=0, drop=()):
    for number, frame in enumerate(chip.sent[start:], start):
        if number not in drop:
            receiver.receive(frame)
    return len(chip.sent)


def expected_picture(tile, outcome):
    return tile if outcome == rc.EXACT else tc.fallback_tile(tile)


class VideoPathTest(unittest.TestCase):
    def test_frames_rebuilt(self):
        rng = random.Random(1)
        chip = zm.Chip(sessions=False)
        receiver = Receiver(sessions=False)
        tiles = desktop(rng)
        outcomes = chip.code_frame(tiles)
        deliver(chip, receiver)
        self.assertEqual(len(chip.sent), zm.TILES - list(outcomes.values()).count(rc.DEFERRED))
        for index, outcome in outcomes.items():
            if outcome != rc.DEFERRED:
                self.assertEqual(receiver.tile(index), expected_picture(tiles[index], outcome))
        self.assertEqual(receiver.missing, set())
        # lossless tiles come back bit-exact
        lossless = [index for index, mode in enumerate(receiver.modes) if mode == tc.LOSSLESS]
        self.assertGreater(len(lossless), 100)
        for index in lossless:
            self.assertEqual(receiver.tile(index), tiles[index])

    def test_unchanged_frame_sends_slice(self):
        rng = random.Random(2)
        chip = zm.Chip()
        chip.registers.access(True, 0x04, 0x10000 - 1)
        tiles = desktop(rng, noisy=0)
        first = chip.code_frame(tiles)
        self.assertNotIn(rc.DEFERRED, first.values())
        count = len(chip.sent)
        second = chip.code_frame(tiles)
        sent = sorted(index for index, outcome in second.items() if outcome != zm.SKIPPED)
        self.assertEqual(sent, list(range(64, 128)))
        self.assertEqual(len(chip.sent) - count, 64)
        changed = list(tiles)
        changed[5000] = tc.random_tile(rng, 4)
        third = chip.code_frame(changed)
        self.assertEqual(sorted(i for i, o in third.items() if o != zm.SKIPPED), list(range(128, 192)) + [5000])

    def test_coding_order(self):
        self.assertEqual([tc.coding_start(n) for n in range(6)], [0, 32, 16, 48, 8, 40])
        self.assertEqual(tc.coding_start(64), 0)
        self.assertEqual(tc.coding_order(1)[:3] + tc.coding_order(1)[-2:], [32, 33, 34, 30, 31])
        rng = random.Random(3)
        chip = zm.Chip()
        chip.registers.access(True, 0x04, 0x10000 - 1)
        chip.code_frame(desktop(rng, noisy=0))
        chip.code_frame(desktop(rng, noisy=0))
        frame_one = [pk.parse_packet(f).tile_index for f in chip.sent if pk.parse_packet(f).frame_number == 1]
        strips = [index // 64 for index in frame_one]
        self.assertEqual(strips, sorted(strips))
        for strip in range(zm.STRIPS):
            columns = [index % 64 for index in frame_one if index // 64 == strip]
            self.assertEqual(columns, sorted(columns, key=lambda column: (column - 32) % 64))
        self.assertEqual(frame_one[:3], [32, 33, 34])


class ReplayTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(4)
        self.chip = zm.Chip(sessions=False)
        self.chip.registers.access(True, 0x04, 0x10000 - 1)
        self.chip.registers.access(True, 0x07, 0)
        self.tiles = desktop(rng)
        self.chip.code_frame(self.tiles)
        self.host = self.chip.addresses()

    def test_lost_packets_are_replayed(self):
        receiver = Receiver(sessions=False)
        dropped = {len(self.chip.sent) - 5, len(self.chip.sent) - 3}
        deliver(self.chip, receiver, drop=dropped)
        self.assertEqual(len(receiver.missing), 2)
        for frame in receiver.nack_frames(self.host):
            answers = self.chip.receive(frame)
            self.assertEqual(answers, [self.chip.sent[n] for n in sorted(dropped)])
            for answer in answers:
                receiver.receive(answer)
        self.assertEqual(receiver.missing, set())
        for index in range(zm.TILES):
            self.assertEqual(receiver.tile(index), expected_picture(self.tiles[index], self.chip.outcomes[index]))

    def test_old_replay_does_not_undo_new_picture(self):
        rng = random.Random(6)
        library = [tc.random_tile(rng, count) for count in (1, 2, 5, 8)]
        self.tiles = [library[index % 4] for index in range(zm.TILES)]
        self.chip = zm.Chip(sessions=False)
        self.chip.registers.access(True, 0x07, 0)
        self.chip.code_frame(self.tiles)
        self.assertEqual(self.chip.counters["TILES_EXACT"], zm.TILES)
        receiver = Receiver(sessions=False)
        count = deliver(self.chip, receiver)
        first = pk.parse_packet(self.chip.sent[count - 1])
        changed = list(self.tiles)
        changed[first.tile_index] = tc.make_tile([(1, 2, 3)] * tc.PIXELS)
        self.chip.code_frame(changed)
        deliver(self.chip, receiver, count)
        self.assertEqual(receiver.tile(first.tile_index), changed[first.tile_index])
        answers = self.chip.receive(pk.nack_request(self.host, first.sequence))
        self.assertEqual(answers, [self.chip.sent[count - 1]])
        receiver.receive(answers[0])
        self.assertEqual(receiver.tile(first.tile_index), changed[first.tile_index])
        self.assertEqual(receiver.counts["stale"], 1)

    def test_overwritten_and_future_numbers_are_lost(self):
        newest = (self.chip.sequence - 1) & 0xFFFF
        kept = [pk.parse_packet(frame).sequence for _, frame in self.chip.ring.packets]
        self.assertLessEqual(len(kept), 64)
        self.assertEqual(kept[-1], newest)
        for sequence in (kept[0] - 1, (self.chip.sequence + 10) & 0xFFFF, None):
            if sequence is None:
                sequence = self.chip.sequence
            answer = self.chip.receive(pk.nack_request(self.host, sequence))[0]
            packet = pk.parse_packet(answer)
            self.assertEqual((packet.type, packet.lost_sequence), (pk.LOST, sequence))
        self.assertEqual(self.chip.counters["LOST"], 3)
        # the sweep after "lost" sends every tile again
        outcomes = self.chip.code_frame(self.tiles)
        self.assertNotIn(zm.SKIPPED, outcomes.values())

    def test_ring_holds_sixteen_kilobytes(self):
        ring = zm.Ring()
        for sequence in range(40):
            ring.write(sequence, bytes(1208))
        self.assertEqual(len(ring.packets), 2048 // 151)
        self.assertIsNone(ring.find(40 - 2048 // 151 - 1))
        self.assertIsNotNone(ring.find(40 - 2048 // 151))


class RequestTest(unittest.TestCase):
    def test_write_read_and_refresh(self):
        chip = zm.Chip()
        host = chip.addresses()
        answer = chip.receive(pk.write_request(host, 7, 0x05, 4000))[0]
        packet = pk.parse_packet(answer)
        self.assertEqual((packet.type, packet.sequence, packet.tag, packet.value), (pk.ACK, 0, 7, 4000))
        self.assertEqual(chip.bucket.depth, 4000)
        packet = pk.parse_packet(chip.receive(pk.read_request(host, 8, 0x00))[0])
        self.assertEqual((packet.sequence, packet.value, packet.write), (1, 0x5A4B0001, False))
        self.assertEqual(chip.receive(pk.write_request(host, 9, 0x05, 1), error_bytes=[50]), [])
        self.assertEqual(chip.counters["RX_ERRORS"], 1)
        chip.table.state = [zm.SENT_EXACT] * zm.TILES
        chip.receive(pk.write_request(host, 10, 0x01, 0x8))
        self.assertEqual(set(chip.table.state), {zm.UNSENT})

    def test_ack_waits_below_zero(self):
        chip = zm.Chip()
        chip.bucket.level = -1000 * rc.ONE
        host = chip.addresses()
        chip.receive(pk.read_request(host, 1, 0))
        self.assertEqual(chip.bucket.cycle, 1)
        chip.receive(pk.read_request(host, 2, 0))
        self.assertGreater(chip.bucket.cycle, 2000)


class CaptureTest(unittest.TestCase):
    def test_command_line(self):
        rng = random.Random(5)
        chip = zm.Chip(sessions=False)
        library = [tc.random_tile(rng, 3) for _ in range(8)]
        chip.code_frame([library[index % 8] for index in range(zm.TILES)])
        chip.auxiliary(b"\x01\x02")
        with tempfile.TemporaryDirectory() as folder:
            capture = os.path.join(folder, "tx.hex")
            screen = os.path.join(folder, "screen.ppm")
            with open(capture, "w") as handle:
                for frame in chip.sent:
                    handle.write(frame.hex() + "\n")
            report = io.StringIO()
            with contextlib.redirect_stdout(report):
                self.assertEqual(zm.main([capture, "--screen", screen, "--release", "1.0.3"]), 0)
            self.assertIn("video      6144", report.getvalue())
            self.assertEqual(os.path.getsize(screen), len(b"P6\n1024 768\n255\n") + 1024 * 768 * 3)
            with open(capture, "a") as handle:
                handle.write(chip.sent[0][:-1].hex() + "\n")
            with contextlib.redirect_stdout(report):
                self.assertEqual(zm.main([capture, "--release", "1.0.3"]), 1)
            self.assertIn("frame 6145: bad IPv4 total length", report.getvalue())


if __name__ == "__main__":
    unittest.main()
