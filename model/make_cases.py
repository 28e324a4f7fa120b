# Testbench case generator

import argparse
import random
from collections import Counter
from pathlib import Path

from model import images
from model.codec import RECORD_WORDS, SLICE_LINES, SLOT_WORDS, line_trace
from model.scenario import PANEL_LINES, SLICE_COLUMNS, Scenario, record_address

# Windows are (x1, y1, width, height, host content). Random records are
# (slice row, slice column) pairs whose initial record is random words.
CASES = {
    "workload": dict(active=24, frames=3, seed=101, image=images.MIXED, windows=[
        (115, 0, 40, 24, "text"),
        (475, 0, 40, 24, "photo"),
        (835, 0, 40, 24, "text"),
        (1195, 0, 44, 24, "gradient"),
    ]),
    "reset_core": dict(active=16, seed=102, windows=[
        (100, 0, 40, 16, "text"),
        (600, 8, 40, 8, "photo"),
        (1000, 0, 40, 16, "text"),
    ]),
    "reset_host": dict(active=16, seed=103, windows=[
        (100, 0, 40, 16, "text"),
        (600, 8, 40, 8, "photo"),
    ]),
    "reset_apb": dict(active=16, seed=104, windows=[
        (100, 0, 40, 16, "text"),
        (600, 8, 40, 8, "photo"),
    ]),
    "gram_stall": dict(active=24, seed=105),
    "straddle": dict(active=24, seed=106, windows=[
        (320, 8, 80, 8, "text"),
    ]),
    "back_to_back": dict(active=16, seed=107, windows=[
        (190, 9, 30, 4, "text"),
        (230, 10, 30, 6, "photo"),
    ]),
    "worst_case": dict(active=16, seed=108, image=images.WORST, windows=[
        (630, 8, 90, 8, "noise"),
    ]),
    "first_frame": dict(active=16, blank=3, seed=109),

    # Scanout switched off: core resets with the lanes idle, and a fetch
    # held up across two frame starts. Walked after first_frame.
    "scan_off": dict(active=8, frames=10, seed=117),
    "random_record": dict(active=16, seed=110, random_records=[(1, 2), (1, 5), (1, 9), (1, 14)], windows=[
        (470, 10, 40, 4, "text"),
    ]),
    "last_slice": dict(active=16, gram_base=0, seed=111, windows=[
        (1350, 8, 90, 8, "text"),
    ]),
    "narrow_window": dict(active=24, frames=3, seed=112, windows=[
        (500, 0, 40, 24, "text"),
    ]),

    # One window, recompressed four times from starts at four phases of
    # scanout. Three or four columns cover the inner columns whole, as the
    # plan's narrow-window rate assumes.
    "narrow_window_1": dict(active=32, frames=6, seed=113, windows=[
        (500, 8, 40, 24, kind) for kind in ("text", "photo", "gradient", "text")
    ]),
    "narrow_window_2": dict(active=32, frames=6, seed=114, windows=[
        (500, 8, 80, 24, kind) for kind in ("text", "photo", "gradient", "text")
    ]),
    "narrow_window_4": dict(active=32, frames=6, seed=115, windows=[
        (500, 8, 260, 24, kind) for kind in ("text", "photo", "gradient", "text")
    ]),

    # Resets during a write to a spare and during copies, each on slices of
    # its own, since an aborted window leaves its slices old or new.
    "reset_copy": dict(active=32, frames=8, seed=116, windows=[
        (140, 8, 40, 16, "text"),
        (500, 12, 40, 12, "photo"),
        (860, 8, 80, 24, "text"),
        (1220, 8, 80, 16, "gradient"),
        (320, 16, 40, 8, "photo"),
    ]),

    # An APB reset during a copy home, and a second window at WIN_START 0
    # that the bench programs and starts in the first APB cycles after it.
    "reset_apb_start": dict(active=24, frames=4, seed=117, windows=[
        (1220, 8, 80, 16, "gradient"),
        (0, 0, 40, 8, "text"),
    ]),

    # An APB reset aborts the first window while the host FIFO holds its
    # pixels, and the second window must take none of them.
    "reset_flush": dict(active=16, seed=117, windows=[
        (100, 0, 40, 16, "text"),
        (600, 8, 40, 8, "photo"),
    ]),

    # Six pairs of one-slice windows. An APB reset aborts the first of each
    # pair just after a host pixel was accepted, and the second must take the
    # host's pixels from its first one. Scanout stays off, so a GRAM_BASE of
    # 0 lets every window start at once.
    "reset_last_pixel": dict(active=16, frames=0, gram_base=0, seed=118, windows=[
        window for column in range(6)
        for window in ((90 * column + 20, 0, 40, 8, "text"), (90 * column + 30, 15, 24, 1, "photo"))
    ]),

    # A window of two slice rows, run under long and random read latencies,
    # so that the last record of its first row is written home slowly while
    # the next row's records are encoded. The seed also seeds the bench's
    # latencies, and the bench's start was chosen with it. Walked after
    # gram_stall.
    "read_latency": dict(active=16, seed=12, windows=[
        (722, 2, 179, 13, "photo"),
    ]),

    # A window of ten slice columns over two rows from line 2, started with
    # the strobes stopped in the zone of row 0 and reads returning late, so
    # that the spares fill and the first record of row 1 waits complete in
    # the record buffer behind the last one of row 0. The seed also seeds the
    # bench's latencies, and the bench's stop line was chosen with it. Walked
    # after gram_stall.
    "record_switch": dict(active=16, frames=4, seed=122, windows=[
        (270, 2, 900, 14, "photo"),
    ]),

    # Windows that reach below ACTIVE_LINES, which the bench programs
    # itself, since the model refuses them. Walked after last_slice.
    "window_below_frame": dict(active=16, seed=120),

    # A START that waits in the core for a new GRAM_BASE when a host reset
    # comes. Both windows have the same size, so that a start left waiting
    # would take the second window's pixels whole. Walked after reset_host.
    "reset_host_start": dict(active=16, frames=0, seed=121, windows=[
        (100, 8, 40, 8, "text"),
        (600, 8, 40, 8, "photo"),
    ]),
}

