"""Flat timing judge on reports made here."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.py")


def write_exports(folder, top_wires="extracted"):
    for level, wires in (("scanout_partition", "extracted"), ("superion_fbc", top_wires)):
        (folder / f"{level}.v").write_text(f"module {level};\nendmodule\n")
        (folder / f"{level}.stage").write_text(f"level {level}\nstage 6_final\nwires {wires}\n")


def mode_report(mode, hold_slow=0.05, extra=(), end=True):
    lines = [f"mode {mode}", "partial 0"]
    lines += list(extra)
    lines += [
        "slack slow setup 0.1200 0.0000",
        f"slack slow hold {hold_slow:.4f} {min(hold_slow, 0.0):.4f}",
        "slack fast setup 1.5000 0.0000",
        "slack fast hold 0.0200 0.0000",
    ]
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def judge(folder, func=None, shift=None, top_wires="extracted"):
    write_exports(folder, top_wires)
    for mode, text in (("func", func), ("shift", shift)):
        if text is not None:
            (folder / f"{mode}.txt").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--folder", str(folder)], capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_met_timing_passes(tmp_path):
    code, output = judge(tmp_path, mode_report("func"), mode_report("shift"))
    assert code == 0
    assert "flat timing: PASS" in output


def test_hold_miss_fails(tmp_path):
    code, output = judge(tmp_path, mode_report("func"), mode_report("shift", hold_slow=-0.0300))
    assert code == 1
    assert "MISS shift hold at slow: worst slack -0.030 ns" in output


def test_missing_mode_fails(tmp_path):
    code, output = judge(tmp_path, mode_report("func"), None)
    assert code == 1
    assert "shift.txt is missing" in output


def test_cut_report_fails(tmp_path):
    code, output = judge(tmp_path, mode_report("func", end=False), mode_report("shift"))
    assert code == 1
    assert "no end line" in output


def test_missing_corner_fails(tmp_path):
    text = mode_report("func").replace("slack fast hold 0.0200 0.0000\n", "")
    code, output = judge(tmp_path, text, mode_report("shift"))
    assert code == 1
    assert "no hold slack at the fast corner" in output


def test_unreadable_line_fails(tmp_path):
    code, output = judge(tmp_path, mode_report("func", extra=["slack slow setup pending"]), mode_report("shift"))
    assert code == 1
    assert "cannot read" in output


def test_missing_parasitics_fail(tmp_path):
    code, output = judge(tmp_path, mode_report("func", extra=["unannotated u_partition0/_0123_/Y 4"]), mode_report("shift"))
    assert code == 1
    assert "drives 4 loads without parasitics" in output


def test_estimated_wires_fail(tmp_path):
    code, output = judge(tmp_path, mode_report("func"), mode_report("shift"), top_wires="estimated")
    assert code == 1
    assert "superion_fbc has estimated wires only" in output


def test_missing_export_fails(tmp_path):
    write_exports(tmp_path)
    (tmp_path / "superion_fbc.v").unlink()
    (tmp_path / "func.txt").write_text(mode_report("func"))
    (tmp_path / "shift.txt").write_text(mode_report("shift"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--folder", str(tmp_path)], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "superion_fbc has no export" in result.stdout
