#!/usr/bin/env python3
"""Write the recompress engine smoke vectors into tests/cases/recompress_engine/."""

import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import images  # noqa: E402
from model.codec import RECORD_WORDS, SLOT_WORDS  # noqa: E402
from model.scenario import Scenario, touched_slices  # noqa: E402

GRAM_BASE = 0x10000
ACTIVE_LINES = 16
SEED = 7

# x1, y1, width, height, content; the last window is the one the bench aborts
WINDOWS = [
    (100, 0, 40, 16, "photo"),
    (1350, 4, 44, 12, "text"),
    (170, 9, 200, 3, "gradient"),
    (5, 7, 1, 1, "flat"),
    (720, 8, 90, 8, "noise"),
    (0, 8, 1440, 3, "photo"),
    (270, 0, 360, 2, "edges"),
]
THROUGHPUT_WINDOW = 5
ABORT_WINDOW = 6


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def main():
    rng = random.Random(SEED)
    scenario = Scenario(ACTIVE_LINES, gram_base=GRAM_BASE, seed=SEED)
    scenario.load_image(images.panel(ACTIVE_LINES, images.MIXED, rng))
    initial = [scenario.memory[GRAM_BASE + index] for index in range(scenario.slice_count * RECORD_WORDS)]

    # expected writes, window by window
    window_words = []
    writes = []
    host = []
    before_abort = None
    for number, (x1, y1, width, height, kind) in enumerate(WINDOWS):
        if number == ABORT_WINDOW:
            before_abort = copy.deepcopy(scenario.memory)
        content = images.KINDS[kind](width, height, rng)
        first_host = len(scenario.host)
        first_write = len(writes)
        scenario.run_window(x1, y1, width, height, content)
        for row, column in touched_slices(x1, y1, width, height):
            version = scenario.versions[16 * row + column][-1]
            base = scenario.address(row, column)
            for index in range(SLOT_WORDS * version.first_line, RECORD_WORDS):
                writes.append((base + index, version.words[index]))
        window_words.append([x1, y1, width, height, first_host, width * height, first_write, len(writes) - first_write])
        print(f"window {number}: {width}x{height} at ({x1}, {y1}), "
              f"{len(touched_slices(x1, y1, width, height))} slices, {len(writes) - first_write} writes")
    host = scenario.host

    # records as they stand before the aborted window, and after it in full
    slices = scenario.slice_count * RECORD_WORDS
    old_image = [before_abort[GRAM_BASE + index] for index in range(slices)]
    new_image = [scenario.memory[GRAM_BASE + index] for index in range(slices)]

    folder = ROOT / "tests" / "cases" / "recompress_engine"
    folder.mkdir(parents=True, exist_ok=True)
    params = [GRAM_BASE, len(initial), len(WINDOWS), len(writes), len(host), THROUGHPUT_WINDOW, ABORT_WINDOW, SEED]
    (folder / "params.hex").write_text(hex_lines(params, 8))
    (folder / "gram.hex").write_text(hex_lines(initial, 16))
    (folder / "windows.hex").write_text(hex_lines([word for window in window_words for word in window], 8))
    (folder / "host.hex").write_text(hex_lines(host, 8))
    (folder / "writes.hex").write_text(hex_lines([(address << 64) | data for address, data in writes], 21))
    (folder / "old_image.hex").write_text(hex_lines(old_image, 16))
    (folder / "new_image.hex").write_text(hex_lines(new_image, 16))
    (folder / "README.rst").write_text("Written by tb/make_recompress_vectors.py.\n")
    print(f"wrote {folder.relative_to(ROOT)}: {len(writes)} writes, {len(host)} host pixels")


if __name__ == "__main__":
    main()
