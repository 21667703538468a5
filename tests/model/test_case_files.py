import json
import subprocess
import sys
from pathlib import Path

from qfmodel.datagram import build_datagrams
from qfmodel.link import TYPE_DATA, TYPE_END, TYPE_OPEN

MODEL = Path(__file__).resolve().parents[2] / "model"


def write_case(tmp_path, scenario):
    path = tmp_path / "scenario.json"
    path.write_text(json.dumps(scenario))
    out = tmp_path / "out"
    env = {"PYTHONPATH": str(MODEL)}
    done = subprocess.run([sys.executable, "-m", "qfmodel", "case", str(path), str(out)],
                          env=env, capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    return out


def frames(path):
    lines = []
    for line in path.read_text().splitlines():
        kind, lane, tag, payload = line.split()
        lines.append((int(kind), int(lane), tag, b"" if payload == "-" else bytes.fromhex(payload)))
    return lines


def task(**fields):
    base = {"link": 0, "lane": 0, "tag": "0101", "port": 1, "format": "text",
            "separator": ",", "terminator": "\n", "quote": "\"", "quoting": True,
            "dst_mac": "02:10:00:00:00:01", "dst_ip": "10.0.1.1", "dst_port": 5000,
            "src_port": 4000, "project": [0]}
    base.update(fields)
    return base


def test_frames_cut_and_framed(tmp_path):
    data = "".join("%d,x\n" % index for index in range(300))
    out = write_case(tmp_path, {"frame_payload": 100, "tasks": [task(input_text=data)]})
    link0 = frames(out / "link0.frames")
    assert link0[0][0] == TYPE_OPEN and len(link0[0][3]) == 448
    assert link0[-1] == (TYPE_END, 0, "0101", b"")
    body = link0[1:-1]
    assert all(kind == TYPE_DATA and lane == 0 and tag == "0101" for kind, lane, tag, _ in body)
    assert all(len(payload) == 100 for _, _, _, payload in body[:-1])
    assert b"".join(payload for _, _, _, payload in body) == data.encode()
    assert (out / "link1.frames").read_text().strip() == ""


def test_expect_lines(tmp_path):
    data = "".join("%04d,%s\n" % (index, "v" * 30) for index in range(200))
    out = write_case(tmp_path, {"tasks": [task(input_text=data, project=[0, 1])]})
    lines = (out / "expect.txt").read_text().split()
    records = [lines[index:index + 7] for index in range(0, len(lines), 7)]
    payloads = [bytes.fromhex(record[6]) for record in records]
    rows = [row.encode() + b"\n" for row in data.splitlines()]
    assert payloads == build_datagrams(0x0101, 0, rows)
    assert all(record[:6] == ["1", "0101", "021000000001", "0a000101", "5000", "4000"]
               for record in records)


def test_round_robin_interleave(tmp_path):
    first = task(lane=1, tag="0001", input_text="a\n" * 3)
    second = task(lane=2, tag="0002", input_text="b\n" * 3)
    out = write_case(tmp_path, {"frame_payload": 2, "tasks": [first, second]})
    order = [(kind, tag) for kind, _, tag, _ in frames(out / "link0.frames")]
    assert order == [(TYPE_OPEN, "0001"), (TYPE_OPEN, "0002"),
                     (TYPE_DATA, "0001"), (TYPE_DATA, "0002"),
                     (TYPE_DATA, "0001"), (TYPE_DATA, "0002"),
                     (TYPE_DATA, "0001"), (TYPE_DATA, "0002"),
                     (TYPE_END, "0001"), (TYPE_END, "0002")]


def test_malformed_summary(tmp_path):
    out = write_case(tmp_path, {"tasks": [task(input_text="a\nb\"c\nd\n")]})
    entry = json.loads((out / "summary.json").read_text())["tasks"][0]
    assert (entry["state"], entry["code"], entry["rows_seen"], entry["datagrams"]) == \
        ("ERROR", 1, 1, 1)
    payload = bytes.fromhex((out / "expect.txt").read_text().split()[6])
    assert payload == build_datagrams(0x0101, 0, [b"a\n"], error=1)[0]
