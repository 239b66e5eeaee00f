import contextlib
import io
import os
import random
import tempfile
import unittest

from model import packets as pk
from model import tile_codec as tc
from model import zionsville_model as zm
from model.receiver import Receiver

DEFAULT = pk.Addresses()
SESSION = pk.ADDRESS["SESSION"]


def picture(seed):
    """A frame of palette tiles, all sent exact at the reset link rate."""
    rng = random.Random(seed)
    library = [tc.random_tile(rng, count) for count in (1, 2, 3, 5)]
    return [library[rng.randrange(len(library))] for _ in range(zm.TILES)]


def video(sequence, index, tile, session):
    mode, data, bits = tc.encode_exact(tile)
    return pk.video_packet(DEFAULT, sequence, mode, 0, index, bits, data, session)


def deliver(receiver, frames, drop=()):
    for number, frame in enumerate(frames):
        if number not in drop:
            receiver.receive(frame)


def parsed(frame):
    return pk.parse_packet(frame)


class PacketTest(unittest.TestCase):
    def test_session_bytes(self):
        tile = picture(1)[0]
        mode, data, bits = tc.encode_exact(tile)
        frame = pk.video_packet(DEFAULT, 3, mode, 7, 100, bits, data, 0xA55A)
        self.assertEqual(frame[52:56], bytes.fromhex("a55a0000"))
        frame = pk.auxiliary_packet(DEFAULT, 4, b"key", 0x0102)
        self.assertEqual(frame[46:56], bytes.fromhex("0003" "00000000" "0102" "0000"))
        frame = pk.lost_packet(DEFAULT, 5, 0xFFFE, 0x0304)
        self.assertEqual(frame[46:56], bytes.fromhex("fffe" "00000000" "0304" "0000"))
        frame = pk.ack_packet(DEFAULT, 6, 0, 0xBEEF, SESSION, True, 0x1234, 0x1234)
        self.assertEqual(frame[46:56], bytes.fromhex("beef" "1f01" "1234" "00001234"))
        for frame, session in ((pk.video_packet(DEFAULT, 3, mode, 7, 100, bits, data, 9), 9),
                               (pk.auxiliary_packet(DEFAULT, 4, b"k", 10), 10),
                               (pk.lost_packet(DEFAULT, 5, 1, 11), 11),
                               (pk.ack_packet(DEFAULT, 6, 0, 1, 2, False, 3, 12), 12)):
            self.assertEqual(parsed(frame).session, session)
            with self.assertRaises(ValueError):
                pk.parse_packet(frame, sessions=False)

    def test_session_0_is_release_1_0_3(self):
        frame = pk.auxiliary_packet(DEFAULT, 4, b"key")
        self.assertEqual(pk.parse_packet(frame, sessions=False).session, 0)
        self.assertEqual(pk.nack_request(DEFAULT, 7, 9, session=0)[48:60], bytes(12))
        self.assertEqual(pk.nack_request(DEFAULT, 7, 9)[16:18], (20 + 8 + 6).to_bytes(2, "big"))
        self.assertEqual(pk.nack_request(DEFAULT, 7, 9, session=0)[16:18], (20 + 8 + 8).to_bytes(2, "big"))

    def test_nack_of_50_bytes(self):
        frame = pk.nack_request(DEFAULT, 7, 9, session=0xBEEF)
        self.assertEqual(len(frame), 60)
        self.assertEqual(frame[42:50], bytes.fromhex("2002" "0007" "0009" "beef"))
        kind, request = pk.parse_request(frame[:50], DEFAULT)
        self.assertEqual((kind, request.sequences, request.session), (pk.NACK, [7, 9], 0xBEEF))
        self.assertEqual(pk.parse_request(frame[:49], DEFAULT)[0], pk.BAD)
        kind, request = pk.parse_request(frame[:48], DEFAULT, sessions=False)
        self.assertEqual((kind, request.sequences, request.session), (pk.NACK, [7, 9], None))


