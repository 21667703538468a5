import struct

from qfmodel.datagram import abort_datagram, build_datagrams

from util import run


def header(payload):
    tag, lane, flags, seq, first, count, error, zero, size = struct.unpack("<HBBIHHBBH",
                                                                          payload[:16])
    return {"tag": tag, "lane": lane, "flags": flags, "seq": seq, "first": first,
            "count": count, "error": error, "zero": zero, "size": size}


def check_stream(payloads, rows, tag, lane):
    stream = b"".join(rows)
    assert b"".join(payload[16:] for payload in payloads) == stream
    starts = []
    position = 0
    for row in rows:
        starts.append(position)
        position += len(row)
    for index, payload in enumerate(payloads):
        fields = header(payload)
        begin = 1456 * index
        inside = [start - begin for start in starts if begin <= start < begin + 1456]
        assert fields["tag"] == tag
        assert fields["lane"] == lane
        assert fields["seq"] == index
        assert fields["zero"] == 0
        assert fields["size"] == len(payload) - 16
        assert fields["count"] == len(inside)
        assert fields["first"] == (inside[0] if inside else 0xFFFF)
        last = index == len(payloads) - 1
        assert fields["flags"] & 1 == (1 if last else 0)
        if not last:
            assert fields["size"] == 1456
        assert len(payload) <= 1472


def test_one_short_datagram():
    rows = [b"a,b\n", b"cc\n"]
    payloads = build_datagrams(0x0101, 3, rows)
    assert len(payloads) == 1
    assert header(payloads[0]) == {"tag": 0x0101, "lane": 3, "flags": 1, "seq": 0, "first": 0,
                                   "count": 2, "error": 0, "zero": 0, "size": 7}
    assert payloads[0][16:] == b"a,b\ncc\n"


def test_no_rows_empty_end():
    payloads = build_datagrams(7, 0, [])
    assert len(payloads) == 1
    assert header(payloads[0]) == {"tag": 7, "lane": 0, "flags": 1, "seq": 0, "first": 0xFFFF,
                                   "count": 0, "error": 0, "zero": 0, "size": 0}
    assert len(payloads[0]) == 16


def test_row_continues_over_several_datagrams():
    rows = [b"x" * 4000]
    payloads = build_datagrams(0xBEEF, 5, rows)
    assert [header(payload)["size"] for payload in payloads] == [1456, 1456, 1088]
    assert [header(payload)["first"] for payload in payloads] == [0, 0xFFFF, 0xFFFF]
    assert [header(payload)["count"] for payload in payloads] == [1, 0, 0]
    check_stream(payloads, rows, 0xBEEF, 5)


def test_first_row_offset_in_later_datagram():
    rows = [b"a" * 1000, b"b" * 1000, b"c" * 100, b"d" * 10]
    payloads = build_datagrams(1, 1, rows)
    assert len(payloads) == 2
    assert header(payloads[1])["first"] == 2000 - 1456
    assert header(payloads[1])["count"] == 2
    check_stream(payloads, rows, 1, 1)


def test_row_starting_at_datagram_start():
    rows = [b"a" * 1456, b"b" * 10]
    payloads = build_datagrams(2, 2, rows)
    assert header(payloads[1])["first"] == 0
    check_stream(payloads, rows, 2, 2)


def test_exact_multiple_ends_with_empty_datagram():
    rows = [b"r" * 728, b"s" * 728, b"t" * 1456]
    payloads = build_datagrams(3, 4, rows)
    assert [header(payload)["size"] for payload in payloads] == [1456, 1456, 0]
    assert header(payloads[-1])["flags"] == 1
    assert header(payloads[-1])["first"] == 0xFFFF
    check_stream(payloads, rows, 3, 4)


def test_many_small_rows():
    rows = [b"%d\n" % index for index in range(2000)]
    payloads = build_datagrams(0xFFFF, 7, rows)
    check_stream(payloads, rows, 0xFFFF, 7)
    assert sum(header(payload)["count"] for payload in payloads) == 2000


def test_error_datagram_carries_rows_and_code():
    rows = [b"a\n", b"b\n"]
    payloads = build_datagrams(9, 1, rows, error=6)
    assert len(payloads) == 1
    fields = header(payloads[0])
    assert fields["flags"] == 3
    assert fields["error"] == 6
    assert payloads[0][16:] == b"a\nb\n"


def test_error_without_rows():
    payloads = build_datagrams(9, 1, [], error=1)
    fields = header(payloads[0])
    assert fields["flags"] == 3
    assert fields["error"] == 1
    assert fields["size"] == 0
    assert fields["first"] == 0xFFFF


def test_error_after_several_datagrams():
    rows = [b"q" * 1000] * 4
    payloads = build_datagrams(9, 1, rows, error=5)
    assert [header(payload)["flags"] for payload in payloads] == [0, 0, 3]
    assert [header(payload)["error"] for payload in payloads] == [0, 0, 5]
    check_stream(payloads, rows, 9, 1)


def test_abort_datagram():
    for code in (16, 18, 19):
        payload = abort_datagram(0x1234, 6, 41, code)
        assert header(payload) == {"tag": 0x1234, "lane": 6, "flags": 3, "seq": 41,
                                   "first": 0xFFFF, "count": 0, "error": code, "zero": 0,
                                   "size": 0}
        assert len(payload) == 16


def test_text_rows_into_datagrams():
    data = b"".join(b"%04d,%s\n" % (index, b"v" * (index % 50)) for index in range(400))
    result = run(data, project=(0, 1))
    payloads = build_datagrams(0x0042, 0, result.rows)
    assert b"".join(payload[16:] for payload in payloads) == data
    check_stream(payloads, result.rows, 0x0042, 0)
