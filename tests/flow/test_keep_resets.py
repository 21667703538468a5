import os
import re
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCES = [os.path.join(ROOT, "rtl", "common", "reset_fanout.sv"),
           os.path.join(ROOT, "tests", "cases", "reset_fanout_four.sv")]


def synthesize(tmp_path, copies, keep=True):
    """Synthesize the four-copy case as flow/synth.tcl does; return (exit code, flip-flops)."""
    script = tmp_path / "synth.tcl"
    keep_step = f"set reset_copies {copies}\nsource {ROOT}/flow/keep_resets.tcl\n" if keep else ""
    script.write_text(f"""yosys -import
read_slang {' '.join(SOURCES)} --top reset_fanout_four
hierarchy -check -top reset_fanout_four
{keep_step}synth_ecp5 -nowidelut -top reset_fanout_four
tee -o {tmp_path}/stat.txt stat
""")
    result = subprocess.run(["yosys", "-q", "-c", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        return result.returncode, None
    stat = (tmp_path / "stat.txt").read_text()
    match = re.search(r"^\s+(\d+)\s+TRELLIS_FF\s*$", stat, re.M)
    assert match, "no flip-flop count in the statistics"
    return 0, int(match.group(1))


def test_copies_kept(tmp_path):
    code, ffs = synthesize(tmp_path, 4)
    assert code == 0
    assert ffs == 8 + 4


def test_copies_merge_without_the_step(tmp_path):
    # the bad input: without the step Yosys makes one register of the four copies
    code, ffs = synthesize(tmp_path, 4, keep=False)
    assert code == 0
    assert ffs == 8 + 1


def test_wrong_count_stops_synthesis(tmp_path):
    code, _ = synthesize(tmp_path, 3)
    assert code != 0
