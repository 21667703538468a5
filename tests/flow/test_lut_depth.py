import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
DESIGN = [os.path.join(ROOT, "tests", "cases", name) for name in ("lut_depth_chain.sv", "lut_depth_tap.sv")]
DEPTH = os.path.join(ROOT, "flow", "lut_depth.py")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("lut_depth")
    path = folder / "lut_depth_chain.json"
    script = folder / "synth.ys"
    script.write_text(f"read_verilog -sv {' '.join(DESIGN)}\n"
                      f"synth_ecp5 -nowidelut -top lut_depth_chain -json {path}\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True, capture_output=True)
    return path


def run(path, *options):
    return subprocess.run([sys.executable, DEPTH, str(path), *options], capture_output=True,
                          text=True)


def rows(report, title):
    """Rows of the table under title, as name and the numbers that follow it."""
    lines = report.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(title))
    table = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        table[fields[0]] = fields[1:]
    return table


def test_chain_and_carry_depths(netlist):
    result = run(netlist, "--from", "0", "--worst", "2")
    assert result.returncode == 0, result.stderr
    report = result.stdout
    assert "a CCU2C carry chain one level on entry and 0.125 per further carry cell" in report
    assert "deepest 9.875 levels" in report

    # 100 register inputs and 41 output pins, with 16 plain and 8 taken bits at 1, chained at 8
    # and 16 sum bits at 9
    histogram = {int(level): int(count) for level, count in
                 re.findall(r"^\s+(\d+)\s+(\d+)$", report.split("end points by whole levels")[1]
                            .split("\n\n")[0], re.M)}
    assert histogram == {0: 108, 1: 24, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0, 8: 1, 9: 16}

    domains = rows(report, "clock domain")
    assert domains["clk_buffered"] == ["32", "16", "0", "0", "0", "0", "0", "0", "0", "16", "64", "9.875"]
    assert domains["clk"] == ["35", "8", "0", "0", "0", "0", "0", "0", "1", "0", "44", "8"]

    cones = report.split("deepest cones")[1].split("\n\n")[1:]
    deepest, carry_only = cones[0].splitlines(), cones[1].splitlines()
    assert re.match(r"\s+9\.875 levels to sum_\S+\.DI \(register sum\[1[45]\]\), clk_buffered, top,",
                    deepest[0])
    assert sum(1 for line in deepest if "(LUT4)" in line) == 8
    assert re.search(r"^\s+9\.875 .*\(carry, 8 CCU2C\)$", deepest[-1])
    assert re.match(r"\s+1\.875 levels to plain_\S+\.DI \(register plain\[1[45]\]\), clk_buffered, top,",
                    carry_only[0])


def test_register_named_after_a_port_stays_in_its_unit(netlist, tmp_path):
    # Yosys can name a flip-flop after the port of the unit that it drives, as on the card
    design = json.loads(netlist.read_text())
    cells = design["modules"]["lut_depth_chain"]["cells"]
    cells["tap.select_TRELLIS_FF_Q"] = cells.pop("block_select_TRELLIS_FF_Q")
    path = tmp_path / "renamed.json"
    path.write_text(json.dumps(design))
    result = run(path, "--from", "0", "--worst", "200")
    assert result.returncode == 0, result.stderr
    assert "levels to tap.select_TRELLIS_FF_Q.DI (register block_select), clk, top" in result.stdout
    units = rows(result.stdout, "unit")
    assert units["tap"][-2:] == ["17", "1"]
    assert units["top"][-2:] == ["132", "9.875"]


def test_levels_from_seven_by_default(netlist):
    result = run(netlist)
    assert result.returncode == 0, result.stderr
    assert rows(result.stdout, "clock domain")["clk_buffered"] == ["0", "0", "16", "64", "9.875"]


def test_unknown_cell_type_fails(netlist, tmp_path):
    design = json.loads(netlist.read_text())
    cells = design["modules"]["lut_depth_chain"]["cells"]
    next(cell for cell in cells.values() if cell["type"] == "LUT4")["type"] = "PFUMX"
    path = tmp_path / "unknown.json"
    path.write_text(json.dumps(design))
    result = run(path)
    assert result.returncode != 0
    assert "has type PFUMX, which is not handled" in result.stderr


def test_combinational_loop_fails(netlist, tmp_path):
    design = json.loads(netlist.read_text())
    cells = design["modules"]["lut_depth_chain"]["cells"]
    lut = next(cell for cell in cells.values() if cell["type"] == "LUT4")
    lut["connections"]["A"] = lut["connections"]["Z"]
    path = tmp_path / "loop.json"
    path.write_text(json.dumps(design))
    result = run(path)
    assert result.returncode != 0
    assert "combinational loop" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text('{"modules": {"top": ')
    result = run(path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
    result = run(tmp_path / "missing.json")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
