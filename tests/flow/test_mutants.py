import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LINE = '"LOCATE COMP ""link1_data_p[4]"" SITE ""H18"";"'


def run_table(tmp_path, ident, check, limit):
    table = tmp_path / "table.tsv"
    table.write_text("id\tfile\tline\toperator\tcheck\ttext\n"
                     f"{ident}\tconstraints/qf_card.lpf\t62\tmove_site\t{check}\t{LINE}\n")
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
