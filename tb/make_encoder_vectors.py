#!/usr/bin/env python3
# Encoder lane vectors

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import images  # noqa: E402
from model.codec import SLICE_LINES, SLICE_WIDTH, SLOT_WORDS, encode_record, line_trace  # noqa: E402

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
]


def black(width, height, rng):
    return [[0] * width for _ in range(height)]


# Few colours in random runs, so that indexed groups follow every kind of group
def palette(width, height, rng):
    colours = [0] + [images.random_color(rng) for _ in range(5)]
    lines = []
    for _ in range(height):
        line = []
        while len(line) < width:
            line.extend([rng.choice(colours)] * rng.randrange(1, 9))
        lines.append(line[:width])
    return lines


def content(kind, rng):
    if kind == "black":
        return black(SLICE_WIDTH, SLICE_LINES, rng)
    if kind == "palette":
        return palette(SLICE_WIDTH, SLICE_LINES, rng)
    return images.KINDS[kind](SLICE_WIDTH, SLICE_LINES, rng)


def compose(left, right, split, rng):
    first = content(left, rng)
    second = content(right, rng)
    return [first[y][:split] + second[y][split:] for y in range(SLICE_LINES)]


def main():
    parser = argparse.ArgumentParser(description="Write the encoder lane's unit vectors")
    parser.add_argument("--seed", type=int, default=2031)
    parser.add_argument("--out", type=Path, default=OUTPUT)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    pixels = []
    words = []
    first_lines = []
    modes = Counter()
    for number, (left, right, split, first_line) in enumerate(SLICES):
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
        modes.update(line_modes)
        summary = " ".join(f"{mode} {count}" for mode, count in sorted(line_modes.items()))
        print(f"slice {number:2d}: {left}/{right} at {split}, first line {first_line}: {summary}")

        for line in merged:
            pixels.extend(line)
        words.extend(new_words)
        first_lines.append(first_line)

    # Write the files for $readmemh
    (arguments.out / "params.hex").write_text(f"{len(SLICES):08x}\n")
    (arguments.out / "first_line.hex").write_text("".join(f"{value:08x}\n" for value in first_lines))
    (arguments.out / "pixels.hex").write_text("".join(f"{value:08x}\n" for value in pixels))
    (arguments.out / "words.hex").write_text("".join(f"{value:016x}\n" for value in words))
    total = " ".join(f"{mode} {count}" for mode, count in sorted(modes.items()))
    print(f"wrote {len(SLICES)} slices to {arguments.out}: {total}")
    missing = {"MAP", "BP", "ICH", "FB"} - set(modes)
    if missing:
        print(f"modes not covered: {' '.join(sorted(missing))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
