import json
import os

from qfmodel import columnar, keys
from qfmodel.datagram import build_datagrams
from qfmodel.descriptor import ERR_REFUSED, FORMAT_COLUMNAR, FORMAT_TEXT, Descriptor, Slot
from qfmodel.ether import ip_bytes, mac_bytes
from qfmodel.link import PAYLOAD_MAX, TYPE_DATA, TYPE_END, TYPE_OPEN, credit_units
from qfmodel.text import run_text

DEFAULTS = {
    "separator": ",", "terminator": "\n", "quote": '"', "quoting": False,
    "dst_mac": "02:10:00:00:00:01", "dst_ip": "10.0.1.1",
    "dst_port": 5000, "src_port": 4000, "port": 0,
}
FORMATS = {"text": FORMAT_TEXT, "columnar": FORMAT_COLUMNAR}
INPUT_KEYS = ("input", "input_text", "input_hex", "input_repeat", "input_parts",
              "input_columnar")
TASK_KEYS = set(DEFAULTS) | set(INPUT_KEYS) | {
    "name", "link", "lane", "tag", "format", "slots", "truth", "truth_hex", "project",
    "frame_payload", "columnar", "descriptor_patch", "abort", "input_patch", "input_truncate"}
SLOT_KEYS = {"slot", "column", "op", "type", "scale", "const", "const_hex", "key_hex", "length"}


class ScenarioError(Exception):
    pass


def byte_value(value, name):
    if isinstance(value, int):
        return value
    raw = value.encode("latin-1")
    if len(raw) != 1:
        raise ScenarioError("%s must be one byte, got %r" % (name, value))
    return raw[0]


def code_value(value, table, name):
    if isinstance(value, int):
        return value
    if value not in table:
        raise ScenarioError("unknown %s %r" % (name, value))
    return table[value]


def tag_value(value):
    if isinstance(value, int):
        return value
    return int(value, 16)


def truth_table(spec):
    if "truth_hex" in spec:
        raw = bytes.fromhex(spec["truth_hex"])
        if len(raw) != 32:
            raise ScenarioError("truth_hex must be 64 hex digits")
        return int.from_bytes(raw, "little")
    expression = spec.get("truth")
    if expression is None:
        return (1 << 256) - 1
    table = 0
    for vector in range(256):
        names = {"s%d" % slot: bool((vector >> slot) & 1) for slot in range(8)}
        try:
            value = eval(expression, {"__builtins__": {}}, names)
        except Exception as error:
            raise ScenarioError("truth expression %r: %s" % (expression, error))
        if value:
            table |= 1 << vector
    return table


def build_slot(spec):
    unknown = set(spec) - SLOT_KEYS
    if unknown:
        raise ScenarioError("unknown slot keys: %s" % ", ".join(sorted(unknown)))
    type_code = code_value(spec.get("type", "string"), keys.TYPES, "slot type")
    slot = Slot(column=spec.get("column", 0),
                op=code_value(spec.get("op", "off"), keys.OPS, "operator"),
                type=type_code, scale=spec.get("scale", 0))
    if "key_hex" in spec:
        slot.key = int(spec["key_hex"], 16)
    elif type_code == keys.TYPE_STRING:
        if "const_hex" in spec:
            raw = bytes.fromhex(spec["const_hex"])
        else:
            raw = str(spec.get("const", "")).encode()
        if len(raw) > 32:
            raise ScenarioError("string constant longer than 32 bytes")
        slot.string = raw.ljust(32, b"\0")
        slot.scale = spec.get("length", len(raw))
    elif "const" in spec and type_code <= keys.TYPE_DATE32:
        try:
            slot.key = keys.constant_key(type_code, spec["const"], slot.scale)
        except keys.Malformed as error:
            raise ScenarioError("constant %r is malformed (code %d)" % (spec["const"], error.code))
    return slot


