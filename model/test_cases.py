# Case file tests

import filecmp
from pathlib import Path

import pytest

from model import make_cases
from model.codec import RECORD_WORDS, SLICE_LINES, decode_record

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_is_current(name, tmp_path):
    scenario = make_cases.build(name, make_cases.CASES[name])
    make_cases.write(scenario, tmp_path / name)
    committed = CASES_DIR / name
    files = sorted(path.name for path in (tmp_path / name).iterdir())
    assert files == sorted(path.name for path in committed.iterdir())
    _, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed, files, shallow=False)
    assert not mismatch and not errors, f"{name}: {mismatch + errors} differ, run make cases"
    print(f"{name}: {len(files)} files match")


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_is_consistent(name):
    folder = CASES_DIR / name
    params = read_hex(folder / "params.hex")
    gram_base, blank, active, frames, window_count, slices, version_count, host_count, seed = params[:9]
    assert len(params) == 16 and params[9:] == [0] * 7
    assert slices == active // SLICE_LINES * 16

    gram = read_hex(folder / "gram.hex")
    windows = read_hex(folder / "windows.hex")
    host = read_hex(folder / "host.hex")
    index = read_hex(folder / "version_index.hex")
    records = read_hex(folder / "records.hex")
    first_lines = read_hex(folder / "first_line.hex")
    pixels = read_hex(folder / "pixels.hex")

    assert len(gram) == slices * RECORD_WORDS
    assert len(windows) == 8 * window_count
    assert len(host) == host_count
    assert len(index) == slices
    assert len(records) == RECORD_WORDS * version_count
    assert len(first_lines) == version_count
    assert len(pixels) == 720 * version_count

    # Check windows against their host pixels
    next_host = 0
    for number in range(window_count):
        start, page, width, height, x1, y1, first, count = windows[8 * number:8 * number + 8]
        assert start == page * y1 + x1 and page == 1440
        assert first == next_host and count == width * height
        assert x1 + width <= 1440 and y1 + height <= active
        next_host += count
    assert next_host == host_count

    # Check every version of every slice
    expected_first = 0
    for slice_index, entry in enumerate(index):
        first, count = entry >> 8, entry & 0xFF
        assert first == expected_first and count >= 1
        expected_first += count
        for version in range(first, first + count):
            words = records[RECORD_WORDS * version:RECORD_WORDS * (version + 1)]
            lines = decode_record(words)
            assert [pixel for line in lines for pixel in line] == pixels[720 * version:720 * (version + 1)]
            if version == first:
                assert first_lines[version] == 8
                assert words == gram[RECORD_WORDS * slice_index:RECORD_WORDS * (slice_index + 1)]
            else:
                kept = 14 * first_lines[version]
                assert first_lines[version] < 8
                assert words[:kept] == records[RECORD_WORDS * (version - 1):RECORD_WORDS * (version - 1) + kept]
    assert expected_first == version_count
    print(f"{name}: {slices} slices, {version_count} versions, {window_count} windows")


def test_total_size():
    total = sum(path.stat().st_size for path in CASES_DIR.rglob("*") if path.is_file())
    print(f"case files: {total / 1e6:.1f} MB")
    assert total < 20e6
