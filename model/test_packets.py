import random
import unittest

from model import packets as pk
from model import tile_codec as tc

DEFAULT = pk.Addresses()


def header_sum(header):
    """Ones' complement sum of the 16-bit words, 0xFFFF for a good header."""
    total = 0
    for n in range(0, 20, 2):
        total += (header[n] << 8) | header[n + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


class BuildTest(unittest.TestCase):
    def test_ack_bytes(self):
        frame = pk.ack_packet(DEFAULT, 0x1234, 1, 0xBEEF, 0x1D, True, 0x01020304)
        expected = bytes.fromhex(
            "ffffffffffff" "020000000001" "0800"
            "4500002a" "00004000" "4011b767" "c0a8010a" "c0a80101"
            "138c138c" "00160000"
            "0301" "1234" "beef" "1d01" "0000" "01020304")
        self.assertEqual(frame, expected)
        self.assertEqual(pk.frame_charge(len(frame)), 84)

    def test_video_layout(self):
        rng = random.Random(1)
        tile = tc.random_tile(rng, 3)
        mode, data, bits = tc.encode_exact(tile)
        frame = pk.video_packet(DEFAULT, 65535, mode, 0x0102, 6143, bits, data)
        self.assertEqual(len(frame), 56 + len(data))
        self.assertEqual(frame[42:56], bytes([1, mode, 0xFF, 0xFF, 0x01, 0x02, 0x17, 0xFF])
                         + bits.to_bytes(2, "big") + bytes(4))
        self.assertEqual(frame[56:], data)
        self.assertEqual(int.from_bytes(frame[16:18], "big"), 42 + len(data))
        self.assertEqual(int.from_bytes(frame[38:40], "big"), 22 + len(data))
        self.assertEqual(header_sum(frame[14:34]), 0xFFFF)

    def test_largest_and_smallest_frames(self):
        data = bytes(1152)
        frame = pk.video_packet(DEFAULT, 0, 0, 0, 0, 9216, data)
        self.assertEqual(len(frame), 1208)
        self.assertEqual(pk.frame_charge(len(frame)), 1232)
        fallback = pk.video_packet(DEFAULT, 0, 2, 0, 0, 304, bytes(38))
        self.assertEqual(pk.frame_charge(len(fallback)), 118)
        self.assertEqual(pk.frame_charge(len(pk.lost_packet(DEFAULT, 1, 2))), 84)
        self.assertEqual(pk.frame_charge(len(pk.auxiliary_packet(DEFAULT, 1, bytes(1024)))), 1104)

    def test_checksums_of_random_headers(self):
        rng = random.Random(2)
        for _ in range(200):
            addresses = pk.Addresses(dst_mac=rng.getrandbits(48), src_mac=rng.getrandbits(48),
                                     src_ip=rng.getrandbits(32), dst_ip=rng.getrandbits(32),
                                     src_port=rng.getrandbits(16), dst_port=rng.getrandbits(16))
            frame = pk.auxiliary_packet(addresses, rng.getrandbits(16), bytes(rng.randrange(1, 1025)))
            self.assertEqual(header_sum(frame[14:34]), 0xFFFF)
            self.assertEqual(pk.parse_packet(frame).dst_ip, addresses.dst_ip)


class ParseTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(3)
        tile = tc.random_tile(rng)
        data, bits = tc.encode(tile, tc.LOSSLESS)
        packet = pk.parse_packet(pk.video_packet(DEFAULT, 7, 0, 9, 4000, bits, data))
        self.assertEqual((packet.type, packet.sequence, packet.mode, packet.frame_number,
                          packet.tile_index, packet.bit_count), (pk.VIDEO, 7, 0, 9, 4000, bits))
        self.assertEqual(tc.decode(packet.mode, packet.payload, packet.bit_count), tile)
        packet = pk.parse_packet(pk.ack_packet(DEFAULT, 8, 0, 0x55AA, 0x04, False, 0x8000))
        self.assertEqual((packet.type, packet.status, packet.tag, packet.address, packet.write, packet.value),
                         (pk.ACK, 0, 0x55AA, 4, False, 0x8000))
        packet = pk.parse_packet(pk.lost_packet(DEFAULT, 9, 0xFFFE))
        self.assertEqual((packet.type, packet.sequence, packet.lost_sequence), (pk.LOST, 9, 0xFFFE))
        packet = pk.parse_packet(pk.auxiliary_packet(DEFAULT, 10, b"usb"))
        self.assertEqual((packet.type, packet.payload, packet.value), (pk.AUXILIARY, b"usb", 3))

    def test_every_header_byte_is_checked(self):
        frame = pk.ack_packet(DEFAULT, 8, 0, 0x55AA, 0x04, True, 0x8000)
        # addresses are covered by the header checksum, ports and fields are free
        unchecked = set(range(0, 12)) | {34, 35, 36, 37, 44, 45, 46, 47, 48, 52, 53, 54, 55}
        # the session of an ack is at 50 and 51, unused in release 1.0.3
        for sessions, free in ((False, unchecked), (True, unchecked | {50, 51})):
            for position in range(len(frame)):
                bad = bytearray(frame)
                bad[position] ^= 0x02
                if position in free:
                    pk.parse_packet(bytes(bad), sessions)
                else:
                    with self.assertRaises(ValueError, msg="byte %d" % position):
                        pk.parse_packet(bytes(bad), sessions)


class RequestTest(unittest.TestCase):
    def test_round_trip(self):
        kind, request = pk.parse_request(pk.write_request(DEFAULT, 0x0102, 0x05, 0xDEADBEEF), DEFAULT)
        self.assertEqual((kind, request.tag, request.address, request.data), (pk.WRITE, 0x0102, 5, 0xDEADBEEF))
        kind, request = pk.parse_request(pk.read_request(DEFAULT, 0xFFFF, 0x1B), DEFAULT)
        self.assertEqual((kind, request.tag, request.address, request.data), (pk.READ, 0xFFFF, 0x1B, None))
        kind, request = pk.parse_request(pk.nack_request(DEFAULT, 100), DEFAULT)
        self.assertEqual((kind, request.sequences), (pk.NACK, [100]))
        kind, request = pk.parse_request(pk.nack_request(DEFAULT, 100, 65535), DEFAULT)
        self.assertEqual((kind, request.sequences), (pk.NACK, [100, 65535]))

    def test_write_layout(self):
        frame = pk.write_request(DEFAULT, 0x0102, 0x05, 0xDEADBEEF)
        self.assertEqual(len(frame), 60)
        self.assertEqual(frame[:6], bytes.fromhex("020000000001"))
        self.assertEqual(frame[30:34], bytes.fromhex("c0a8010a"))
        self.assertEqual(frame[36:38], bytes.fromhex("138d"))
        self.assertEqual(frame[42:52], bytes.fromhex("10000102" "0500" "deadbeef"))

    def test_silent_and_bad(self):
        frame = pk.write_request(DEFAULT, 1, 4, 0)
        other_mac = pk.Addresses(src_mac=0x020000000002)
        other_port = pk.Addresses(config_port=0x138E)
        other_ip = pk.Addresses(src_ip=0xC0A8010B)
        self.assertEqual(pk.parse_request(frame, other_mac)[0], pk.IGNORED)
        self.assertEqual(pk.parse_request(frame, other_port)[0], pk.IGNORED)
        self.assertEqual(pk.parse_request(frame, other_ip)[0], pk.BAD)
        self.assertEqual(pk.parse_request(frame, DEFAULT, error_bytes=[59])[0], pk.BAD)
        # the first failing byte decides
        self.assertEqual(pk.parse_request(frame, other_mac, error_bytes=[20])[0], pk.IGNORED)
        self.assertEqual(pk.parse_request(frame, other_mac, error_bytes=[3])[0], pk.BAD)
        self.assertEqual(pk.parse_request(frame, other_port, error_bytes=[30])[0], pk.BAD)
        self.assertEqual(pk.parse_request(frame, other_port, error_bytes=[40])[0], pk.IGNORED)
        bad_ip = bytearray(frame)
        bad_ip[30] ^= 1
        self.assertEqual(pk.parse_request(bytes(bad_ip), other_port)[0], pk.BAD)
        for position, value in ((12, 0x86), (13, 0xDD), (14, 0x46), (23, 6), (42, 0x12), (42, 0x01)):
            bad = bytearray(frame)
            bad[position] = value
            self.assertEqual(pk.parse_request(bytes(bad), DEFAULT)[0], pk.BAD, "byte %d" % position)
        for count in (0, 3, 255):
            bad = bytearray(pk.nack_request(DEFAULT, 1, 2))
            bad[43] = count
            self.assertEqual(pk.parse_request(bytes(bad), DEFAULT)[0], pk.BAD)

    def test_unchecked_bytes(self):
        frame = bytearray(pk.write_request(DEFAULT, 1, 4, 0))
        for position in list(range(6, 12)) + list(range(15, 23)) + list(range(24, 30)) + [34, 35, 43, 47, 55]:
            changed = bytearray(frame)
            changed[position] ^= 0xFF
            kind, request = pk.parse_request(bytes(changed), DEFAULT)
            self.assertEqual(kind, pk.WRITE, "byte %d" % position)
            self.assertEqual(request.address, 4)

    def test_lengths(self):
        cases = ((pk.write_request(DEFAULT, 1, 4, 0), 52, 52), (pk.read_request(DEFAULT, 1, 4), 47, 47),
                 (pk.nack_request(DEFAULT, 1), 46, 50), (pk.nack_request(DEFAULT, 1, 2), 48, 50))
        for frame, release_1_0_3, release_1_1 in cases:
            for sessions, needed in ((False, release_1_0_3), (True, release_1_1)):
                self.assertNotEqual(pk.parse_request(frame[:needed], DEFAULT, sessions=sessions)[0], pk.BAD)
                self.assertEqual(pk.parse_request(frame[:needed - 1], DEFAULT, sessions=sessions)[0], pk.BAD)
        self.assertEqual(pk.parse_request(b"", DEFAULT)[0], pk.BAD)
        self.assertEqual(pk.parse_request(bytes.fromhex("0200"), DEFAULT)[0], pk.BAD)
        self.assertEqual(pk.parse_request(bytes.fromhex("0201"), DEFAULT)[0], pk.IGNORED)


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        registers = pk.Registers()
        self.assertEqual(registers.access(False, 0x00), (0, 0x5A4B0001))
        self.assertEqual(registers.access(False, 0x05), (0, 12288))
        self.assertEqual(registers.access(False, 0x0F), (0, 0x138D))
        addresses = pk.Addresses.from_registers(registers)
        self.assertEqual(addresses.src_mac, DEFAULT.src_mac)
        self.assertEqual(addresses.dst_mac, DEFAULT.dst_mac)
        self.assertEqual((addresses.src_port, addresses.dst_port), (0x138C, 0x138C))

    def test_writes(self):
        registers = pk.Registers(sessions=False)
        self.assertEqual(registers.access(True, 0x05, 0x10000), (0, 12288))
        self.assertEqual(registers.access(True, 0x05, 4096), (0, 4096))
        self.assertEqual(registers.access(True, 0x06, 300), (0, 255))
        self.assertEqual(registers.access(True, 0x07, 7000), (0, 6144))
        self.assertEqual(registers.access(True, 0x0A, 0xFFFF1234), (0, 0x1234))
        self.assertEqual(registers.access(True, 0x01, 0xF), (0, 1))
        self.assertEqual(registers.started, ["soft_reset_video", "soft_reset_link", "full_refresh"])
        self.assertEqual(registers.access(True, 0x00, 5), (1, 0x5A4B0001))
        self.assertEqual(registers.access(True, 0x1E, 5), (1, 0))
        self.assertEqual(registers.access(False, 0x1E), (0, 0))
        self.assertEqual(registers.access(False, 0x1F), (1, 0))
        self.assertEqual(registers.access(False, 0xFF), (1, 0))
        registers.set_status("RX_ERRORS", 3)
        self.assertEqual(registers.access(True, 0x16, 0), (1, 3))

    def test_acknowledgement(self):
        registers = pk.Registers()
        kind, request = pk.parse_request(pk.write_request(DEFAULT, 0x0A0B, 0x04, 0x4000), DEFAULT)
        packet = pk.parse_packet(registers.acknowledge(request, 17))
        self.assertEqual((packet.type, packet.sequence, packet.status, packet.tag, packet.address,
                          packet.write, packet.value), (pk.ACK, 17, 0, 0x0A0B, 4, True, 0x4000))
        kind, request = pk.parse_request(pk.read_request(DEFAULT, 0x0A0C, 0x40), DEFAULT)
        packet = pk.parse_packet(registers.acknowledge(request, 18))
        self.assertEqual((packet.status, packet.write, packet.value), (1, False, 0))


if __name__ == "__main__":
    unittest.main()
