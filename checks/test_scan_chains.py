"""Scan chain judge on logs made here."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("scan_chains.py")


def write_flow_logs(folder, chains, swapped=None, left_out=None):
    folder.mkdir(parents=True, exist_ok=True)
    total = sum(length for _, length in chains) if swapped is None else swapped
    lines = [f"scan: {count} flops left out by pattern {pattern}" for pattern, count in (left_out or {}).items()]
    lines.append(f"scan: {total} flops swapped for scan flops")
    (folder / "2_1_floorplan.log").write_text("\n".join(lines) + "\n")
    lines = [f"scan: chain scan_in[{chain}] -> scan_out[{chain}] on core_clk, {length} flops" for chain, length in chains]
    (folder / "3_3_place_gp.log").write_text("\n".join(lines) + "\n")


def bench_log(top_lengths, partition_lengths, errors=0, done=True):
    lines = []
    for chain, length in enumerate(top_lengths):
        lines.append(f"CHAIN superion_fbc scan_in[{chain}] length {length} checked 300 errors {errors if chain == 3 else 0}")
    for chain, length in enumerate(partition_lengths):
        lines.append(f"CHAIN scanout_partition scan_in[{chain}] length {length} checked 300 errors 0")
    if done:
        lines.append("SCAN SHIFT DONE")
    return "\n".join(lines) + "\n"


TOP_OWN = [(8, 20), (9, 20), (10, 20), (11, 20), (12, 21), (13, 21), (14, 21), (15, 21), (16, 21), (17, 5), (18, 7)]
TOP_EXCLUDE = ["u_lane.u_upper.history[*", "u_lane.u_lower.history[*"]
TOP_LEFT_OUT = {"u_lane.u_upper.history[*": 96, "u_lane.u_lower.history[*": 96}


def write_config(path, patterns):
    lines = ["export SCAN_ENABLE_PORT = scan_en"]
    if patterns:
        lines.append("export SCAN_EXCLUDE = " + " \\\n\t".join(patterns))
    else:
        lines.append("export SCAN_EXCLUDE =")
    path.write_text("\n".join(lines) + "\n")


def judge(tmp_path, top_lengths, partition_lengths=(20, 21), swapped=None, top_report=TOP_OWN,
          top_left_out=TOP_LEFT_OUT, top_exclude=TOP_EXCLUDE, **bench):
    write_flow_logs(tmp_path / "partition", [(0, 20), (1, 21)])
    write_flow_logs(tmp_path / "top", top_report, swapped, top_left_out)
    write_config(tmp_path / "partition.mk", [])
    write_config(tmp_path / "top.mk", top_exclude)
    (tmp_path / "run.log").write_text(bench_log(top_lengths, partition_lengths, **bench))
    result = subprocess.run([sys.executable, str(SCRIPT), "--partition-logs", str(tmp_path / "partition"),
                             "--top-logs", str(tmp_path / "top"), "--bench-log", str(tmp_path / "run.log"),
                             "--partition-config", str(tmp_path / "partition.mk"),
                             "--top-config", str(tmp_path / "top.mk")],
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


GOOD_TOP = [20, 21] * 4 + [length for _, length in TOP_OWN]


def test_matching_chains_pass(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP)
    assert code == 0
    assert "scan chains: PASS" in output


def test_short_chain_fails(tmp_path):
    top = list(GOOD_TOP)
    top[9] = 19
    code, output = judge(tmp_path, top)
    assert code == 1
    assert "superion_fbc scan_in[9] is 19 flops long, the flow reports 20" in output


def test_corrupted_pattern_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, errors=2)
    assert code == 1
    assert "scan_in[3] corrupted its pattern" in output


def test_unfinished_run_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, done=False)
    assert code == 1
    assert "did not finish" in output


def test_missing_chain_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, partition_lengths=(20,))
    assert code == 1
    assert "scanout_partition scan_in[1] was not flushed" in output


def test_unstitched_flops_fail(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, swapped=120)
    assert code == 1
    assert "but 120 were swapped" in output


def test_long_top_chain_fails(tmp_path):
    report = list(TOP_OWN)
    report[8] = (16, 24)
    top = list(GOOD_TOP)
    top[16] = 24
    code, output = judge(tmp_path, top, top_report=report)
    assert code == 1
    assert "superion_fbc scan_in[16] is 1.143 times the longest partition chain, over 1.10" in output


def test_top_chain_within_limit_passes(tmp_path):
    report = list(TOP_OWN)
    report[8] = (16, 23)
    top = list(GOOD_TOP)
    top[16] = 23
    code, output = judge(tmp_path, top, top_report=report)
    assert code == 0
    assert "1.095 times the longest partition chain" in output


def test_missing_top_chain_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP[:-1], top_report=TOP_OWN[:-1])
    assert code == 1
    assert "the reports give 2 partition chains and 18 top chains" in output


def test_excluded_flops_reported(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP)
    assert code == 0
    assert "superion_fbc leaves 192 flops off its chains" in output
    assert "scanout_partition leaves 0 flops off its chains" in output


def test_unlisted_exclusion_fails(tmp_path):
    left_out = dict(TOP_LEFT_OUT, **{"u_registers.*": 12})
    code, output = judge(tmp_path, GOOD_TOP, top_left_out=left_out)
    assert code == 1
    assert "12 flops were left out by u_registers.*, which the level's SCAN_EXCLUDE does not list" in output


def test_unreported_pattern_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, top_left_out={"u_lane.u_upper.history[*": 96})
    assert code == 1
    assert "no count for the exclude pattern u_lane.u_lower.history[*" in output


def test_empty_pattern_fails(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP, top_left_out=dict(TOP_LEFT_OUT, **{"u_lane.u_lower.history[*": 0}))
    assert code == 1
    assert "the exclude pattern u_lane.u_lower.history[* left out no flop" in output


def test_missing_settings_fail(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP)
    (tmp_path / "top.mk").unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--partition-logs", str(tmp_path / "partition"),
                             "--top-logs", str(tmp_path / "top"), "--bench-log", str(tmp_path / "run.log"),
                             "--partition-config", str(tmp_path / "partition.mk"),
                             "--top-config", str(tmp_path / "top.mk")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "top.mk is missing" in result.stdout