def build_descriptor(spec):
    merged = dict(DEFAULTS)
    merged.update(spec)
    desc = Descriptor()
    desc.format = code_value(merged.get("format", "text"), FORMATS, "format")
    desc.port = merged["port"]
    desc.separator = byte_value(merged["separator"], "separator")
    desc.terminator = byte_value(merged["terminator"], "terminator")
    desc.quote = byte_value(merged["quote"], "quote")
    desc.quoting = bool(merged["quoting"])
    desc.dst_mac = mac_bytes(merged["dst_mac"])
    desc.dst_ip = ip_bytes(merged["dst_ip"])
    desc.dst_port = merged["dst_port"]
    desc.src_port = merged["src_port"]
    desc.truth = truth_table(merged)
    if "project" not in merged:
        raise ScenarioError("task has no \"project\" list")
    for column in merged["project"]:
        desc.mask |= 1 << column
    slot_specs = merged.get("slots", [])
    if len(slot_specs) > 8:
        raise ScenarioError("more than eight slots")
    for index, slot_spec in enumerate(slot_specs):
        desc.slots[slot_spec.get("slot", index)] = build_slot(slot_spec)

    raw = bytearray(desc.encode())
    for offset, value in merged.get("descriptor_patch", []):
        raw[offset] = value
    return bytes(raw)


def columnar_input(spec):
    types = [code_value(name, columnar.COLUMN_TYPES, "column type") for name in spec["types"]]
    return columnar.encode_file(types, spec["groups"])


def task_input(spec, base_dir):
    data = bytearray(source_input(spec, base_dir))
    for offset, value in spec.get("input_patch", []):
        data[offset] = value
    if "input_truncate" in spec:
        del data[spec["input_truncate"]:]
    return bytes(data)


def source_input(spec, base_dir):
    given = [key for key in INPUT_KEYS if key in spec]
    if len(given) > 1:
        raise ScenarioError("task gives more than one input: %s" % ", ".join(given))
    if not given:
        return b""
    key = given[0]
    value = spec[key]
    if key == "input":
        with open(os.path.join(base_dir, value), "rb") as handle:
            return handle.read()
    if key == "input_text":
        return value.encode()
    if key == "input_hex":
        return bytes.fromhex(value)
    if key == "input_repeat":
        return repeated(value)
    if key == "input_parts":
        return b"".join(repeated(part) for part in value)
    return columnar_input(value)


def repeated(part):
    unit = bytes.fromhex(part["hex"]) if "hex" in part else part["text"].encode()
    return unit * part.get("count", 1)


