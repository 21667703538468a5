import zlib

TYPE_DATA = 1
TYPE_OPEN = 2
TYPE_END = 3
TYPE_CTRL = 4
FRAME_TYPES = {"DATA": TYPE_DATA, "OPEN": TYPE_OPEN, "END": TYPE_END, "CTRL": TYPE_CTRL}

PAYLOAD_MAX = 512
CREDIT_UNIT = 64
CREDIT_UNITS = 64

RET_SYNC = 0xA53C
RET_BITS = 96
STATE_TRAINING = 0
STATE_UP = 1
LANE_STATES = {0: "IDLE", 1: "OPEN", 2: "DONE", 3: "ERROR", 4: "ABORTED", 5: "REFUSED"}
LANE_STATE_CODES = {name: code for code, name in LANE_STATES.items()}


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def credit_units(length):
    return max(1, (length + CREDIT_UNIT - 1) // CREDIT_UNIT)


def frame_charge(frame_type, length):
    return credit_units(length) if frame_type == TYPE_DATA else 0


def frame_bytes(frame_type, lane, tag, seq, epoch, payload=b""):
    payload = bytes(payload)
    if len(payload) > PAYLOAD_MAX:
        raise ValueError("payload of %d bytes exceeds %d" % (len(payload), PAYLOAD_MAX))
    header0 = (frame_type & 0xF) | ((lane & 7) << 4) | (len(payload) << 8) | ((epoch & 0xFF) << 24)
    header1 = (seq & 0xFFFF) | ((tag & 0xFFFF) << 16)
    body = header0.to_bytes(4, "little") + header1.to_bytes(4, "little")
    body += payload.ljust((len(payload) + 3) & ~3, b"\0")
    return body + crc32(body).to_bytes(4, "little")


def frame_words(frame_type, lane, tag, seq, epoch, payload=b""):
    raw = frame_bytes(frame_type, lane, tag, seq, epoch, payload)
    return [int.from_bytes(raw[i:i + 4], "little") for i in range(0, len(raw), 4)]


def parse_frame(words):
    raw = b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words)
    problems = []
    if len(raw) < 12:
        return {"problems": ["frame of %d words is too short" % len(words)]}
    header0 = int.from_bytes(raw[0:4], "little")
    header1 = int.from_bytes(raw[4:8], "little")
    frame = {
        "type": header0 & 0xF,
        "lane": (header0 >> 4) & 7,
        "length": (header0 >> 8) & 0x3FF,
        "epoch": header0 >> 24,
        "seq": header1 & 0xFFFF,
        "tag": header1 >> 16,
    }
    if header0 & 0x80 or (header0 >> 18) & 0x3F:
        problems.append("reserved header bits set")
    if frame["type"] not in FRAME_TYPES.values():
        problems.append("invalid type %d" % frame["type"])
    if frame["length"] > PAYLOAD_MAX:
        problems.append("length %d exceeds %d" % (frame["length"], PAYLOAD_MAX))
    padded = (frame["length"] + 3) & ~3
    if len(raw) != 8 + padded + 4:
        problems.append("frame has %d words, length %d needs %d"
                        % (len(words), frame["length"], (8 + padded + 4) // 4))
    frame["payload"] = raw[8:8 + frame["length"]]
    frame["crc"] = int.from_bytes(raw[-4:], "little")
    frame["crc_ok"] = crc32(raw[:-4]) == frame["crc"]
    if not frame["crc_ok"]:
        problems.append("bad CRC")
    frame["problems"] = problems
    return frame


def ret_crc8(message):
    # Bits [87:16] are taken as nine bytes in ascending order, bits [23:16] first.
    # Each byte enters MSB first (bit 23 before bit 16), although the wire sends the
    # message LSB first. Polynomial 0x07, initial 0xFF, no reflection, no final xor.
    crc = 0xFF
    for index in range(9):
        byte = (message >> (16 + 8 * index)) & 0xFF
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def encode_return(epoch, ack, nak, link_state, lane, units, tag, lane_state, cause):
    message = (RET_SYNC | ((epoch & 0xFF) << 16) | ((ack & 0xFFFF) << 24)
               | ((1 if nak else 0) << 40) | ((link_state & 3) << 41)
               | ((lane & 7) << 44) | ((units & 0xFFFF) << 48) | ((tag & 0xFFFF) << 64)
               | ((lane_state & 7) << 80) | ((cause & 0x1F) << 83))
    return message | (ret_crc8(message) << 88)


def decode_return(message):
    fields = {
        "sync": message & 0xFFFF,
        "epoch": (message >> 16) & 0xFF,
        "ack": (message >> 24) & 0xFFFF,
        "nak": (message >> 40) & 1,
        "link_state": (message >> 41) & 3,
        "lane": (message >> 44) & 7,
        "units": (message >> 48) & 0xFFFF,
        "tag": (message >> 64) & 0xFFFF,
        "lane_state": (message >> 80) & 7,
        "cause": (message >> 83) & 0x1F,
        "crc": (message >> 88) & 0xFF,
    }
    fields["ok"] = (fields["sync"] == RET_SYNC and fields["crc"] == ret_crc8(message)
                    and not (message >> 43) & 1 and not (message >> 47) & 1)
    return fields


def return_bits(message):
    return [(message >> bit) & 1 for bit in range(RET_BITS)]


def taken_returns(bits):
    # A message counts only when the sync word of the next one follows it directly. A
    # message cut by a link reset or a stopped clock is followed by a constant pair instead.
    value = sum(bit << index for index, bit in enumerate(bits))
    taken = []
    for start in range(len(bits) - RET_BITS - 15):
        window = value >> start
        if (window >> RET_BITS) & 0xFFFF != RET_SYNC or window & 0xFFFF != RET_SYNC:
            continue
        fields = decode_return(window & ((1 << RET_BITS) - 1))
        if fields["ok"]:
            taken.append((start, fields))
    return taken
