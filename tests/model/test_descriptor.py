import struct

import pytest

from qfmodel.descriptor import Descriptor, Slot

from util import slot, string_slot, text_desc


def sample():
    desc = text_desc(project=(0, 2, 63), separator=b"|", terminator=b"\n", quote=b"'",
                     quoting=True, truth=(1 << 255) | 0x5A,
                     slots=[string_slot(4, "<=", b"abc"), slot(9, ">", "decimal", scale=2,
                                                                key=0x8000000000001250)])
    desc.port = 2
    desc.dst_mac = bytes.fromhex("021000000001")
    desc.dst_ip = bytes([10, 0, 1, 1])
    desc.dst_port = 5000
    desc.src_port = 4000
    return desc


def test_layout():
    raw = sample().encode()
    assert len(raw) == 448
    assert raw[0:6] == bytes([0, 2, ord("|"), ord("\n"), ord("'"), 1])
    assert raw[6:8] == b"\0\0"
    assert raw[8:14] == bytes.fromhex("021000000001")
    assert raw[14:16] == b"\0\0"
    assert raw[16:20] == bytes([10, 0, 1, 1])
    assert struct.unpack("<HH", raw[20:24]) == (5000, 4000)
    assert int.from_bytes(raw[24:56], "little") == (1 << 255) | 0x5A
    assert int.from_bytes(raw[56:64], "little") == (1 << 0) | (1 << 2) | (1 << 63)
    first = raw[64:112]
    assert first[0:4] == bytes([4, 5, 0, 3])
    assert first[4:8] == b"\0\0\0\0"
    assert first[16:19] == b"abc"
    second = raw[112:160]
    assert second[0:4] == bytes([9, 4, 1, 2])
    assert int.from_bytes(second[8:16], "little") == 0x8000000000001250
    assert raw[160:] == bytes(448 - 160)


def test_roundtrip():
    raw = sample().encode()
    assert Descriptor.decode(raw).encode() == raw


def test_sample_valid():
    assert sample().valid()


def refused(change):
    desc = sample()
    change(desc)
    return not desc.valid()


def set_slot(index, **fields):
    def change(desc):
        for name, value in fields.items():
            setattr(desc.slots[index], name, value)
    return change


@pytest.mark.parametrize("change", [
    lambda desc: setattr(desc, "format", 2),
    lambda desc: setattr(desc, "port", 4),
    set_slot(0, op=7),
    set_slot(0, type=7),
    set_slot(0, type=3),
    set_slot(1, type=6),
    set_slot(0, column=64),
    set_slot(1, scale=16),
    set_slot(0, scale=33),
    lambda desc: setattr(desc, "quote", desc.separator),
    lambda desc: setattr(desc, "quote", desc.terminator),
    lambda desc: setattr(desc, "separator", desc.terminator),
])
def test_refused(change):
    assert refused(change)


def test_columnar_with_text_types_refused():
    for type_code in (1, 2):
        desc = Descriptor()
        desc.format = 1
        desc.slots[0] = Slot(column=0, op=1, type=type_code)
        assert not desc.valid()


def test_columnar_types_accepted():
    for type_code in (0, 3, 4, 5, 6):
        desc = Descriptor()
        desc.format = 1
        desc.slots[0] = Slot(column=0, op=1, type=type_code)
        assert desc.valid()


def test_quote_equal_separator_allowed_without_quoting():
    desc = sample()
    desc.quoting = False
    desc.quote = desc.separator
    assert desc.valid()


def test_limits_accepted():
    desc = sample()
    desc.port = 3
    desc.slots[0] = string_slot(63, ">=", b"x" * 32)
    desc.slots[1] = slot(0, "!=", "decimal", scale=15)
    assert desc.valid()
