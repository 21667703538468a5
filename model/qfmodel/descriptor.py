from qfmodel.keys import (TYPE_DATE, TYPE_DECIMAL, TYPE_DATE32, TYPE_INT32,
                          TYPE_STRING)

DESCRIPTOR_BYTES = 448
SLOT_BASE = 64
SLOT_BYTES = 48
SLOTS = 8
ERR_REFUSED = 17

FORMAT_TEXT = 0
FORMAT_COLUMNAR = 1


class Slot:
    def __init__(self, column=0, op=0, type=0, scale=0, key=0, string=b""):
        self.column = column
        self.op = op
        self.type = type
        self.scale = scale
        self.key = key
        self.string = bytes(string).ljust(32, b"\0")[:32]

    def string_constant(self):
        return self.string[:self.scale]

    def encode(self):
        raw = bytearray(SLOT_BYTES)
        raw[0] = self.column
        raw[1] = self.op
        raw[2] = self.type
        raw[3] = self.scale
        raw[8:16] = self.key.to_bytes(8, "little")
        raw[16:48] = self.string
        return bytes(raw)

    @classmethod
    def decode(cls, raw):
        return cls(raw[0], raw[1], raw[2], raw[3],
                   int.from_bytes(raw[8:16], "little"), raw[16:48])


class Descriptor:
    def __init__(self):
        self.format = FORMAT_TEXT
        self.port = 0
        self.separator = ord(",")
        self.terminator = ord("\n")
        self.quote = ord('"')
        self.quoting = False
        self.flags = 0
        self.dst_mac = bytes(6)
        self.dst_ip = bytes(4)
        self.dst_port = 0
        self.src_port = 0
        self.truth = 0
        self.mask = 0
        self.slots = [Slot() for _ in range(SLOTS)]

    def encode(self):
        raw = bytearray(DESCRIPTOR_BYTES)
        raw[0] = self.format
        raw[1] = self.port
        raw[2] = self.separator
        raw[3] = self.terminator
        raw[4] = self.quote
        raw[5] = self.flags | (1 if self.quoting else 0)
        raw[8:14] = self.dst_mac
        raw[16:20] = self.dst_ip
        raw[20:22] = self.dst_port.to_bytes(2, "little")
        raw[22:24] = self.src_port.to_bytes(2, "little")
        raw[24:56] = self.truth.to_bytes(32, "little")
        raw[56:64] = self.mask.to_bytes(8, "little")
        for index, slot in enumerate(self.slots):
            base = SLOT_BASE + SLOT_BYTES * index
            raw[base:base + SLOT_BYTES] = slot.encode()
        return bytes(raw)

    @classmethod
    def decode(cls, raw):
        if len(raw) != DESCRIPTOR_BYTES:
            raise ValueError("descriptor must be %d bytes, got %d" % (DESCRIPTOR_BYTES, len(raw)))
        desc = cls()
        desc.format = raw[0]
        desc.port = raw[1]
        desc.separator = raw[2]
        desc.terminator = raw[3]
        desc.quote = raw[4]
        desc.flags = raw[5] & 0xFE
        desc.quoting = bool(raw[5] & 1)
        desc.dst_mac = bytes(raw[8:14])
        desc.dst_ip = bytes(raw[16:20])
        desc.dst_port = int.from_bytes(raw[20:22], "little")
        desc.src_port = int.from_bytes(raw[22:24], "little")
        desc.truth = int.from_bytes(raw[24:56], "little")
        desc.mask = int.from_bytes(raw[56:64], "little")
        desc.slots = [Slot.decode(raw[SLOT_BASE + SLOT_BYTES * index:
                                      SLOT_BASE + SLOT_BYTES * (index + 1)])
                      for index in range(SLOTS)]
        return desc

    def projected_columns(self):
        return [column for column in range(64) if (self.mask >> column) & 1]

    def problems(self):
        found = []
        if self.format > 1:
            found.append("format %d" % self.format)
        if self.port > 3:
            found.append("port %d" % self.port)

        # every slot is range-checked, also when its op is off
        for index, slot in enumerate(self.slots):
            name = "slot %d" % index
            if slot.op > 6:
                found.append("%s op %d" % (name, slot.op))
            if slot.type > 6:
                found.append("%s type %d" % (name, slot.type))
            if self.format == FORMAT_TEXT and TYPE_INT32 <= slot.type <= TYPE_DATE32:
                found.append("%s columnar type %d in a text task" % (name, slot.type))
            if self.format == FORMAT_COLUMNAR and slot.type in (TYPE_DECIMAL, TYPE_DATE):
                found.append("%s text type %d in a columnar task" % (name, slot.type))
            if slot.column > 63:
                found.append("%s column %d" % (name, slot.column))
            if slot.type == TYPE_DECIMAL and slot.scale > 15:
                found.append("%s scale %d" % (name, slot.scale))
            if slot.type == TYPE_STRING and slot.scale > 32:
                found.append("%s string length %d" % (name, slot.scale))

        # text parameters matter only for text tasks
        if self.format == FORMAT_TEXT:
            if self.separator == self.terminator:
                found.append("separator equals terminator")
            if self.quoting and self.quote in (self.separator, self.terminator):
                found.append("quote equals separator or terminator")
        return found

    def valid(self):
        return not self.problems()
