import json
import os
import subprocess
import sys

TRIM = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "trim_carry.py")

CCU2C_DIRECTIONS = {"CIN": "input", "A0": "input", "A1": "input", "S0": "output", "S1": "output",
                    "COUT": "output"}


def ccu2c(cin, a0, a1, s0, s1, cout):
    return {"type": "CCU2C", "port_directions": CCU2C_DIRECTIONS,
            "connections": {"CIN": [cin], "A0": [a0], "A1": [a1], "S0": [s0], "S1": [s1],
                            "COUT": [cout]}}


def netlist():
    # two chains: 10 -> 11 with 11's carry-out unread, and 20 whose carry-out feeds a LUT
    cells = {
        "low": ccu2c("0", 2, 3, 4, 5, 100),
        "high": ccu2c(100, 6, 7, 8, 9, 101),
        "compare": ccu2c("0", 2, 3, 12, 13, 102),
        "use": {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                "connections": {"A": [102], "Z": [103]}},
    }
    ports = {"a": {"direction": "input", "bits": [2, 3, 6, 7]},
             "y": {"direction": "output", "bits": [4, 5, 8, 9, 103]}}
    return {"modules": {"top": {"ports": ports, "cells": cells}}}


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    out = tmp_path / "netlist.pnr.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, TRIM, str(path), str(out)], capture_output=True, text=True)
    assert json.loads(path.read_text()) == design
    return result, json.loads(out.read_text()) if out.exists() else None


def test_only_unread_carry_out_is_cut(tmp_path):
    result, design = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr
    cells = design["modules"]["top"]["cells"]
    assert cells["low"]["connections"]["COUT"] == [100]
    assert cells["high"]["connections"]["COUT"] == ["x"]
    assert cells["compare"]["connections"]["COUT"] == [102]
    assert "1 unread carry-outs and 0 marked carry-ins of 3 CCU2C" in result.stdout


def test_carry_out_on_a_module_port_is_kept(tmp_path):
    design = netlist()
    design["modules"]["top"]["ports"]["carry"] = {"direction": "output", "bits": [101]}
    result, trimmed = run(tmp_path, design)
    assert result.returncode == 0, result.stderr
    assert trimmed["modules"]["top"]["cells"]["high"]["connections"]["COUT"] == [101]


def test_marked_carry_in_is_cut(tmp_path):
    design = netlist()
    design["modules"]["top"]["cells"]["low"]["attributes"] = {"ccu2c_carry_start": "1"}
    result, trimmed = run(tmp_path, design)
    assert result.returncode == 0, result.stderr
    cells = trimmed["modules"]["top"]["cells"]
    assert cells["low"]["connections"]["CIN"] == ["x"]
    assert cells["compare"]["connections"]["CIN"] == ["0"]


def test_netlist_without_cells_fails(tmp_path):
    result, _ = run(tmp_path, {"modules": {"top": {"ports": {}, "cells": {}}}})
    assert result.returncode != 0
    assert "no module with cells" in result.stderr
