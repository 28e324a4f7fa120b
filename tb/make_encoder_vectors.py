#!/usr/bin/env python3
# Encoder lane vectors

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import images  # noqa: E402
from model.codec import SLICE_LINES, SLICE_WIDTH, SLOT_WORDS, encode_record, join, line_trace  # noqa: E402

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "encoder_lane"

# Content of each slice: (left kind, right kind, column where the right kind starts, first line)
SLICES = [
    ("flat", "flat", 90, 0),
    ("gradient", "gradient", 90, 0),
    ("text", "text", 90, 3),
    ("noise", "noise", 90, 7),
    ("edges", "edges", 90, 0),
    ("photo", "photo", 90, 1),
    ("text", "noise", 45, 2),
    ("black", "text", 30, 0),
    ("noise", "flat", 60, 5),
    ("gradient", "edges", 51, 4),
    ("photo", "text", 24, 6),
    ("edges", "noise", 33, 3),
    ("black", "black", 90, 0),
    ("text", "gradient", 66, 7),
    ("flat", "noise", 12, 1),
    ("noise", "text", 75, 0),
    ("photo", "edges", 40, 2),
    ("text", "text", 90, 0),
    ("noise", "noise", 90, 0),
    ("gradient", "photo", 45, 5),
    ("palette", "palette", 90, 0),
    ("palette", "noise", 54, 3),
    ("edges", "palette", 27, 1),
    ("noise", "gradient", 9, 6),
    ("levels", "levels", 90, 0),
    ("levels", "noise", 48, 2),
    ("noise", "levels", 36, 0),
    ("recall", "recall", 90, 0),
    ("recall", "recall", 90, 3),
    ("recall", "text", 60, 0),
]

KINDS = ("flat", "gradient", "photo", "noise", "edges", "text", "black", "palette", "levels", "recall")


def black(width, height, rng):
    return [[0] * width for _ in range(height)]


# Colours in random runs, so that indexed groups follow every kind of group
def palette(width, height, rng, count=5):
    colours = [0] + [images.random_color(rng) for _ in range(count)]
    lines = []
    for _ in range(height):
        line = []
        while len(line) < width:
            line.extend([rng.choice(colours)] * rng.randrange(1, 9))
        lines.append(line[:width])
    return lines


# Runs of colours that a fallback group rebuilds exactly, so that indexed groups follow fallback groups
def levels(width, height, rng):
    lines = noise(width, height, rng)
    for line in lines:
        x = 0
        while x < width:
            colour = join(*(128 * rng.randrange(8) + 64 for _ in range(3)))
            run = rng.randrange(1, 12)
            line[x:x + run] = [colour] * len(line[x:x + run])
            x += run
    return lines


# Black groups to bring the step down to 0, then groups of near colours, each followed by two groups that
# repeat pixels from up to ten such groups back, so that indexed groups reach deep into the history
def recall(width, height, rng):
    line = [0] * 24
    pool = []
    pixel = images.random_color(rng)
    while len(line) < width:
        fresh = []
        for _ in range(3):
            pixel = join(*(images.clamp(((pixel >> shift) & 0x3FF) + rng.randrange(-3, 4)) for shift in (20, 10, 0)))
            fresh.append(pixel)
        line.extend(fresh)
        pool = (pool + fresh)[-30:]
        for _ in range(2):
            line.extend(rng.choice(pool) for _ in range(3))
    return [list(line[:width]) for _ in range(height)]


def noise(width, height, rng):
    return images.noise(width, height, rng)


def content(kind, rng):
    if kind == "black":
        return black(SLICE_WIDTH, SLICE_LINES, rng)
    if kind == "palette":
        return palette(SLICE_WIDTH, SLICE_LINES, rng, rng.choice((3, 5, 12, 20)))
    if kind == "levels":
        return levels(SLICE_WIDTH, SLICE_LINES, rng)
    if kind == "recall":
        return recall(SLICE_WIDTH, SLICE_LINES, rng)
    return images.KINDS[kind](SLICE_WIDTH, SLICE_LINES, rng)


def compose(left, right, split, rng):
    first = content(left, rng)
    second = content(right, rng)
    return [first[y][:split] + second[y][split:] for y in range(SLICE_LINES)]


def main():
    parser = argparse.ArgumentParser(description="Write the encoder lane's unit vectors")
    parser.add_argument("--seed", type=int, default=2031)
    parser.add_argument("--random", type=int, default=40, help="random slices after the fixed ones")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Add random mixes to the fixed slices
    table = list(SLICES)
    for _ in range(arguments.random):
        table.append((rng.choice(KINDS), rng.choice(KINDS), rng.randrange(91), rng.randrange(8)))

    pixels = []
    words = []
    first_lines = []
    modes = Counter()
    deepest = 0
    for number, (left, right, split, first_line) in enumerate(table):
        # Store an old record, then overwrite lines first_line..7 with new content
        old_source = compose(left, right, split, rng)
        old_words, old_recon = encode_record(old_source, 0, None)
        new_source = compose(right, left, SLICE_WIDTH - split, rng)
        merged = [old_recon[y] if y < first_line else new_source[y] for y in range(SLICE_LINES)]
        new_words, new_recon = encode_record(merged, first_line, old_words)

        # Count the modes of the lines the lane encodes
        line_modes = Counter()
        for y in range(first_line, SLICE_LINES):
            above = new_recon[y - 1] if y > 0 else None
            for group in line_trace(new_words[SLOT_WORDS * y:SLOT_WORDS * (y + 1)], above):
                line_modes[group["mode"]] += 1
                if group["mode"] == "ICH":
                    deepest = max(deepest, *group["indices"])
        modes.update(line_modes)
        summary = " ".join(f"{mode} {count}" for mode, count in sorted(line_modes.items()))
        print(f"slice {number:2d}: {left}/{right} at {split}, first line {first_line}: {summary}")

        for line in merged:
            pixels.extend(line)
        words.extend(new_words)
        first_lines.append(first_line)

    # Write the files for $readmemh
    (arguments.out / "params.hex").write_text(f"{len(table):08x}\n")
    (arguments.out / "first_line.hex").write_text("".join(f"{value:08x}\n" for value in first_lines))
    (arguments.out / "pixels.hex").write_text("".join(f"{value:08x}\n" for value in pixels))
    (arguments.out / "words.hex").write_text("".join(f"{value:016x}\n" for value in words))
    total = " ".join(f"{mode} {count}" for mode, count in sorted(modes.items()))
    print(f"wrote {len(table)} slices to {arguments.out}: {total}, deepest history index {deepest}")
    missing = {"MAP", "BP", "ICH", "FB"} - set(modes)
    if missing:
        print(f"modes not covered: {' '.join(sorted(missing))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