class RegisterTest(unittest.TestCase):
    def test_session_register(self):
        registers = pk.Registers()
        self.assertEqual(registers.access(False, SESSION), (0, 0))
        self.assertEqual(registers.access(True, SESSION, 0x12345678), (0, 0x5678))
        self.assertEqual(registers.access(False, SESSION), (0, 0x5678))
        self.assertEqual(pk.Registers(sessions=False).access(True, SESSION, 1), (1, 0))

    def test_ack_of_the_write_carries_the_new_value(self):
        chip = zm.Chip()
        chip.receive(pk.read_request(DEFAULT, 1, 0))
        ack = parsed(chip.receive(pk.write_request(DEFAULT, 2, SESSION, 0x10077))[0])
        self.assertEqual((ack.value, ack.session, ack.sequence), (0x77, 0x77, 1))
        self.assertEqual(parsed(chip.sent[0]).session, 0)


class ChipTest(unittest.TestCase):
    def setUp(self):
        self.chip = zm.Chip()
        self.chip.receive(pk.write_request(DEFAULT, 1, SESSION, 5))
        self.chip.code_frame(picture(2))

    def test_nack_acceptance(self):
        newest = parsed(self.chip.sent[-1]).sequence
        self.assertEqual(self.chip.receive(pk.nack_request(DEFAULT, newest, session=6)), [])
        self.assertEqual(self.chip.receive(pk.nack_request(DEFAULT, newest, newest - 1, session=0)), [])
        self.assertEqual(self.chip.counters["NACKS_DROPPED"], 3)
        self.assertEqual(self.chip.counters["NACKS"], 0)
        answers = self.chip.receive(pk.nack_request(DEFAULT, newest, session=5))
        self.assertEqual(answers, [self.chip.sent[-2]])
        self.assertEqual(self.chip.counters["NACKS"], 1)

    def test_nack_while_session_is_0(self):
        chip = zm.Chip()
        chip.receive(pk.read_request(DEFAULT, 1, 0))
        self.assertEqual(chip.receive(pk.nack_request(DEFAULT, 0, session=0)), [])
        self.assertEqual(chip.counters["NACKS_DROPPED"], 1)
        self.assertEqual(chip.counters["LOST"], 0)

    def test_floor_and_sweep(self):
        self.chip.table.state = [zm.SENT_EXACT] * zm.TILES
        ack = parsed(self.chip.receive(pk.write_request(DEFAULT, 2, SESSION, 6))[0])
        self.assertEqual(set(self.chip.table.state), {zm.UNSENT})
        after_frame = self.chip.auxiliary(b"usb")
        after = parsed(after_frame)
        self.assertEqual(after.session, 6)

        # the acknowledgement and every earlier number get a lost answer, though still in the ring
        for sequence in (ack.sequence, ack.sequence - 1):
            self.assertTrue(any(number == sequence for number, _ in self.chip.ring.packets))
            answer = parsed(self.chip.receive(pk.nack_request(DEFAULT, sequence, session=6))[0])
            self.assertEqual((answer.type, answer.lost_sequence, answer.session), (pk.LOST, sequence, 6))
        replay = self.chip.receive(pk.nack_request(DEFAULT, after.sequence, session=6))
        self.assertEqual(replay, [after_frame])
        self.assertEqual(self.chip.counters["LOST"], 2)

    def test_floor_lapses_with_its_packet(self):
        self.chip.receive(pk.write_request(DEFAULT, 2, SESSION, 6))
        self.assertIsNotNone(self.chip.ring.floor)
        for _ in range(zm.DESCRIPTORS):
            self.chip.auxiliary(b"k")
        self.assertIsNone(self.chip.ring.floor)

    def test_restart(self):
        self.chip.restart()
        self.assertEqual((self.chip.session(), self.chip.sequence, len(self.chip.ring.packets)), (0, 0, 0))
        self.assertEqual(set(self.chip.table.state), {zm.UNSENT})
        self.assertIsNone(self.chip.ring.floor)
        self.assertEqual(len(self.chip.sent), zm.TILES + 1)


