"""Scan chain judge on logs made here."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("scan_chains.py")


def write_flow_logs(folder, chains, swapped=None):
    folder.mkdir(parents=True, exist_ok=True)
    total = sum(length for _, length in chains) if swapped is None else swapped
    (folder / "2_1_floorplan.log").write_text(f"scan: {total} flops swapped for scan flops\n")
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


def judge(tmp_path, top_lengths, partition_lengths=(20, 21), swapped=None, **bench):
    write_flow_logs(tmp_path / "partition", [(0, 20), (1, 21)])
    write_flow_logs(tmp_path / "top", [(8, 50), (9, 51), (10, 5), (11, 7)], swapped)
    (tmp_path / "run.log").write_text(bench_log(top_lengths, partition_lengths, **bench))
    result = subprocess.run([sys.executable, str(SCRIPT), "--partition-logs", str(tmp_path / "partition"),
                             "--top-logs", str(tmp_path / "top"), "--bench-log", str(tmp_path / "run.log")],
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


GOOD_TOP = [20, 21] * 4 + [50, 51, 5, 7]


def test_matching_chains_pass(tmp_path):
    code, output = judge(tmp_path, GOOD_TOP)
    assert code == 0
    assert "scan chains: PASS" in output


def test_short_chain_fails(tmp_path):
    top = list(GOOD_TOP)
    top[9] = 50
    code, output = judge(tmp_path, top)
    assert code == 1
    assert "superion_fbc scan_in[9] is 50 flops long, the flow reports 51" in output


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
