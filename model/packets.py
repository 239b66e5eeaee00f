import collections

HEADER_BYTES = 56
MIN_FRAME = 60
ETHERTYPE_IPV4 = 0x0800
PROTOCOL_UDP = 17
TTL = 64
FLAGS_DF = 0x4000

VIDEO = 0x01
AUXILIARY = 0x02
ACK = 0x03
LOST = 0x04

WRITE = 0x10
READ = 0x11
NACK = 0x20
REQUEST_LENGTH = {WRITE: 52, READ: 47}
NACK_LENGTH = 50
NACK_LENGTH_1_0_3 = {1: 46, 2: 48}

STATUS_DONE = 0
STATUS_BAD_ADDRESS = 1


# ADDRESSES

class Addresses:
    """Frame addresses and ports, as held in the registers."""

    def __init__(self, dst_mac=0xFFFFFFFFFFFF, src_mac=0x020000000001, src_ip=0xC0A8010A,
                 dst_ip=0xC0A80101, src_port=0x138C, dst_port=0x138C, config_port=0x138D):
        self.dst_mac = dst_mac
        self.src_mac = src_mac
        self.src_ip = src_ip
        self.dst_ip = dst_ip
        self.src_port = src_port
        self.dst_port = dst_port
        self.config_port = config_port

    @classmethod
    def from_registers(cls, registers):
        value = registers.value
        return cls(dst_mac=(value(0x08) << 32) | value(0x09),
                   src_mac=(value(0x0A) << 32) | value(0x0B),
                   src_ip=value(0x0C), dst_ip=value(0x0D),
                   src_port=value(0x0E) >> 16, dst_port=value(0x0E) & 0xFFFF,
                   config_port=value(0x0F))


# BUILDING

