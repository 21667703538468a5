import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_lpf.py"
LPF = ROOT / "constraints" / "qf_card.lpf"
PINS = ROOT / "constraints" / "pin_plan.csv"
CLOCKS = ROOT / "constraints" / "clocks.csv"


def run(lpf=LPF, pins=PINS, clocks=CLOCKS):
    return subprocess.run([sys.executable, str(CHECK), str(lpf), str(pins), str(clocks)],
                          capture_output=True, text=True)


def planted(tmp_path, old, new, source=LPF):
    text = source.read_text()
    assert text.count(old) == 1, f"fault site {old!r} not unique in {source.name}"
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def test_committed_lpf_passes():
    result = run()
    assert result.returncode == 0, result.stderr


def test_clk_ref_at_half_frequency_fails(tmp_path):
    result = run(lpf=planted(tmp_path, 'FREQUENCY PORT "clk_ref" 25 MHz;',
                             'FREQUENCY PORT "clk_ref" 12.5 MHz;'))
    assert result.returncode != 0
    assert "clk_ref" in result.stderr and "12.5 MHz" in result.stderr


def test_data_pair_as_lvcmos25_fails(tmp_path):
    result = run(lpf=planted(tmp_path, 'IOBUF PORT "link0_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;',
                             'IOBUF PORT "link0_data_p[3]" IO_TYPE=LVCMOS25;'))
    assert result.returncode != 0
    assert "link0_data_p[3]" in result.stderr


def test_moved_ball_fails(tmp_path):
    ball = next(line.split(",")[2] for line in PINS.read_text().splitlines()
                if line.startswith("eth_rxc[2],"))
    result = run(lpf=planted(tmp_path, f'LOCATE COMP "eth_rxc[2]" SITE "{ball}";',
                             'LOCATE COMP "eth_rxc[2]" SITE "A12";'))
    assert result.returncode != 0
    assert "eth_rxc[2]" in result.stderr


def test_missing_iobuf_fails(tmp_path):
    result = run(lpf=planted(tmp_path, 'IOBUF PORT "bmc_alert_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;\n', ""))
    assert result.returncode != 0
    assert "bmc_alert_n: expected one IOBUF" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result = run(lpf=planted(tmp_path, "# clocks\n", "# clocks\nUSE PRIMARY NET \"clk_core\";\n"))
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_mixed_bank_vccio_fails(tmp_path):
    pins = planted(tmp_path, "bmc_miso,out,V1,PB6B,8,D4/MOSI2/IO4,LVCMOS33,3.3,SLEWRATE=SLOW DRIVE=8",
                   "bmc_miso,out,V1,PB6B,8,D4/MOSI2/IO4,LVCMOS25,2.5,SLEWRATE=SLOW", source=PINS)
    lpf = planted(tmp_path, 'IOBUF PORT "bmc_miso" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;',
                  'IOBUF PORT "bmc_miso" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;')
    result = run(lpf=lpf, pins=pins)
    assert result.returncode != 0
    assert "bank 8: mixed VCCIO" in result.stderr


def test_lvds_output_off_ab_pair_fails(tmp_path):
    # the return pair and the frame pair trade balls in both files, so only the pair rule fails
    pins = (PINS.read_text()
            .replace("link0_ret_p,out,H4,PL41A,", "link0_ret_p,out,H5,PL41C,")
            .replace("link0_frame_p,in,H5,PL41C,", "link0_frame_p,in,H4,PL41A,"))
    lpf = (LPF.read_text()
           .replace('"link0_ret_p" SITE "H4"', '"link0_ret_p" SITE "H5"')
           .replace('"link0_frame_p" SITE "H5"', '"link0_frame_p" SITE "H4"'))
    (tmp_path / "pins.csv").write_text(pins)
    (tmp_path / "bad.lpf").write_text(lpf)
    result = run(lpf=tmp_path / "bad.lpf", pins=tmp_path / "pins.csv")
    assert result.returncode != 0
    assert "not on an A/B pair" in result.stderr
    assert "LPF line" not in result.stderr


def test_missing_clock_table_fails(tmp_path):
    result = run(clocks=tmp_path / "absent.csv")
    assert result.returncode != 0
    assert "not found" in result.stderr


def test_generator_is_deterministic(tmp_path):
    out = [tmp_path / "pin_plan.csv", tmp_path / "qf_card.lpf"]
    subprocess.run([sys.executable, str(ROOT / "constraints" / "make_pins.py"),
                    "--pin-plan", str(out[0]), "--lpf", str(out[1])], check=True)
    assert out[0].read_text() == PINS.read_text()
    assert out[1].read_text() == LPF.read_text()
