import struct
import zlib

import pytest

from qfmodel import ether
from qfmodel.datagram import abort_datagram, build_datagrams

DST_MAC = bytes.fromhex("021000000001")
DST_IP = bytes([10, 0, 1, 1])
CARD_IP = bytes([10, 0, 0, 2])


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def udp_sum(src, dst, segment):
    pseudo = src + dst + bytes([0, 17]) + struct.pack("!H", len(segment))
    return ones_sum(pseudo + segment)


def frame(port, payload, ip_id=0):
    return ether.build_frame(port, DST_MAC, DST_IP, 5000, 4000, payload, ip_id)


@pytest.mark.parametrize("port", range(4))
def test_frame_layout(port):
    payload = build_datagrams(0x0101, 3, [b"a,b\n"])[0]
    raw = frame(port, payload, ip_id=7)
    body, fcs = raw[:-4], raw[-4:]
    assert fcs == struct.pack("<I", zlib.crc32(body))
    assert body[0:6] == DST_MAC
    assert body[6:12] == bytes([2, 0, 0, 0, 0, port])
    assert body[12:14] == b"\x08\x00"
    ip = body[14:34]
    assert ip[0] == 0x45
    assert ip[1] == 0
    assert struct.unpack("!H", ip[2:4])[0] == 20 + 8 + len(payload)
    assert struct.unpack("!H", ip[4:6])[0] == 7
    assert struct.unpack("!H", ip[6:8])[0] == 0x4000
    assert ip[8] == 64
    assert ip[9] == 17
    assert ip[12:16] == CARD_IP
    assert ip[16:20] == DST_IP
    assert ones_sum(ip) == 0xFFFF
    udp = body[34:34 + 8 + len(payload)]
    assert struct.unpack("!HHH", udp[:6]) == (4000, 5000, 8 + len(payload))
    assert udp[8:] == payload
    assert udp_sum(CARD_IP, DST_IP, udp) == 0xFFFF
    assert struct.unpack("!H", udp[6:8])[0] != 0


def test_header_only_datagram_padded():
    payload = abort_datagram(1, 2, 0, 16)
    raw = frame(0, payload)
    assert len(raw) == 64
    body = raw[:-4]
    assert body[58:60] == b"\0\0"
    assert struct.unpack("!H", body[38:40])[0] == 8 + 16
    assert struct.unpack("!H", body[16:18])[0] == 20 + 8 + 16
    assert raw[-4:] == struct.pack("<I", zlib.crc32(body))


def test_largest_datagram():
    payload = build_datagrams(5, 0, [b"z" * 1456, b"y"])[0]
    assert len(payload) == 1472
    raw = frame(1, payload)
    assert len(raw) == 14 + 20 + 8 + 1472 + 4
    assert struct.unpack("!H", raw[16:18])[0] == 1500


def test_ip_identification_wraps():
    raw = frame(0, abort_datagram(1, 2, 0, 16), ip_id=0x10000 + 5)
    assert struct.unpack("!H", raw[18:20])[0] == 5


def test_udp_checksum_zero_sent_as_ffff():
    # choose the last two payload bytes so that the one's complement sum is 0xFFFF
    header = abort_datagram(1, 2, 0, 16)
    base = header + b"\0\0"
    segment = struct.pack("!HHHH", 4000, 5000, 8 + len(base), 0) + base
    partial = udp_sum(CARD_IP, DST_IP, segment)
    fill = (0xFFFF - partial) % 0xFFFF
    payload = header + struct.pack("!H", fill)
    segment = struct.pack("!HHHH", 4000, 5000, 8 + len(payload), 0) + payload
    assert udp_sum(CARD_IP, DST_IP, segment) == 0xFFFF
    raw = frame(2, payload)
    assert raw[40:42] == b"\xff\xff"


def test_checksum_helpers():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ether.ip_checksum(header) == 0xB861
    assert ether.fcs(b"123456789") == struct.pack("<I", 0xCBF43926)


def test_parse_frame_accepts_built_frame():
    raw = frame(3, build_datagrams(0x0101, 3, [b"x\n"])[0], ip_id=9)
    parsed = ether.parse_frame(raw, port=3)
    assert not parsed.get("problems")


def test_parse_frame_rejects_bad_fcs():
    raw = bytearray(frame(3, build_datagrams(0x0101, 3, [b"x\n"])[0]))
    raw[-1] ^= 1
    assert ether.parse_frame(bytes(raw), port=3).get("problems")
