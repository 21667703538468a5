HEADER_BYTES = 16
ROW_DATA_MAX = 1456
PAYLOAD_MAX = HEADER_BYTES + ROW_DATA_MAX
NO_ROW = 0xFFFF

FLAG_END = 1
FLAG_ERROR = 2

ERR_ABORT_LINK = 16
ERR_ABORT_PORT = 18
ERR_ABORT_RESET = 19


def encode_header(tag, lane, flags, seq, first_offset, row_count, error, size):
    return (tag.to_bytes(2, "little") + bytes([lane, flags])
            + seq.to_bytes(4, "little") + first_offset.to_bytes(2, "little")
            + row_count.to_bytes(2, "little") + bytes([error, 0])
            + size.to_bytes(2, "little"))


def decode_header(payload):
    if len(payload) < HEADER_BYTES:
        raise ValueError("payload of %d bytes has no result header" % len(payload))
    return {
        "tag": int.from_bytes(payload[0:2], "little"),
        "lane": payload[2],
        "flags": payload[3],
        "seq": int.from_bytes(payload[4:8], "little"),
        "first_offset": int.from_bytes(payload[8:10], "little"),
        "row_count": int.from_bytes(payload[10:12], "little"),
        "error": payload[12],
        "reserved": payload[13],
        "size": int.from_bytes(payload[14:16], "little"),
    }


def describe_header(payload):
    head = decode_header(payload)
    flags = "+".join(name for bit, name in ((FLAG_END, "END"), (FLAG_ERROR, "ERROR"))
                     if head["flags"] & bit) or "-"
    first = "none" if head["first_offset"] == NO_ROW else str(head["first_offset"])
    return ("tag %04x lane %d seq %d flags %s first %s rows %d code %d bytes %d"
            % (head["tag"], head["lane"], head["seq"], flags, first,
               head["row_count"], head["error"], head["size"]))


def build_datagrams(tag, lane, rows, error=0):
    # A datagram is closed as soon as it holds 1,456 bytes, so row data of an exact
    # multiple of 1,456 bytes is followed by an empty END datagram.
    stream = b"".join(rows)
    count = len(stream) // ROW_DATA_MAX + 1
    first = [NO_ROW] * count
    starts = [0] * count
    offset = 0
    for row in rows:
        # a row without bytes starts nowhere and is not counted
        if row:
            index, position = divmod(offset, ROW_DATA_MAX)
            if first[index] == NO_ROW:
                first[index] = position
            starts[index] += 1
        offset += len(row)

    payloads = []
    for index in range(count):
        piece = stream[index * ROW_DATA_MAX:(index + 1) * ROW_DATA_MAX]
        flags = 0
        code = 0
        if index == count - 1:
            flags = FLAG_END
            if error:
                flags |= FLAG_ERROR
                code = error
        header = encode_header(tag, lane, flags, index, first[index], starts[index],
                               code, len(piece))
        payloads.append(header + piece)
    return payloads


def abort_datagram(tag, lane, seq, code):
    return encode_header(tag, lane, FLAG_END | FLAG_ERROR, seq, NO_ROW, 0, code, 0)