DEFAULTS = dict(gram_base=0x10000, blank=2, frames=2, image=images.MIXED, windows=[], random_records=[])

FULL_FRAME_WORDS = PANEL_LINES // SLICE_LINES * SLICE_COLUMNS * RECORD_WORDS


def hex_file(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def build(name, settings):
    case = dict(DEFAULTS, **settings)
    rng = random.Random(case["seed"])
    scenario = Scenario(case["active"], case["gram_base"], case["blank"], case["frames"], case["seed"])

    # Initial image
    scenario.load_image(images.panel(case["active"], case["image"], rng))
    for row, column in case["random_records"]:
        scenario.load_words(row, column, [rng.getrandbits(64) for _ in range(RECORD_WORDS)])

    # Windows in order
    for x1, y1, width, height, kind in case["windows"]:
        content = images.KINDS[kind](width, height, rng)
        scenario.run_window(x1, y1, width, height, content)
    return scenario


def mode_counts(scenario):
    counts = Counter()
    for version in scenario.version_list():
        above = None
        for y in range(SLICE_LINES):
            slot = version.words[SLOT_WORDS * y:SLOT_WORDS * (y + 1)]
            counts.update(entry["mode"] for entry in line_trace(slot, above))
            above = version.lines[y]
    return counts


def write(scenario, folder):
    folder.mkdir(parents=True, exist_ok=True)
    versions = scenario.version_list()

    params = [
        scenario.gram_base,
        scenario.blank_lines,
        scenario.active_lines,
        scenario.frames,
        len(scenario.windows),
        scenario.slice_count,
        len(versions),
        len(scenario.host),
        scenario.seed,
    ]
    hex_file(folder / "params.hex", params + [0] * (16 - len(params)), 8)

    gram = []
    for row in range(scenario.slice_rows):
        for column in range(SLICE_COLUMNS):
            gram.extend(scenario.versions[SLICE_COLUMNS * row + column][0].words)
    hex_file(folder / "gram.hex", gram, 16)

    hex_file(folder / "windows.hex", [word for window in scenario.windows for word in window.words()], 8)
    hex_file(folder / "host.hex", scenario.host, 8)
    hex_file(folder / "version_index.hex", scenario.version_index(), 8)
    hex_file(folder / "records.hex", [word for version in versions for word in version.words], 16)
    hex_file(folder / "first_line.hex", [version.first_line for version in versions], 8)
    hex_file(folder / "pixels.hex", [pixel for version in versions for pixel in version.pixels()], 8)

    # Address of the last word of a full-size frame
    if scenario.gram_base == 0:
        last = record_address(scenario.gram_base, PANEL_LINES // SLICE_LINES - 1, SLICE_COLUMNS - 1) + RECORD_WORDS - 1
        assert last == scenario.gram_base + FULL_FRAME_WORDS - 1
        hex_file(folder / "last_record.hex", [last], 8)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    arguments.out.mkdir(parents=True, exist_ok=True)

    for name in names:
        print(f"{name}: building", flush=True)
        scenario = build(name, CASES[name])
        write(scenario, arguments.out / name)
        counts = mode_counts(scenario)
        modes = " ".join(f"{mode} {counts[mode]}" for mode in ("MAP", "BP", "ICH", "FB"))
        print(f"{name}: {scenario.slice_count} slices, {len(scenario.version_list())} versions, "
              f"{len(scenario.windows)} windows, {len(scenario.host)} host pixels, groups {modes}", flush=True)
    print(f"wrote {len(names)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
