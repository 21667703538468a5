import json
import os

from qfmodel.datagram import ERR_ABORT_PORT, ERR_ABORT_RESET, abort_datagram, decode_header, describe_header
from qfmodel.ether import parse_frame


class Expected:
    def __init__(self, number, line):
        parts = line.split()
        if len(parts) != 7:
            raise ValueError("expect line %d has %d fields, not 7" % (number, len(parts)))
        self.number = number
        self.port = int(parts[0])
        self.tag = int(parts[1], 16)
        self.dst_mac = bytes.fromhex(parts[2])
        self.dst_ip = bytes.fromhex(parts[3])
        self.dst_port = int(parts[4])
        self.src_port = int(parts[5])
        self.payload = bytes.fromhex(parts[6])
        self.lane = decode_header(self.payload)["lane"]

    def key(self):
        return (self.port, self.tag, self.lane)


def read_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                yield number, line


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


class Checker:
    def __init__(self, expect_path, check_ip_id=True, check_source=True):
        self.queues = {}
        self.expected = []
        for number, line in read_lines(expect_path):
            entry = Expected(number, line)
            self.expected.append(entry)
            self.queues.setdefault(entry.key(), []).append(entry)
        self.aborts = abort_codes(expect_path)
        self.aborted = set()
        self.check_ip_id = check_ip_id
        self.check_source = check_source
        self.ip_id = {}
        self.received = {key: 0 for key in self.queues}
        self.errors = []
        self.failed = set()
        self.frames = 0

    def error(self, text):
        self.errors.append(text)

    def mismatch(self, entry, info):
        notes = []
        if info["dst_mac"] != entry.dst_mac:
            notes.append("dst MAC %s, expected %s" % (info["dst_mac"].hex(), entry.dst_mac.hex()))
        if info["dst_ip"] != entry.dst_ip:
            notes.append("dst IP %s, expected %s" % (info["dst_ip"].hex(), entry.dst_ip.hex()))
        if (info["dst_port"], info["src_port"]) != (entry.dst_port, entry.src_port):
            notes.append("UDP ports %d<-%d, expected %d<-%d" % (info["dst_port"], info["src_port"],
                                                                  entry.dst_port, entry.src_port))
        payload = info["payload"]
        if payload != entry.payload:
            notes.append("payload differs from byte %d (got %d bytes, expected %d)"
                         % (first_difference(payload, entry.payload), len(payload),
                            len(entry.payload)))
            notes.append("  got      %s" % describe_header(payload))
            notes.append("  expected %s" % describe_header(entry.payload))
        return notes

    def is_abort(self, key, payload):
        # A port that went down may have lost or dropped datagrams ahead of the abort
        # datagram, so for a task that a port-down may also abort its sequence number is
        # only bounded from below.
        seq = decode_header(payload)["seq"] if len(payload) == 16 else -1
        for code in self.aborts[key]:
            lowest = self.received[key]
            if ERR_ABORT_PORT in self.aborts[key] and seq > lowest:
                lowest = seq
            if payload == abort_datagram(key[1], key[2], lowest, code):
                return True
        return False

    def frame(self, number, port, raw):
        self.frames += 1
        where = "capture line %d (port %d)" % (number, port)
        info = parse_frame(raw, port, check_source=self.check_source)
        if info["problems"]:
            self.error("%s: %s" % (where, "; ".join(info["problems"])))
        if "payload" not in info or len(info["payload"]) < 16:
            return
        head = decode_header(info["payload"])
        key = (port, head["tag"], head["lane"])
        if info["problems"]:
            self.failed.add(key)

        # identification counts datagrams per port from 0
        if self.check_ip_id:
            expected_id = self.ip_id.get(port, 0)
            if info["ip_id"] != expected_id:
                self.error("%s: IPv4 identification %d, expected %d" % (where, info["ip_id"], expected_id))
            self.ip_id[port] = (info["ip_id"] + 1) & 0xFFFF

        queue = self.queues.get(key)
        if key in self.aborts and key not in self.aborted and self.is_abort(key, info["payload"]):
            self.aborted.add(key)
            self.received[key] += 1
            return
        if key in self.aborted:
            self.error("%s: datagram after the abort datagram %s" % (where, describe_header(info["payload"])))
            self.failed.add(key)
            return
        if not queue:
            self.error("%s: unexpected datagram %s" % (where, describe_header(info["payload"])))
            return
        entry = queue[0]
        notes = self.mismatch(entry, info)
        if notes:
            self.failed.add(key)
            # a later expectation that matches exactly means the ones before it were lost
            for later, candidate in enumerate(queue[1:], 1):
                if not self.mismatch(candidate, info):
                    self.failed.add(key)
                    for skipped in queue[:later]:
                        self.error("%s: expect line %d missing before it (%s)"
                                   % (where, skipped.number, describe_header(skipped.payload)))
                    del queue[:later + 1]
                    self.received[key] += 1
                    return
            self.error("%s: does not match expect line %d\n    %s"
                       % (where, entry.number, "\n    ".join(notes)))
        queue.pop(0)
        self.received[key] += 1

    def finish(self):
        for key, queue in self.queues.items():
            # an aborted task may stop after any of its datagrams; a port-down abort and a
            # core reset send no abort datagram
            silent = bool(set(self.aborts.get(key, ())) & {ERR_ABORT_PORT, ERR_ABORT_RESET})
            if key in self.aborted or (queue and silent):
                queue.clear()
            for entry in queue:
                self.failed.add(key)
                self.error("port %d tag %04x lane %d: expect line %d never received (%s)"
                           % (key + (entry.number, describe_header(entry.payload))))

    def report(self, out):
        for error in self.errors:
            out.write("FAIL " + error + "\n")
        for key in sorted(self.received):
            total = sum(1 for entry in self.expected if entry.key() == key)
            status = "FAIL" if key in self.failed else "ok"
            if key in self.aborted:
                status += ", aborted"
            out.write("task port %d tag %04x lane %d: %d of %d datagrams %s\n"
                      % (key + (self.received[key], total, status)))
        verdict = "PASS" if not self.errors else "FAIL"
        out.write("check-frames %s: %d frames captured, %d expected, %d problems\n"
                  % (verdict, self.frames, len(self.expected), len(self.errors)))
        return not self.errors


def abort_codes(expect_path):
    # tasks a testbench aborts at an unknown time are marked in the case summary, with one
    # code or a list of the codes it may end with
    path = os.path.join(os.path.dirname(os.path.abspath(expect_path)), "summary.json")
    if not os.path.isfile(path):
        return {}
    with open(path) as handle:
        tasks = json.load(handle)["tasks"]
    codes = {}
    for task in tasks:
        if "abort_code" in task:
            value = task["abort_code"]
            codes[(task["port"], int(task["tag"], 16), task["lane"])] = \
                tuple(value) if isinstance(value, list) else (value,)
    return codes


def check_frames(capture_path, expect_path, out, check_ip_id=True, check_source=True):
    checker = Checker(expect_path, check_ip_id, check_source)
    for number, line in read_lines(capture_path):
        parts = line.split()
        if len(parts) != 2:
            checker.error("capture line %d: expected `PORT HEXBYTES`" % number)
            continue
        try:
            port = int(parts[0])
            raw = bytes.fromhex(parts[1])
        except ValueError:
            checker.error("capture line %d: not a port and hex bytes" % number)
            continue
        checker.frame(number, port, raw)
    checker.finish()
    return checker.report(out)
