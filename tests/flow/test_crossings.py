import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
TABLE = os.path.join(CASES, "quasi_static_crossings.csv")


def run(command):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)


@pytest.fixture(scope="module", params=["", "-nodffe"], ids=["clock_enable", "data_select"])
def checked(request, tmp_path_factory):
    """Crossing report of the quasi-static loads, mapped with clock enables or, with -nodffe, data selects."""
    netlist = str(tmp_path_factory.mktemp("quasi_static") / "quasi_static_top.json")
    cells = os.path.join(run(["yosys-config", "--datdir"]).stdout.strip(), "ecp5", "cells_bb.v")
    sources = " ".join(os.path.join(ROOT, path) for path in ("rtl/common/sync_bit.sv", "tests/cases/quasi_static.sv"))
    result = run(["yosys", "-q", "-p", f"read_slang --empty-blackboxes -v {cells} {sources} --top quasi_static_top; "
                                       f"synth_ecp5 {request.param} -top quasi_static_top -json {netlist}"])
    assert result.returncode == 0, result.stdout
    result = run([sys.executable, "flow/signoff/crossings.py", "--netlist", netlist, "--table", TABLE])
    assert result.returncode != 0, result.stdout
    verdicts = {name: verdict for verdict, name in
                re.findall(r"^  (ok|BAD) +quasi_static .* clk_core -> clk_port  (\w+) ", result.stdout, re.M)}
    return result.stdout, verdicts


def test_load_on_the_synchronized_enable_passes(checked):
    output, verdicts = checked
    assert verdicts["loaded"] == "ok", output
    assert not re.search(r"expected: clk_core -> clk_port  loaded ", output), output


def test_load_on_every_cycle_fails(checked):
    output, verdicts = checked
    assert verdicts["copied"] == "BAD", output
    assert "copied loads on every cycle, without a clock enable or a data select" in output, output


def test_load_on_the_unsynchronized_enable_fails(checked):
    output, verdicts = checked
    assert verdicts["raw_loaded"] == "BAD", output
    assert re.search(r"raw_loaded has the source on its (clock enable|data select)", output), output


def test_load_on_the_first_stage_fails(checked):
    output, verdicts = checked
    assert verdicts["early_loaded"] == "BAD", output
    assert "early_loaded: its load is taken from the first stage early_meta" in output, output


def test_load_gated_by_another_domain_fails(checked):
    output, verdicts = checked
    assert verdicts["mixed_loaded"] == "BAD", output
    assert "mixed_loaded: its load depends on other_count of clk_other" in output, output


def test_load_with_a_free_running_term_fails(checked):
    output, verdicts = checked
    assert verdicts["ticked_loaded"] == "BAD", output
    assert "ticked_loaded: its load depends on tick_count, which no synchronizer reaches" in output, output
