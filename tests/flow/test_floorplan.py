import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")


def floorplan(tmp_path, cells):
    netlist = str(tmp_path / f"fill{cells}.json")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASES}/floorplan_fill.v; "
                             f"chparam -set CELLS {cells} floorplan_fill; "
                             f"synth_ecp5 -top floorplan_fill -json {netlist}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout
    environment = dict(os.environ, QF_ROOT=ROOT, QF_FLOORPLAN_OUT=str(tmp_path / "floorplan.json"))
    return subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", netlist,
                           "--lpf", f"{CASES}/floorplan_fill.lpf",
                           "--run", os.path.join(ROOT, "tests", "flow", "floorplan_check.py"), "-q"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)


def test_over_full_region_fails(tmp_path):
    result = floorplan(tmp_path, 7000)
    assert result.returncode != 0, result.stdout
    assert "region lane0 is over-full: 7000 TRELLIS_COMB" in result.stdout, result.stdout


def test_region_within_its_limit_passes(tmp_path):
    result = floorplan(tmp_path, 2000)
    assert result.returncode == 0, result.stdout
    assert "lane0" in result.stdout and "floorplan: 2000 cells in regions" in result.stdout, result.stdout


def test_split_carry_chain_places(tmp_path):
    netlist = str(tmp_path / "chain.json")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASES}/floorplan_chain.v; "
                             f"synth_ecp5 -top floorplan_chain -json {netlist}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout
    environment = dict(os.environ, QF_FLOORPLAN="regions")
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", netlist,
                             "--placer", "heap", "--no-tmdriv", "--no-route", "--seed", "1",
                             "--pre-place", os.path.join(ROOT, "flow", "floorplan.py")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    assert result.returncode == 0, result.stdout[-3000:]
    assert "5 cells moved to their cluster's region" in result.stdout, result.stdout[-3000:]
