#!/usr/bin/env python3
# writes tb_rxc_sweep.json: tasks of two datagrams on lane 7 for the RXC stop sweep of port 2
import json
import os

TASKS = 33

lines = ['{', ' "generator": "tests/cases/tb_rxc_sweep.py",', ' "frame_payload": 512,', ' "tasks": [']
for n in range(TASKS):
    task = {"name": "rxc%d" % n, "link": 1, "lane": 7, "tag": "%04x" % (0x7200 + n), "port": 2, "abort": 18,
            "dst_mac": "02:72:00:00:00:07", "dst_ip": "10.0.114.7", "dst_port": 6872, "src_port": 7872,
            "project": [0, 1, 2],
            "input_parts": [{"text": "rxc-sweep,row of a task whose last frame stops,\n", "count": 37}]}
    lines.append("  " + json.dumps(task) + ("," if n + 1 < TASKS else ""))
lines += [" ]", "}"]
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_rxc_sweep.json"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
