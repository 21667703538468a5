import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LINE = '"LOCATE COMP ""link1_data_p[4]"" SITE ""H18"";"'


def run_table(tmp_path, ident, check, limit, fault=("constraints/qf_card.lpf", 62, "move_site", LINE)):
    path, number, operator, text = fault
    table = tmp_path / "table.tsv"
    table.write_text("id\tfile\tline\toperator\tcheck\ttext\n"
                     f"{ident}\t{path}\t{number}\t{operator}\t{check}\t{text}\n")
    env = dict(os.environ, MUTANT_TIMEOUT=str(limit))
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "mutants.py"), "run", str(table)],
                          cwd=ROOT, env=env, capture_output=True, text=True)


def test_failing_check_is_a_catch(tmp_path):
    result = run_table(tmp_path, "test_caught", "false", 30)
    assert result.returncode == 0, result.stdout
    assert "caught (exit 1)" in result.stdout


def test_passing_check_is_a_miss(tmp_path):
    result = run_table(tmp_path, "test_missed", "true", 30)
    assert result.returncode == 1, result.stdout
    assert "NOT caught" in result.stdout


def test_time_out_is_not_a_catch(tmp_path):
    result = run_table(tmp_path, "test_time_out", "sleep 20", 2)
    assert result.returncode == 1, result.stdout
    assert "undecided, time-out after 2 s" in result.stdout


def test_dropped_assignment_leaves_an_empty_statement(tmp_path):
    fault = ("rtl/top/mgmt_mdio.sv", 45, "drop_assign", "            read_data  <= '0;")
    check = "grep -qx '            ;' rtl/top/mgmt_mdio.sv && ! grep -q \"read_data  <= '0\" rtl/top/mgmt_mdio.sv && exit 3"
    result = run_table(tmp_path, "test_dropped", check, 30, fault)
    assert result.returncode == 0, result.stdout
    assert "caught (exit 3)" in result.stdout