class Task:
    def __init__(self, index, spec, data, frame_payload=PAYLOAD_MAX, columnar_mode="full"):
        unknown = set(spec) - TASK_KEYS
        if unknown:
            raise ScenarioError("unknown task keys: %s" % ", ".join(sorted(unknown)))
        self.index = index
        self.spec = spec
        self.name = spec.get("name", "task%d" % index)
        self.link = spec.get("link", 0)
        self.lane = spec.get("lane", 0)
        self.tag = tag_value(spec.get("tag", index))
        self.data = bytes(data)
        self.frame_payload = spec.get("frame_payload", frame_payload)
        if not 1 <= self.frame_payload <= PAYLOAD_MAX:
            raise ScenarioError("frame_payload must be 1..%d" % PAYLOAD_MAX)
        if self.link not in (0, 1) or not 0 <= self.lane <= 7:
            raise ScenarioError("%s: link must be 0..1 and lane 0..7" % self.name)
        self.columnar_mode = spec.get("columnar", columnar_mode)
        self.raw_descriptor = build_descriptor(spec)
        self.desc = Descriptor.decode(self.raw_descriptor)
        self.evaluate()

    def evaluate(self):
        self.problems = self.desc.problems()
        self.result = None
        self.payloads = []
        if self.problems:
            self.state = "REFUSED"
            self.code = ERR_REFUSED
            return
        if self.desc.format == FORMAT_TEXT:
            self.result = run_text(self.desc, self.data)
        elif self.columnar_mode == "stub":
            self.result = columnar.run_columnar_stub(self.desc, self.data)
        else:
            self.result = columnar.run_columnar(self.desc, self.data)
        self.code = self.result.error
        self.state = "ERROR" if self.code else "DONE"
        self.payloads = build_datagrams(self.tag, self.lane, self.result.rows, self.code)

    def frames(self):
        out = [(TYPE_OPEN, self.lane, self.tag, self.raw_descriptor)]
        if self.problems:
            return out
        for start in range(0, len(self.data), self.frame_payload):
            out.append((TYPE_DATA, self.lane, self.tag, self.data[start:start + self.frame_payload]))
        out.append((TYPE_END, self.lane, self.tag, b""))
        return out

    def expect_lines(self):
        fields = "%d %04x %s %s %d %d" % (self.desc.port, self.tag, self.desc.dst_mac.hex(),
                                          self.desc.dst_ip.hex(), self.desc.dst_port,
                                          self.desc.src_port)
        return ["%s %s" % (fields, payload.hex()) for payload in self.payloads]

    def summary(self):
        data_frames = [frame for frame in self.frames() if frame[0] == TYPE_DATA]
        entry = {
            "name": self.name, "link": self.link, "lane": self.lane,
            "tag": "%04x" % self.tag, "port": self.desc.port,
            "format": "columnar" if self.desc.format == FORMAT_COLUMNAR else "text",
            "state": self.state, "code": self.code,
            "input_bytes": len(self.data),
            "data_frames": len(data_frames),
            "credit_units": sum(credit_units(len(frame[3])) for frame in data_frames),
            "datagrams": len(self.payloads),
        }
        if "abort" in self.spec:
            entry["abort_code"] = self.spec["abort"]
        if self.problems:
            entry["refused_because"] = self.problems
        if self.result is not None:
            entry["rows_seen"] = self.result.rows_seen
            entry["rows_matched"] = self.result.rows_matched
            entry["row_bytes"] = sum(len(row) for row in self.result.rows)
            if self.code:
                entry["error_offset"] = self.result.error_offset
        return entry


def load_scenario(path):
    with open(path) as handle:
        scenario = json.load(handle)
    base_dir = os.path.dirname(os.path.abspath(path))
    frame_payload = scenario.get("frame_payload", PAYLOAD_MAX)
    mode = scenario.get("columnar", "full")
    tasks = []
    for index, spec in enumerate(scenario.get("tasks", [])):
        try:
            tasks.append(Task(index, spec, task_input(spec, base_dir), frame_payload, mode))
        except (ScenarioError, KeyError, ValueError) as error:
            raise ScenarioError("task %d: %s" % (index, error))
    return tasks


def link_frames(tasks, link):
    # tasks that share a lane on one link are queued one after the other
    queues = {}
    for task in tasks:
        if task.link == link:
            queues.setdefault(task.lane, []).extend(task.frames())
    order = list(queues.values())
    out = []
    position = 0
    while any(position < len(queue) for queue in order):
        for queue in order:
            if position < len(queue):
                out.append(queue[position])
        position += 1
    return out


def frame_line(frame):
    frame_type, lane, tag, payload = frame
    return "%d %d %04x %s" % (frame_type, lane, tag, payload.hex() if payload else "-")


def write_case(tasks, outdir):
    os.makedirs(outdir, exist_ok=True)
    for link in (0, 1):
        with open(os.path.join(outdir, "link%d.frames" % link), "w") as handle:
            for frame in link_frames(tasks, link):
                handle.write(frame_line(frame) + "\n")
    with open(os.path.join(outdir, "expect.txt"), "w") as handle:
        for task in tasks:
            for line in task.expect_lines():
                handle.write(line + "\n")
    summary = {"tasks": [task.summary() for task in tasks]}
    with open(os.path.join(outdir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    return summary