def ipv4_checksum(header):
    total = sum(int.from_bytes(header[n:n + 2], "big") for n in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet_ipv4_udp(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, udp_payload):
    """One frame without preamble or FCS and without padding."""
    ip_length = 20 + 8 + len(udp_payload)
    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = ip_length.to_bytes(2, "big")
    ip[6:8] = FLAGS_DF.to_bytes(2, "big")
    ip[8] = TTL
    ip[9] = PROTOCOL_UDP
    ip[12:16] = src_ip.to_bytes(4, "big")
    ip[16:20] = dst_ip.to_bytes(4, "big")
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    udp = (src_port.to_bytes(2, "big") + dst_port.to_bytes(2, "big")
           + (8 + len(udp_payload)).to_bytes(2, "big") + bytes(2))
    return (dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big")
            + ETHERTYPE_IPV4.to_bytes(2, "big") + bytes(ip) + udp + bytes(udp_payload))


def application_header(packet_type, byte43, sequence, fields):
    """The 14 bytes at 42: type, byte 43, sequence number, then bytes 46 to 55."""
    fields = bytes(fields)
    if len(fields) > 10:
        raise ValueError("type-specific fields are 10 bytes")
    return bytes([packet_type, byte43]) + (sequence & 0xFFFF).to_bytes(2, "big") + fields + bytes(10 - len(fields))


def chip_frame(addresses, packet_type, byte43, sequence, fields, payload=b""):
    return ethernet_ipv4_udp(addresses.dst_mac, addresses.src_mac, addresses.src_ip, addresses.dst_ip,
                             addresses.src_port, addresses.dst_port,
                             application_header(packet_type, byte43, sequence, fields) + bytes(payload))


# Session 0 leaves the session bytes zero, as release 1.0.3 sends them.

def video_packet(addresses, sequence, mode, frame_number, tile_index, bit_count, data, session=0):
    if len(data) != (bit_count + 7) // 8:
        raise ValueError("%d bytes for %d bits" % (len(data), bit_count))
    fields = ((frame_number & 0xFFFF).to_bytes(2, "big") + tile_index.to_bytes(2, "big")
              + bit_count.to_bytes(2, "big") + (session & 0xFFFF).to_bytes(2, "big"))
    return chip_frame(addresses, VIDEO, mode, sequence, fields, data)


def auxiliary_packet(addresses, sequence, data, session=0):
    fields = len(data).to_bytes(2, "big") + bytes(4) + (session & 0xFFFF).to_bytes(2, "big")
    return chip_frame(addresses, AUXILIARY, 0, sequence, fields, data)


def ack_packet(addresses, sequence, status, tag, address, write, value, session=0):
    fields = (tag.to_bytes(2, "big") + bytes([address & 0xFF, 1 if write else 0])
              + (session & 0xFFFF).to_bytes(2, "big") + (value & 0xFFFFFFFF).to_bytes(4, "big"))
    return chip_frame(addresses, ACK, status, sequence, fields)


def lost_packet(addresses, sequence, lost_sequence, session=0):
    fields = (lost_sequence & 0xFFFF).to_bytes(2, "big") + bytes(4) + (session & 0xFFFF).to_bytes(2, "big")
    return chip_frame(addresses, LOST, 0, sequence, fields)


def frame_charge(frame_length, overhead=24):
    """Bytes a frame is charged to the bucket."""
    return max(frame_length, MIN_FRAME) + overhead


# PARSING WHAT THE CHIP SENDS

Packet = collections.namedtuple("Packet", [
    "type", "sequence", "mode", "frame_number", "tile_index", "bit_count", "payload",
    "status", "tag", "address", "write", "value", "lost_sequence", "dst_mac", "src_mac",
    "src_ip", "dst_ip", "src_port", "dst_port", "session"])


def total_length(frame):
    """Bytes the frame should have from its IPv4 total length, or None if it is too short to say."""
    if len(frame) < 18:
        return None
    return 14 + int.from_bytes(frame[16:18], "big")


def parse_packet(frame, sessions=True):
    """Checks a frame as the chip must send it and returns its fields.

    Raises ValueError for any header field, length or unused byte that is wrong. Without
    sessions the frame is checked as release 1.0.3 sends it, with the session bytes unused.
    """
    frame = bytes(frame)
    if len(frame) < HEADER_BYTES:
        raise ValueError("frame of %d bytes is shorter than the header" % len(frame))
    ip = frame[14:34]
    udp = frame[34:42]
    checks = [
        (int.from_bytes(frame[12:14], "big") == ETHERTYPE_IPV4, "EtherType"),
        (ip[0] == 0x45, "IPv4 version and header length"),
        (ip[1] == 0, "IPv4 type of service"),
        (int.from_bytes(ip[2:4], "big") == len(frame) - 14, "IPv4 total length"),
        (ip[4:6] == bytes(2), "IPv4 identification"),
        (int.from_bytes(ip[6:8], "big") == FLAGS_DF, "IPv4 flags"),
        (ip[8] == TTL, "IPv4 TTL"),
        (ip[9] == PROTOCOL_UDP, "IPv4 protocol"),
        (ipv4_checksum(ip) == 0, "IPv4 header checksum"),
        (int.from_bytes(udp[4:6], "big") == len(frame) - 34, "UDP length"),
        (udp[6:8] == bytes(2), "UDP checksum"),
    ]
    for good, name in checks:
        if not good:
            raise ValueError("bad " + name)

    packet_type = frame[42]
    byte43 = frame[43]
    rest = frame[46:56]
    payload = frame[56:]
    fields = dict(type=packet_type, sequence=int.from_bytes(frame[44:46], "big"), mode=None,
                  frame_number=None, tile_index=None, bit_count=None, payload=payload, status=None,
                  tag=None, address=None, write=None, value=None, lost_sequence=None,
                  dst_mac=int.from_bytes(frame[0:6], "big"), src_mac=int.from_bytes(frame[6:12], "big"),
                  src_ip=int.from_bytes(ip[12:16], "big"), dst_ip=int.from_bytes(ip[16:20], "big"),
                  src_port=int.from_bytes(udp[0:2], "big"), dst_port=int.from_bytes(udp[2:4], "big"),
                  session=0)

    def word(offset):
        return int.from_bytes(rest[offset - 46:offset - 44], "big")

    def unused(start, end, what):
        if any(rest[start - 46:end - 46]):
            raise ValueError("unused bytes %d to %d of %s packet not zero" % (start, end - 1, what))

    if packet_type == VIDEO:
        fields.update(mode=byte43, frame_number=word(46), tile_index=word(48), bit_count=word(50))
        unused(54, 56, "video")
        if byte43 > 2:
            raise ValueError("video mode %d" % byte43)
        if fields["tile_index"] >= 6144:
            raise ValueError("tile index %d" % fields["tile_index"])
        if len(payload) != (fields["bit_count"] + 7) // 8:
            raise ValueError("video payload of %d bytes for %d bits" % (len(payload), fields["bit_count"]))
    elif packet_type == AUXILIARY:
        fields.update(value=word(46))
        unused(48, 52, "auxiliary")
        unused(54, 56, "auxiliary")
        if byte43 or not 1 <= len(payload) <= 1024 or word(46) != len(payload):
            raise ValueError("auxiliary count %d for %d bytes" % (word(46), len(payload)))
    elif packet_type == ACK:
        fields.update(status=byte43, tag=word(46), address=rest[2], write=bool(rest[3]),
                      value=int.from_bytes(rest[6:10], "big"))
        if byte43 > 1 or rest[3] > 1 or payload:
            raise ValueError("bad ack")
    elif packet_type == LOST:
        fields.update(lost_sequence=word(46))
        unused(48, 52, "lost")
        unused(54, 56, "lost")
        if byte43 or payload:
            raise ValueError("bad lost packet")
    else:
        raise ValueError("packet type 0x%02x" % packet_type)

    # the session is at 50 in an ack and at 52 in every other packet
    session_at = 50 if packet_type == ACK else 52
    if sessions:
        fields.update(session=word(session_at))
    else:
        unused(session_at, session_at + 2, "release 1.0.3")
    return Packet(**fields)


# REQUESTS TO THE CHIP

def request_frame(addresses, request_type, byte43, fields, host_mac=None, host_ip=None, host_port=None):
    """A request as a host sends it, padded by its MAC to 60 bytes."""
    body = bytes([request_type, byte43]) + bytes(fields)
    frame = ethernet_ipv4_udp(addresses.src_mac, addresses.dst_mac if host_mac is None else host_mac,
                              addresses.dst_ip if host_ip is None else host_ip, addresses.src_ip,
                              addresses.dst_port if host_port is None else host_port,
                              addresses.config_port, body)
    return frame + bytes(max(0, MIN_FRAME - len(frame)))


def write_request(addresses, tag, address, data, **host):
    fields = tag.to_bytes(2, "big") + bytes([address, 0]) + (data & 0xFFFFFFFF).to_bytes(4, "big")
    return request_frame(addresses, WRITE, 0, fields, **host)


def read_request(addresses, tag, address, **host):
    return request_frame(addresses, READ, 0, tag.to_bytes(2, "big") + bytes([address, 0]), **host)


def nack_request(addresses, first, second=None, session=None, **host):
    """A NACK of one or two numbers, 50 bytes with its session. Without one it is release 1.0.3's."""
    count = 1 if second is None else 2
    fields = first.to_bytes(2, "big") + (0 if second is None else second).to_bytes(2, "big")
    if session is not None:
        fields += (session & 0xFFFF).to_bytes(2, "big")
    return request_frame(addresses, NACK, count, fields, **host)


Request = collections.namedtuple("Request", ["kind", "tag", "address", "data", "sequences", "session"],
                                 defaults=(None,))
IGNORED = "ignored"
BAD = "bad"


def _check_byte(position, byte, addresses):
    """'silent' or 'bad' when the byte at position fails its check, else None."""
    if position < 6:
        return "silent" if byte != addresses.src_mac.to_bytes(6, "big")[position] else None
    expected = {12: 0x08, 13: 0x00, 14: 0x45, 23: PROTOCOL_UDP}
    if position in expected:
        return "bad" if byte != expected[position] else None
    if 30 <= position < 34:
        return "bad" if byte != addresses.src_ip.to_bytes(4, "big")[position - 30] else None
    if position in (36, 37):
        return "silent" if byte != addresses.config_port.to_bytes(2, "big")[position - 36] else None
    return None


def parse_request(frame, addresses, error_bytes=(), sessions=True):
    """What the receive path makes of one received frame.

    error_bytes holds the positions at which rx_er was high. Returns
    (IGNORED, None), (BAD, reason) or (kind, Request) with kind WRITE, READ or NACK.
    Without sessions a NACK is read as release 1.0.3 reads it, 46 or 48 bytes and no session.
    """
    frame = bytes(frame)
    errors = set(error_bytes)
    kind = None
    for position, byte in enumerate(frame):
        if position in errors:
            return BAD, "rx_er at byte %d" % position
        verdict = _check_byte(position, byte, addresses)
        if verdict == "silent":
            return IGNORED, None
        if verdict == "bad":
            return BAD, "byte %d is 0x%02x" % (position, byte)
        if position == 42:
            kind = byte
            if kind not in (WRITE, READ, NACK):
                return BAD, "request type 0x%02x" % byte
        if position == 43 and kind == NACK and byte not in (1, 2):
            return BAD, "NACK count %d" % byte
    if kind is None:
        return BAD, "frame of %d bytes" % len(frame)
    if kind != NACK:
        needed = REQUEST_LENGTH[kind]
    elif sessions:
        needed = NACK_LENGTH
    else:
        needed = NACK_LENGTH_1_0_3[frame[43]]
    if len(frame) < needed:
        return BAD, "frame of %d bytes, %d needed" % (len(frame), needed)
    tag = int.from_bytes(frame[44:46], "big")
    if kind == NACK:
        sequences = [tag] if frame[43] == 1 else [tag, int.from_bytes(frame[46:48], "big")]
        session = int.from_bytes(frame[48:50], "big") if sessions else None
        return NACK, Request(NACK, None, None, None, sequences, session)
    data = int.from_bytes(frame[48:52], "big") if kind == WRITE else None
    return kind, Request(kind, tag, frame[46], data, None)


# REGISTERS

REGISTER_NAMES = (
    "ID", "CONTROL", "STATUS", "BIST_FAIL", "LINK_RATE", "BUCKET_DEPTH", "FRAME_OVERHEAD",
    "REFRESH_SLICE", "DST_MAC_HI", "DST_MAC_LO", "SRC_MAC_HI", "SRC_MAC_LO", "SRC_IP", "DST_IP",
    "UDP_PORTS", "CONFIG_PORT", "FRAME_COUNT", "TILES_EXACT", "TILES_FALLBACK", "TILES_DEFERRED",
    "OVERRUNS", "VIDEO_ERRORS", "RX_ERRORS", "AUX_DROPS", "NACKS", "NACKS_DROPPED", "LOST",
    "BUCKET_LEVEL", "STRIP_CYCLES", "STRIP_CYCLES_MAX", "STRIP_DROPS", "SESSION")
REGISTER_NAMES_1_0_3 = REGISTER_NAMES[:-1]
ADDRESS = {name: n for n, name in enumerate(REGISTER_NAMES)}

RESET_VALUES = {
    "ID": 0x5A4B0001, "CONTROL": 0, "LINK_RATE": 0x00008000, "BUCKET_DEPTH": 12288,
    "FRAME_OVERHEAD": 24, "REFRESH_SLICE": 64, "DST_MAC_HI": 0x0000FFFF,
    "DST_MAC_LO": 0xFFFFFFFF, "SRC_MAC_HI": 0x00000200, "SRC_MAC_LO": 0x00000001,
    "SRC_IP": 0xC0A8010A, "DST_IP": 0xC0A80101, "UDP_PORTS": 0x138C138C, "CONFIG_PORT": 0x0000138D,
}

# writable registers: (mask of the stored bits, largest value stored)
WRITABLE = {
    "CONTROL": (0x1, None), "LINK_RATE": (0xFFFFFFFF, None), "BUCKET_DEPTH": (0xFFFF, 12288),
    "FRAME_OVERHEAD": (0xFF, 255), "REFRESH_SLICE": (0x1FFF, 6144), "DST_MAC_HI": (0xFFFF, None),
    "DST_MAC_LO": (0xFFFFFFFF, None), "SRC_MAC_HI": (0xFFFF, None), "SRC_MAC_LO": (0xFFFFFFFF, None),
    "SRC_IP": (0xFFFFFFFF, None), "DST_IP": (0xFFFFFFFF, None), "UDP_PORTS": (0xFFFFFFFF, None),
    "CONFIG_PORT": (0xFFFF, None), "SESSION": (0xFFFF, None),
}


class Registers:
    """The register file as the acknowledgements see it.

    Read-only registers other than ID hold whatever the test sets in `status`.
    A write of CONTROL returns its start bits in `started` for the caller to act on.
    Without sessions 0x1F is unused, as in release 1.0.3.
    """

    def __init__(self, sessions=True):
        self.names = REGISTER_NAMES if sessions else REGISTER_NAMES_1_0_3
        self.stored = {name: RESET_VALUES.get(name, 0) for name in self.names}
        self.started = []

    def value(self, address):
        if address >= len(self.names):
            return 0
        return self.stored[self.names[address]]

    def session(self):
        return self.stored.get("SESSION", 0)

    def set_status(self, name, value):
        """Sets a read-only register, as the hardware behind it would."""
        if name in WRITABLE or name == "ID":
            raise KeyError("%s is not a status register" % name)
        self.stored[name] = value & 0xFFFFFFFF

    def access(self, write, address, data=0):
        """(status, value after the access) of one request."""
        if address >= len(self.names):
            return STATUS_BAD_ADDRESS, 0
        name = self.names[address]
        if not write:
            return STATUS_DONE, self.stored[name]
        if name not in WRITABLE:
            return STATUS_BAD_ADDRESS, self.stored[name]
        mask, limit = WRITABLE[name]
        data &= 0xFFFFFFFF
        if limit is not None and data > limit:
            data = limit
        self.stored[name] = data & mask
        if name == "CONTROL":
            self.started = [flag for bit, flag in ((1, "soft_reset_video"), (2, "soft_reset_link"),
                                                   (3, "full_refresh")) if data >> bit & 1]
        return STATUS_DONE, self.stored[name]

    def acknowledge(self, request, sequence, addresses=None):
        """Carries out a write or read request and returns its acknowledgement frame."""
        status, value = self.access(request.kind == WRITE, request.address, request.data or 0)
        if addresses is None:
            addresses = Addresses.from_registers(self)
        return ack_packet(addresses, sequence, status, request.tag, request.address,
                          request.kind == WRITE, value, self.session())
