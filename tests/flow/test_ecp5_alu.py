import os
import re
import subprocess

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
DESIGN = os.path.join(ROOT, "tests", "cases", "ecp5_alu_odd.sv")
ALU_MAP = os.path.join(ROOT, "flow", "ecp5_alu.v")


def datdir():
    return subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                          check=True).stdout.strip()


def prove(tmp_path, alu_map):
    """Map the design with the card's adder map and prove it equal to its RTL with SAT."""
    netlist = tmp_path / "netlist.v"
    synth = tmp_path / "synth.ys"
    synth.write_text(f"""read_slang {DESIGN} --top ecp5_alu_odd
synth_ecp5 -nowidelut -top ecp5_alu_odd -run begin:map_gates
techmap -map {alu_map}
synth_ecp5 -nowidelut -top ecp5_alu_odd -run map_gates:
select -assert-min 1 t:CCU2C a:ccu2c_carry_start %i
write_verilog -noattr {netlist}
""")
    subprocess.run(["yosys", "-q", "-s", str(synth)], check=True, capture_output=True)
    cells = os.path.join(datdir(), "ecp5")
    proof = tmp_path / "proof.ys"
    proof.write_text(f"""read_verilog {cells}/common_sim.vh {cells}/ccu2c_sim.vh
read_verilog {netlist}
hierarchy -top ecp5_alu_odd
proc
flatten
rename ecp5_alu_odd gate
read_slang {DESIGN} --top ecp5_alu_odd
proc
rename ecp5_alu_odd gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
""")
    result = subprocess.run(["yosys", "-s", str(proof)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_odd_adders_equal_their_rtl(tmp_path):
    code, log = prove(tmp_path, ALU_MAP)
    assert code == 0, log[-2000:]
    assert "SAT proof finished - no model found: SUCCESS!" in log


def test_wrong_carry_in_is_caught(tmp_path):
    # a first half whose LUT2 is zero never passes the carry-in on
    text = open(ALU_MAP).read()
    broken, count = re.subn(r"\.INIT0\(16'b0000000000001010\)", ".INIT0(16'b0000000000000010)", text)
    assert count == 1
    bad_map = tmp_path / "bad_alu.v"
    bad_map.write_text(broken)
    code, log = prove(tmp_path, bad_map)
    assert code != 0
    assert "SAT proof finished - model found: FAIL!" in log
