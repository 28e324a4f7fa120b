"""Clock tree judge on reports made here."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_tree.py")


def partition_report(capture_arrival=1.60, end=True):
    lines = [
        "level scanout_partition",
        "stage 5_route",
        "corner slow",
        "wires extracted",
        "flop u_a.q_reg/CLK sg13g2_dfrbpq_1 1.5000",
        f"flop u_b.capture_reg/CLK sg13g2_dfrbpq_1 {capture_arrival:.4f}",
        "sram u_sram.u_macro/A_CLK RM_IHPSG13_1P_256x64_c2_bm_bist 1.4000",
        "read u_sram.u_macro/A_CLK 1.4000",
        "capture u_sram.u_macro/A_CLK u_b.capture_reg/D",
    ]
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def top_report(pin_arrivals=(2.0, 2.1, 2.0, 2.1), extra=""):
    lines = [
        "level superion_fbc",
        "stage 5_route",
        "corner slow",
        "wires extracted",
        "flop u_top.q_reg/CLK sg13g2_dfrbpq_1 3.7000",
        "flop u_top.capture_reg/CLK sg13g2_dfrbpq_1 3.8000",
        "sram u_ram.u_macro/A_CLK RM_IHPSG13_1P_256x32_c2_bm_bist 3.6000",
    ]
    lines += [f"partition u_partition{index}/core_clk scanout_partition {arrival:.4f}" for index, arrival in enumerate(pin_arrivals)]
    lines += [
        "read u_ram.u_macro/A_CLK 3.6000",
        "capture u_ram.u_macro/A_CLK u_top.capture_reg/D",
    ]
    if extra:
        lines.append(extra)
    lines.append("end")
    return "\n".join(lines) + "\n"


def judge(tmp_path, partition, top):
    partition_file = tmp_path / "scanout_partition.txt"
    top_file = tmp_path / "superion_fbc.txt"
    if partition is not None:
        partition_file.write_text(partition)
    if top is not None:
        top_file.write_text(top)
    result = subprocess.run([sys.executable, str(SCRIPT), "--partition", str(partition_file), "--top", str(top_file)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_good_reports_pass(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report())
    assert code == 0
    assert "clock tree: PASS" in output
    assert "skew 0.300 ns" in output


def test_skew_over_limit_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report(pin_arrivals=(2.0, 2.1, 2.0, 2.7)))
    assert code == 1
    assert "MISS skew" in output


def test_insertion_over_limit_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report(pin_arrivals=(3.3, 3.3, 3.3, 3.3),
                         extra="flop u_top.late_reg/CLK sg13g2_dfrbpq_1 5.2000"))
    assert code == 1
    assert "MISS insertion delay" in output


def test_sram_lag_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(capture_arrival=1.35), top_report())
    assert code == 1
    assert "lags a capture register" in output


def test_sram_lead_under_margin_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(capture_arrival=1.43), top_report())
    assert code == 1
    assert "leads a capture register by only 0.030 ns" in output


def test_sram_lead_over_limit_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(capture_arrival=1.95), top_report())
    assert code == 1
    assert "leads a capture register by 0.550 ns" in output


def test_cut_report_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(end=False), top_report())
    assert code == 1
    assert "no end line" in output


def test_unparsed_line_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report(extra="flop u_top.odd_reg/CLK sg13g2_dfrbpq_1 INF ns"))
    assert code == 1
    assert "cannot read" in output


def test_missing_arrival_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report(extra="flop u_top.odd_reg/CLK sg13g2_dfrbpq_1 inf"))
    assert code == 1
    assert "has no clock arrival" in output


def test_missing_top_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), None)
    assert code == 1
    assert "superion_fbc.txt is missing" in output


def test_missing_partition_pin_fails(tmp_path):
    code, output = judge(tmp_path, partition_report(), top_report(pin_arrivals=(2.0, 2.1, 2.0)))
    assert code == 1
    assert "3 partition pins, expected 4" in output
