#!/usr/bin/env python3
# writes tb_loss_error.json and tb_loss_drain.json: rounds of one task on each of lanes 0
# and 1 (link 0) and 6 and 7 (link 1), each lane on a port of its own, for the port-down
# sweep across a link loss
import json
import os

LANES = ((0, 0, 0), (0, 1, 1), (1, 6, 2), (1, 7, 3))

# about 2,350 bytes of rows whose last row has a quote inside an unquoted field: one full
# datagram and the error datagram, both closed before the link loss
ERROR_INPUT = [{"text": "loss-error,a row that is closed before its link is lost,000\n", "count": 39},
               {"text": "loss-error,last \"row\n"}]

# about 11 KB of rows, eight datagrams, still arriving when the link is lost
DRAIN_INPUT = [{"text": "loss-drain,a row of a task that still runs at the link loss,0\n", "count": 180}]


def write(name, rounds, base, abort, parts, quoting):
    lines = ['{', ' "generator": "tests/cases/tb_loss_sweep.py",', ' "frame_payload": 512,', ' "tasks": [']
    entries = []
    for round_index in range(rounds):
        for link, lane, port in LANES:
            tag = base + (round_index << 4) + lane
            task = {"name": "%s%d_%d" % (name, round_index, lane), "link": link, "lane": lane, "tag": "%04x" % tag,
                    "port": port, "abort": abort, "quoting": quoting,
                    "dst_mac": "02:%02x:00:00:00:%02x" % (base >> 8, lane), "dst_ip": "10.0.%d.%d" % (base >> 8, lane),
                    "dst_port": 6000 + lane, "src_port": 7000 + lane, "project": [0, 1, 2], "input_parts": parts}
            entries.append("  " + json.dumps(task))
    lines.append(",\n".join(entries))
    lines += [" ]", "}"]
    folder = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(folder, "tb_loss_%s.json" % name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


write("error", 12, 0x7000, 18, ERROR_INPUT, True)
write("drain", 10, 0x7200, [16, 18], DRAIN_INPUT, False)