class ReceiverTest(unittest.TestCase):
    def test_switch_at_the_first_packet_of_p(self):
        rng = random.Random(3)
        old, new = tc.random_tile(rng, 2), tc.random_tile(rng, 3)
        receiver = Receiver()
        receiver.session_write(DEFAULT, 1, 8)
        self.assertEqual((receiver.current, receiver.pending), (None, 8))
        receiver.receive(video(0, 4, old, 0))
        receiver.receive(video(1, 4, old, 7))
        self.assertEqual(receiver.counts["video"], 0)
        self.assertEqual(receiver.nack_frames(DEFAULT), [])
        receiver.receive(video(5, 4, new, 8))
        self.assertEqual((receiver.current, receiver.pending, receiver.tile(4)), (8, None, new))
        receiver.receive(video(3, 4, old, 8))
        self.assertEqual(receiver.tile(4), new)
        self.assertEqual(receiver.counts["stale"], 1)
        # a packet of 0 or of another value is never shown
        receiver.receive(video(9, 4, old, 0))
        receiver.receive(video(10, 4, old, 9))
        self.assertEqual(receiver.tile(4), new)
        self.assertEqual(receiver.counts["other_session"], 4)

    def test_nacks_carry_s_and_lost_settles_only_under_s(self):
        tile = picture(4)[0]
        receiver = Receiver()
        receiver.session_write(DEFAULT, 1, 3)
        deliver(receiver, [video(n, n, tile, 3) for n in (0, 1, 4)])
        self.assertEqual(receiver.missing, {2, 3})
        frame = receiver.nack_frames(DEFAULT)[0]
        self.assertEqual(pk.parse_request(frame, DEFAULT)[1].session, 3)
        receiver.receive(pk.lost_packet(DEFAULT, 5, 2, session=4))
        self.assertEqual(receiver.missing, {2, 3})
        receiver.receive(pk.lost_packet(DEFAULT, 6, 2, session=3))
        self.assertEqual(receiver.missing, {3, 5})

    def test_short_frame_dropped(self):
        tile = picture(5)[0]
        frame = video(0, 0, tile, 1)
        receiver = Receiver()
        receiver.session_write(DEFAULT, 1, 1)
        self.assertIsNone(receiver.receive(frame[:-1]))
        self.assertIsNone(receiver.receive(frame[:10]))
        self.assertEqual((receiver.counts["short"], receiver.pending), (2, 1))
        with self.assertRaises(ValueError):
            Receiver(sessions=False).receive(frame[:-1])

    def test_choice_of_value(self):
        receiver = Receiver()
        self.assertEqual(receiver.next_session(), 1)
        receiver.session_write(DEFAULT, 1)
        receiver.receive(pk.ack_packet(DEFAULT, 0, 0, 1, SESSION, True, 1, 1))
        self.assertEqual(receiver.current, 1)
        receiver.session_write(DEFAULT, 2, 2)
        # after a restart the write of 2 may still be on its way, so neither 1 nor 2 is taken
        self.assertEqual(receiver.next_session(), 3)
        for value in (0, 1, 2):
            with self.assertRaises(ValueError):
                receiver.session_write(DEFAULT, 3, value)
        receiver.last_written = 0xFFFF
        self.assertEqual(receiver.next_session(), 3)


