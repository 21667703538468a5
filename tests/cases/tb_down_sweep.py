#!/usr/bin/env python3
# writes tb_down_sweep.json: one short task after another on lane 3 for the port-down sweep
import json
import os

TASKS = 240

lines = ['{', ' "generator": "tests/cases/tb_down_sweep.py",', ' "frame_payload": 512,', ' "tasks": [']
for n in range(TASKS):
    task = {"name": "sweep%d" % n, "link": 0, "lane": 3, "tag": "%04x" % (0x5300 + n), "port": 1, "abort": 18,
            "dst_mac": "02:53:00:00:00:03", "dst_ip": "10.0.83.3", "dst_port": 6833, "src_port": 7833,
            "project": [0], "input_text": "sweep,one short datagram per task\n"}
    lines.append("  " + json.dumps(task) + ("," if n + 1 < TASKS else ""))
lines += [" ]", "}"]
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_down_sweep.json"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
