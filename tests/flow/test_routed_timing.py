import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
LPF = os.path.join(ROOT, "constraints", "qf_card.lpf")
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8"]


def run(command, **options):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT, **options)


def build(out, top, sources, lpf):
    """Synthesize and route one small design, writing its routed netlist and timing report."""
    cells = os.path.join(run(["yosys-config", "--datdir"]).stdout.strip(), "ecp5", "cells_bb.v")
    netlist = os.path.join(out, f"{top}.json")
    if any(source.endswith(".sv") for source in sources):
        read = f"read_slang --empty-blackboxes -v {cells} {' '.join(sources)} --top {top}"
    else:
        read = f"read_verilog {' '.join(sources)}"
    result = run(["yosys", "-q", "-p", f"{read}; synth_ecp5 -top {top} -json {netlist}"])
    assert result.returncode == 0, result.stdout
    result = run(DEVICE + ["--json", netlist, "--lpf", lpf, "--seed", "1", "--threads", "2", "--timing-allow-fail",
                           "--write", os.path.join(out, f"{top}.routed.json"),
                           "--report", os.path.join(out, f"{top}.report.json"), "--detailed-timing-report",
                           "--log", os.path.join(out, f"{top}.log"), "-q"])
    assert result.returncode == 0, result.stdout
    return netlist


def hold(out, top, lpf, crossings=None):
    environment = dict(os.environ, HOLD_LPF=lpf, HOLD_OUT=os.path.join(out, f"{top}.hold.txt"))
    if crossings:
        environment["HOLD_CROSSINGS"] = crossings
    return run(DEVICE + ["--json", os.path.join(out, f"{top}.routed.json"), "--lpf", lpf,
                         "--run", os.path.join(ROOT, "flow", "signoff", "hold.py"), "-q"], env=environment)


@pytest.fixture(scope="module")
def small(tmp_path_factory):
    out = str(tmp_path_factory.mktemp("hold"))
    lpf = os.path.join(CASES, "hold_skew.lpf")
    for top in ("hold_late", "hold_early"):
        build(out, top, [os.path.join(CASES, "hold_skew.v")], lpf)
    return out


@pytest.fixture(scope="module")
def wrapper(tmp_path_factory):
    out = str(tmp_path_factory.mktemp("io"))
    sources = [os.path.join(ROOT, path) for path in (
        "rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv", "rtl/top/clk_gen.sv", "rtl/top/link_io.sv",
        "rtl/eth/rgmii_io.sv", "tests/flow/io_place_top.sv")]
    netlist = build(out, "io_place_top", sources, LPF)
    return out, netlist


def test_hold_fails_on_late_capture_clock(small):
    result = hold(small, "hold_late", os.path.join(CASES, "hold_skew.lpf"))
    assert result.returncode != 0, result.stdout
    assert "HOLD FAIL" in result.stdout and "hold violated by" in result.stdout, result.stdout


def test_hold_passes_on_late_launch_clock(small):
    result = hold(small, "hold_early", os.path.join(CASES, "hold_skew.lpf"))
    assert result.returncode == 0, result.stdout
    assert "HOLD PASS: 1 paths" in result.stdout, result.stdout


def test_hold_times_every_phase_of_the_pll(tmp_path):
    out = str(tmp_path)
    lpf = os.path.join(CASES, "hold_pll.lpf")
    sources = [os.path.join(ROOT, path) for path in (
        "rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv", "rtl/top/clk_gen.sv", "tests/cases/hold_pll.sv")]
    build(out, "hold_pll", sources, lpf)
    result = hold(out, "hold_pll", lpf)
    assert result.returncode == 0, result.stdout
    edges = set(re.findall(r"edge ([0-9.]+) \+", result.stdout))
    assert edges == {"0.000", "2.000", "6.000"}, result.stdout


@pytest.fixture(scope="module")
def wide_ram(tmp_path_factory):
    out = str(tmp_path_factory.mktemp("ram36"))
    lpf = os.path.join(CASES, "hold_ram36.lpf")
    netlist = build(out, "hold_ram36", [os.path.join(CASES, "hold_ram36.v")], lpf)
    design = json.load(open(netlist))
    rams = [cell for module in design["modules"].values() for cell in module["cells"].values()
            if cell["type"] == "DP16KD"]
    assert len(rams) == 1 and int(rams[0]["parameters"]["DATA_WIDTH_A"], 2) == 36, rams
    return out, lpf, netlist


