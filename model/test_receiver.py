import random
import unittest

from model import packets as pk
from model import tile_codec as tc
from model.receiver import Receiver, serial_older

DEFAULT = pk.Addresses()


def video(sequence, index, tile, mode=None):
    if mode is None:
        mode, data, bits = tc.encode_exact(tile)
    else:
        data, bits = tc.encode(tile, mode)
    return pk.video_packet(DEFAULT, sequence, mode, 0, index, bits, data)


class SerialTest(unittest.TestCase):
    def test_older(self):
        cases = [((1, 2), True), ((2, 1), False), ((5, 5), False), ((65535, 0), True),
                 ((0, 65535), False), ((0, 32767), True), ((0, 32768), False), ((32768, 0), False),
                 ((65000, 100), True), ((100, 65000), False)]
        for (a, b), older in cases:
            self.assertEqual(serial_older(a, b), older, (a, b))


class SequenceTest(unittest.TestCase):
    def setUp(self):
        self.tile = tc.random_tile(random.Random(1), 2)

    def test_gap_and_nack(self):
        receiver = Receiver(sessions=False)
        for sequence in (0, 1, 3, 4, 7):
            receiver.receive(video(sequence, sequence, self.tile))
        self.assertEqual(receiver.missing, {2, 5, 6})
        frames = receiver.nack_frames(DEFAULT)
        self.assertEqual(len(frames), 2)
        asked = [pk.parse_request(frame, DEFAULT)[1].sequences for frame in frames]
        self.assertEqual(asked, [[2, 5], [6]])
        self.assertEqual(receiver.nack_frames(DEFAULT), [])
        self.assertEqual(len(receiver.nack_frames(DEFAULT, resend=True)), 2)
        receiver.receive(video(5, 5, self.tile))
        receiver.receive(pk.lost_packet(DEFAULT, 8, 2))
        self.assertEqual(receiver.missing, {6})
        self.assertEqual(receiver.lost, [2])
        self.assertEqual(receiver.next_sequence, 9)

    def test_gap_across_wrap(self):
        receiver = Receiver(sessions=False)
        receiver.next_sequence = 65534
        receiver.receive(video(1, 0, self.tile))
        self.assertEqual(receiver.missing, {65534, 65535, 0})
        self.assertEqual(receiver.next_sequence, 2)

    def test_replay_not_counted_twice(self):
        receiver = Receiver(sessions=False)
        receiver.receive(pk.auxiliary_packet(DEFAULT, 0, b"key"))
        receiver.receive(pk.auxiliary_packet(DEFAULT, 0, b"key"))
        self.assertEqual(receiver.auxiliary, [(0, b"key")])
        self.assertEqual(receiver.counts["replay"], 1)


class PictureTest(unittest.TestCase):
    def test_latest_sequence_wins(self):
        rng = random.Random(2)
        old, new = tc.random_tile(rng), tc.random_tile(rng, 4)
        receiver = Receiver(sessions=False)
        receiver.next_sequence = 65530
        receiver.receive(video(65530, 17, old))
        receiver.receive(video(3, 17, new))
        self.assertEqual(receiver.tile(17), new)
        receiver.receive(video(65530, 17, old))
        self.assertEqual(receiver.tile(17), new)
        self.assertEqual(receiver.counts["stale"], 1)
        receiver.receive(video(3, 17, new, tc.FALLBACK))
        self.assertEqual(receiver.tile(17), tc.fallback_tile(new))

    def test_screen(self):
        rng = random.Random(3)
        receiver = Receiver(sessions=False)
        tiles = {index: tc.random_tile(rng, 3) for index in (0, 63, 64, 6143)}
        for sequence, (index, tile) in enumerate(sorted(tiles.items())):
            receiver.receive(video(sequence, index, tile))
        screen = receiver.screen()
        self.assertEqual((len(screen), len(screen[0])), (768, 1024))
        self.assertEqual(screen[0][0], tiles[0][0][0])
        self.assertEqual(screen[7][1023], tiles[63][7][15])
        self.assertEqual(screen[8][5], tiles[64][0][5])
        self.assertEqual(screen[767][1023], tiles[6143][7][15])

    def test_bad_frame_raises(self):
        frame = bytearray(video(0, 0, tc.random_tile(random.Random(4))))
        frame[24] ^= 1
        with self.assertRaises(ValueError):
            Receiver(sessions=False).receive(bytes(frame))


if __name__ == "__main__":
    unittest.main()