class WorkedCaseTest(unittest.TestCase):
    def test_latest_10000_and_40000_then_restart(self):
        rng = random.Random(6)
        before = [tc.random_tile(rng, 2) for _ in range(2)]
        after = [tc.random_tile(rng, 3) for _ in range(2)]
        old = [video(10000, 5, before[0], 1), video(40000, 6, before[1], 1)]
        new = [video(0, 5, after[0], 2), video(1, 6, after[1], 2)]

        # release 1.0.3: the tile whose latest is 10,000 keeps its old picture
        receiver = Receiver(sessions=False)
        deliver(receiver, [frame[:52] + bytes(2) + frame[54:] for frame in old + new])
        self.assertEqual([receiver.tile(5), receiver.tile(6)], [before[0], after[1]])

        receiver = Receiver()
        receiver.session_write(DEFAULT, 1, 1)
        deliver(receiver, old)
        receiver.session_write(DEFAULT, 2, 2)
        deliver(receiver, new)
        self.assertEqual([receiver.tile(5), receiver.tile(6)], after)
        self.assertEqual(receiver.counts["stale"], 0)
        # a late packet of the old life is not shown over the new one
        receiver.receive(video(10001, 5, before[1], 1))
        self.assertEqual(receiver.tile(5), after[0])

    def test_two_restarts_before_the_host_write(self):
        first, second = picture(7), picture(8)
        chip = zm.Chip()
        receiver = Receiver()
        chip.receive(receiver.session_write(DEFAULT, 1))
        chip.code_frame(first)
        in_flight = len(chip.sent) - 5
        deliver(receiver, chip.sent[:in_flight])

        chip.restart()
        chip.receive(pk.read_request(DEFAULT, 2, 0))
        chip.restart()
        chip.receive(pk.read_request(DEFAULT, 3, 0))
        value = receiver.next_session()
        self.assertNotIn(value, (0, 1))
        chip.receive(receiver.session_write(DEFAULT, 4, value))
        chip.code_frame(second)

        sessions = [parsed(frame).session for frame in chip.sent[in_flight:]]
        self.assertEqual(sessions[:7], [1] * 5 + [0, 0])
        self.assertEqual(set(sessions[7:]), {value})
        deliver(receiver, chip.sent[in_flight:])
        self.assertEqual(receiver.current, value)
        self.assertEqual(receiver.counts["other_session"], 2)
        self.assertEqual(receiver.tiles, second)
        self.assertEqual(receiver.missing, set())

    def test_nack_across_a_restart(self):
        chip = zm.Chip()
        receiver = Receiver()
        chip.receive(receiver.session_write(DEFAULT, 1))
        chip.code_frame(picture(9))
        deliver(receiver, chip.sent, drop={10, 20})
        nack = receiver.nack_frames(DEFAULT)[0]

        chip.restart()
        chip.receive(pk.read_request(DEFAULT, 2, 0))
        self.assertEqual(chip.receive(nack), [])
        chip.receive(receiver.session_write(DEFAULT, 3))
        self.assertEqual(chip.receive(nack), [])
        self.assertEqual(chip.counters["NACKS_DROPPED"], 4)
        self.assertEqual((chip.counters["NACKS"], chip.counters["LOST"]), (0, 0))

    def test_value_changed_while_traffic_runs(self):
        first, second = picture(10), picture(11)
        chip = zm.Chip()
        receiver = Receiver()
        chip.receive(receiver.session_write(DEFAULT, 1, 40))
        chip.code_frame(first)
        start = len(chip.sent)
        deliver(receiver, chip.sent)

        chip.code_frame(second)
        write = receiver.session_write(DEFAULT, 2)
        middle = len(chip.sent)
        ack = parsed(chip.receive(write)[0])
        chip.code_frame(second)
        self.assertEqual(ack.session, receiver.pending)
        self.assertEqual(len(chip.sent) - middle - 1, zm.TILES)

        # the old session's tiles are shown until the first packet of the new value
        lost = start + 100
        deliver(receiver, chip.sent[start:middle], drop={lost - start})
        self.assertEqual(receiver.current, 40)
        shown = parsed(chip.sent[start + 50]).tile_index
        self.assertEqual(receiver.tile(shown), second[shown])
        self.assertEqual(receiver.missing, {parsed(chip.sent[lost]).sequence})
        self.assertEqual(chip.receive(receiver.nack_frames(DEFAULT)[0]), [])

        deliver(receiver, chip.sent[middle:])
        self.assertEqual(receiver.current, ack.session)
        self.assertEqual(receiver.missing, set())
        self.assertEqual(receiver.tiles, second)

        # a NACK under the new value for the acknowledgement gets a lost answer
        answer = parsed(chip.receive(pk.nack_request(DEFAULT, ack.sequence, session=ack.session))[0])
        self.assertEqual((answer.type, answer.session), (pk.LOST, ack.session))


class CaptureTest(unittest.TestCase):
    def test_command_line_takes_the_session_from_the_capture(self):
        chip = zm.Chip()
        chip.receive(pk.write_request(DEFAULT, 1, SESSION, 0x2222))
        chip.code_frame(picture(12))
        with tempfile.TemporaryDirectory() as folder:
            capture = os.path.join(folder, "tx.hex")
            with open(capture, "w") as handle:
                handle.write(chip.sent[3][:40].hex() + "\n")
                for frame in chip.sent:
                    handle.write(frame.hex() + "\n")
            report = io.StringIO()
            with contextlib.redirect_stdout(report):
                self.assertEqual(zm.main([capture]), 0)
            self.assertIn("video      6144", report.getvalue())
            self.assertIn("short      1", report.getvalue())
            with contextlib.redirect_stdout(report):
                self.assertEqual(zm.main([capture, "--release", "1.0.3"]), 1)


if __name__ == "__main__":
    unittest.main()