def test_hold_times_the_36_bit_read_word_from_the_read_clock(wide_ram):
    out, lpf, netlist = wide_ram
    listed = os.path.join(out, "listed.txt")
    result = run([sys.executable, "flow/signoff/crossings.py", "--netlist", netlist, "--table",
                  os.path.join(CASES, "hold_ram36_crossings.csv"), "--destinations", listed])
    assert result.returncode == 0, result.stdout

    result = hold(out, "hold_ram36", lpf, listed)
    assert result.returncode == 0, result.stdout
    assert "HOLD PASS: 36 paths" in result.stdout, result.stdout
    launches = re.findall(r"^ +ok +\S+ ns  mem\S* \((\S+)\) -> held", result.stdout, re.M)
    assert len(launches) == 36 and all("clk_read" in net for net in launches), result.stdout


def test_hold_takes_the_36_bit_write_word_at_the_write_clock(wide_ram):
    out, lpf, _ = wide_ram
    result = hold(out, "hold_ram36", lpf)
    assert result.returncode == 0, result.stdout
    assert "HOLD PASS: 36 paths" in result.stdout, result.stdout


def test_hold_fails_on_a_block_ram_output_register_behind_a_late_clock(tmp_path):
    out = str(tmp_path)
    lpf = os.path.join(CASES, "hold_ram_outreg.lpf")
    build(out, "hold_ram_outreg", [os.path.join(CASES, "hold_ram_outreg.v")], lpf)
    result = hold(out, "hold_ram_outreg", lpf)
    assert result.returncode != 0, result.stdout
    problems = [line.strip() for line in result.stdout.splitlines() if line.startswith("  hold violated by")]
    assert len(problems) == 18 and all(re.search(r": ram -> held", line) for line in problems), result.stdout


def test_hold_cannot_judge_the_link_gearing(wrapper):
    out, netlist = wrapper
    listed = os.path.join(out, "listed.txt")
    result = run([sys.executable, "flow/signoff/crossings.py", "--netlist", netlist, "--table",
                  os.path.join(CASES, "io_place_crossings.csv"), "--destinations", listed])
    assert result.returncode == 0, result.stdout
    result = hold(out, "io_place_top", LPF, listed)
    assert result.returncode != 0, result.stdout
    problems = [line for line in result.stdout.splitlines() if line.startswith("  cannot judge")]
    assert len(problems) == 18 and all("gearing" in line for line in problems), result.stdout
    assert "VIOLATED" not in result.stdout, result.stdout


def crossing_delays(netlist, table, report):
    return run([sys.executable, "flow/signoff/crossings.py", "--netlist", netlist, "--table", table,
                "--routed", report])


def test_crossing_delays_pass(wrapper):
    out, netlist = wrapper
    result = crossing_delays(netlist, os.path.join(CASES, "io_place_crossings.csv"),
                             os.path.join(out, "io_place_top.report.json"))
    assert result.returncode == 0, result.stdout
    assert "crossings timed" in result.stdout


def test_crossing_over_its_bound_fails(wrapper, tmp_path):
    out, netlist = wrapper
    table = tmp_path / "tight.csv"
    text = open(os.path.join(CASES, "io_place_crossings.csv")).read()
    table.write_text(text.replace("link*_sclk,clk_ref,two_flop,40,", "link*_sclk,clk_ref,two_flop,0.1,"))
    result = crossing_delays(netlist, str(table), os.path.join(out, "io_place_top.report.json"))
    assert result.returncode != 0
    assert "over its bound 0.1 ns: link0_sclk -> clk_ref  link0.link.toggle_sync.meta" in result.stdout


def test_crossing_missing_from_the_report_fails(wrapper, tmp_path):
    out, netlist = wrapper
    report = json.load(open(os.path.join(out, "io_place_top.report.json")))
    for net in report["detailed_net_timings"]:
        net["endpoints"] = [e for e in net["endpoints"] if not e["cell"].startswith("link1.link.toggle_sync.meta")]
    trimmed = tmp_path / "trimmed.json"
    trimmed.write_text(json.dumps(report))
    result = crossing_delays(netlist, os.path.join(CASES, "io_place_crossings.csv"), str(trimmed))
    assert result.returncode != 0
    assert "missing from the routed report: link1_sclk -> clk_ref  link1.link.toggle_sync.meta" in result.stdout
