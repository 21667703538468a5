import random
import struct
import zlib

import pytest

from qfmodel import link


def frame_reference(kind, lane, tag, seq, epoch, payload):
    word0 = kind | (lane << 4) | (len(payload) << 8) | (epoch << 24)
    word1 = seq | (tag << 16)
    body = struct.pack("<II", word0, word1) + payload + bytes(-len(payload) % 4)
    return body + struct.pack("<I", zlib.crc32(body))


@pytest.mark.parametrize("kind, lane, tag, seq, epoch, length", [
    (1, 0, 0x0000, 0, 0, 0),
    (1, 7, 0xFFFF, 0xFFFF, 0xFF, 512),
    (1, 3, 0x0101, 17, 2, 1),
    (1, 5, 0x1234, 40000, 9, 511),
    (2, 2, 0xABCD, 3, 1, 448),
    (3, 6, 0x0F0F, 65535, 4, 0),
    (4, 0, 0, 1, 0, 1),
])
def test_frame_bytes_and_crc(kind, lane, tag, seq, epoch, length):
    payload = bytes(random.Random(length).randrange(256) for _ in range(length))
    expected = frame_reference(kind, lane, tag, seq, epoch, payload)
    assert link.frame_bytes(kind, lane, tag, seq, epoch, payload) == expected
    words = link.frame_words(kind, lane, tag, seq, epoch, payload)
    assert words == list(struct.unpack("<%dI" % (len(expected) // 4), expected))


def test_crc_is_zlib():
    data = bytes(range(256)) * 3
    assert link.crc32(data) == zlib.crc32(data)
    assert link.crc32(b"123456789") == 0xCBF43926


def test_parse_frame_roundtrip():
    payload = b"hello, link"
    words = link.frame_words(1, 4, 0x0202, 99, 3, payload)
    parsed = link.parse_frame(words)
    assert parsed["crc_ok"]
    assert (parsed["type"], parsed["lane"], parsed["tag"], parsed["seq"], parsed["epoch"],
            parsed["length"], parsed["payload"]) == (1, 4, 0x0202, 99, 3, len(payload), payload)


@pytest.mark.parametrize("bit", [0, 7, 31, 40, 63, 64, 100, 127])
def test_parse_frame_detects_flipped_bit(bit):
    words = link.frame_words(1, 4, 0x0202, 99, 3, b"hello, link!" * 2)
    words[bit // 32] ^= 1 << (bit % 32)
    assert not link.parse_frame(words)["crc_ok"]


@pytest.mark.parametrize("length, units", [(0, 1), (1, 1), (63, 1), (64, 1), (65, 2), (128, 2),
                                           (129, 3), (448, 7), (511, 8), (512, 8)])
def test_credit_units(length, units):
    assert link.credit_units(length) == units
    assert link.frame_charge(1, length) == units


@pytest.mark.parametrize("kind", [2, 3, 4])
def test_non_data_frames_charge_nothing(kind):
    assert link.frame_charge(kind, 448) == 0
    assert link.frame_charge(kind, 0) == 0


def test_64_frames_of_64_bytes_fill_the_window():
    assert sum(link.frame_charge(1, 64) for _ in range(64)) == 64
    assert sum(link.frame_charge(1, 65) for _ in range(32)) == 64


# return message

def crc8_reference(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def test_crc8_reference_check_value():
    assert crc8_reference(b"123456789") == 0xFB


def message_reference(epoch, ack, nak, state, lane, units, tag, lane_state, cause):
    value = (0xA53C | (epoch << 16) | (ack << 24) | (nak << 40) | (state << 41) | (lane << 44)
             | (units << 48) | (tag << 64) | (lane_state << 80) | (cause << 83))
    covered = ((value >> 16) & ((1 << 72) - 1)).to_bytes(9, "little")
    return value | (crc8_reference(covered) << 88)


@pytest.mark.parametrize("seed", range(20))
def test_return_message_fields_and_crc(seed):
    rng = random.Random(seed)
    fields = (rng.randrange(256), rng.randrange(65536), rng.randrange(2), rng.randrange(2),
              rng.randrange(8), rng.randrange(65536), rng.randrange(65536), rng.randrange(6),
              rng.randrange(20))
    expected = message_reference(*fields)
    assert link.encode_return(*fields) == expected
    assert link.ret_crc8(expected & ((1 << 88) - 1)) == expected >> 88


def test_return_message_extremes():
    for fields in [(0, 0, 0, 0, 0, 0, 0, 0, 0), (255, 65535, 1, 1, 7, 65535, 65535, 5, 31)]:
        assert link.encode_return(*fields) == message_reference(*fields)


def test_return_message_crc_changes_with_any_bit():
    base = link.encode_return(3, 100, 0, 1, 2, 40, 0x0101, 1, 0)
    for bit in range(16, 88):
        flipped = (base ^ (1 << bit)) & ((1 << 88) - 1)
        assert link.ret_crc8(flipped) != base >> 88


def cut_message(message, bit, level):
    rest = ((1 << 96) - 1) & ~((1 << bit) - 1)
    return message | rest if level else message & ~rest


def test_sync_word_followed_by_zeros_fails():
    assert not link.decode_return(link.RET_SYNC)["ok"]


@pytest.mark.parametrize("seed", range(20))
def test_message_cut_in_sync_word_or_epoch_fails(seed):
    rng = random.Random(seed)
    message = link.encode_return(rng.randrange(256), rng.randrange(65536), rng.randrange(2),
                                 rng.randrange(2), rng.randrange(8), rng.randrange(65536),
                                 rng.randrange(65536), rng.randrange(6), rng.randrange(20))
    for bit in range(16, 24):
        for level in {0, (message >> (bit - 1)) & 1}:
            cut = cut_message(message, bit, level)
            assert cut == message or not link.decode_return(cut)["ok"]


def test_message_cut_in_epoch_fails_for_every_epoch():
    for epoch in range(256):
        message = link.encode_return(epoch, 0, 0, 0, 0, 0, 0, 0, 0)
        for bit in range(16, 24):
            cut = cut_message(message, bit, 0)
            assert cut == message or not link.decode_return(cut)["ok"]


def up_message(rng, epoch, lane):
    return link.encode_return(epoch, rng.randrange(65536), rng.randrange(2), 1, lane,
                              rng.randrange(65536), rng.randrange(65536), rng.randrange(6),
                              rng.randrange(20))


@pytest.mark.parametrize("seed", range(40))
def test_cut_message_is_never_taken(seed):
    rng = random.Random(seed)
    epoch = rng.randrange(256)
    before, cut = up_message(rng, epoch, 3), up_message(rng, epoch, 4)
    after = link.encode_return((epoch + 1) & 0xFF, 0, 0, 0, 0, 0, 0, 0, 0)
    for bit in range(16, 96):
        for level in (0, 1):
            # cut, held, then the zeros that lead the first message after a link reset
            bits = (link.return_bits(before) + link.return_bits(cut)[:bit] + [level] * 40
                    + [0] * 96 + link.return_bits(after) + link.return_bits(before)[:16])
            taken = [start for start, _ in link.taken_returns(bits)]
            assert taken == [0, 96 + bit + 40 + 96], (bit, level)


def test_sync_word_is_not_met_across_a_cut():
    sync = link.return_bits(link.RET_SYNC)[:16]
    assert sync not in ([0] * 16, [1] * 16)
    # after a cut the pair holds its last bit for a while and then falls to 0
    for sent in range(1, 16):
        rest = 16 - sent
        for held in range(rest + 1):
            assert sync[sent:] != [sync[sent - 1]] * held + [0] * (rest - held), (sent, held)
    # nor does the sync word overlap itself, so a stretched one is not found again
    for shift in range(1, 16):
        assert sync[shift:] != sync[:16 - shift]


@pytest.mark.parametrize("seed", range(10))
def test_cut_in_next_sync_word_is_never_taken(seed):
    rng = random.Random(seed)
    epoch = rng.randrange(256)
    before, whole = up_message(rng, epoch, 3), up_message(rng, epoch, 4)
    after = link.encode_return((epoch + 1) & 0xFF, 0, 0, 0, 0, 0, 0, 0, 0)
    sync = link.return_bits(link.RET_SYNC)[:16]
    for sent in range(1, 16):
        for held in range(20):
            bits = (link.return_bits(before) + link.return_bits(whole) + sync[:sent]
                    + [sync[sent - 1]] * held + [0] * 96 + link.return_bits(after)
                    + link.return_bits(before)[:16])
            taken = [start for start, _ in link.taken_returns(bits)]
            assert taken == [0, 192 + sent + held + 96], (sent, held)


def test_messages_on_a_running_pair_are_taken():
    rng = random.Random(7)
    messages = [up_message(rng, 5, lane) for lane in range(8)]
    bits = [bit for message in messages for bit in link.return_bits(message)]
    taken = link.taken_returns(bits)
    assert [start for start, _ in taken] == [96 * index for index in range(7)]
    assert [fields["lane"] for _, fields in taken] == list(range(7))


def test_return_message_decode():
    message = link.encode_return(9, 1234, 1, 1, 6, 777, 0xCAFE, 3, 6)
    decoded = link.decode_return(message)
    assert (decoded["sync"], decoded["epoch"], decoded["ack"], decoded["nak"],
            decoded["link_state"], decoded["lane"], decoded["units"], decoded["tag"],
            decoded["lane_state"], decoded["cause"]) == (0xA53C, 9, 1234, 1, 1, 6, 777, 0xCAFE,
                                                         3, 6)
    assert decoded["ok"]
    assert not link.decode_return(message ^ (1 << 50))["ok"]


def test_return_bits_lsb_first():
    message = link.encode_return(1, 2, 0, 1, 3, 4, 5, 1, 0)
    bits = link.return_bits(message)
    assert len(bits) == 96
    assert bits[:16] == [(0xA53C >> bit) & 1 for bit in range(16)]
    assert sum(bit << index for index, bit in enumerate(bits)) == message
