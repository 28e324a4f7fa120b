# Codec quality on the testbench images

import argparse
import math
import random
from collections import Counter
from pathlib import Path

from model import images
from model.codec import COMPONENT_MAX, SLICE_LINES, SLICE_WIDTH, SLOT_WORDS, encode_record, line_trace, split
from model.make_cases import CASES, DEFAULTS
from model.scenario import SLICE_COLUMNS


class Tally:

    def __init__(self):
        self.squares = 0
        self.samples = 0
        self.worst = 0
        self.groups = 0
        self.fallback = 0
        self.slices = 0

    def add_slice(self, source, words, recon):
        self.slices += 1
        for source_line, recon_line in zip(source, recon):
            for source_pixel, recon_pixel in zip(source_line, recon_line):
                for a, b in zip(split(source_pixel), split(recon_pixel)):
                    self.squares += (a - b) ** 2
                    self.worst = max(self.worst, abs(a - b))
                    self.samples += 1
        above = None
        for y in range(SLICE_LINES):
            modes = Counter(entry["mode"] for entry in line_trace(words[SLOT_WORDS * y:SLOT_WORDS * (y + 1)], above))
            self.groups += sum(modes.values())
            self.fallback += modes["FB"]
            above = recon[y]

    def psnr(self):
        if self.squares == 0:
            return "lossless"
        return f"{10 * math.log10(COMPONENT_MAX ** 2 * self.samples / self.squares):.1f} dB"

    def row(self, name):
        return [name, str(self.slices), self.psnr(), str(self.worst), f"{100 * self.fallback / self.groups:.1f}%"]


# Rebuild the initial panel image of a case as its case file was made
def case_image(settings):
    case = dict(DEFAULTS, **settings)
    rng = random.Random(case["seed"])
    kinds = case["image"]
    return images.panel(case["active"], kinds, rng), kinds


def measure(names):
    by_case = {}
    by_kind = {}
    total = Tally()
    for name in names:
        print(f"quality: encoding the image of {name}", flush=True)
        image, kinds = case_image(CASES[name])
        tally = by_case[name] = Tally()
        for row in range(len(image) // SLICE_LINES):
            for column in range(SLICE_COLUMNS):
                left = SLICE_WIDTH * column
                source = [image[SLICE_LINES * row + y][left:left + SLICE_WIDTH] for y in range(SLICE_LINES)]
                words, recon = encode_record(source, 0, None)
                kind = kinds[(column + 3 * row) % len(kinds)]
                for target in (tally, by_kind.setdefault(kind, Tally()), total):
                    target.add_slice(source, words, recon)
    return by_case, by_kind, total


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Measure the codec on the initial images of the testbench cases.")
    parser.add_argument("cases", nargs="*", help="cases to measure (default: all)")
    parser.add_argument("--out", type=Path, help="file for the two tables")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    by_case, by_kind, total = measure(names)
    header = ["Image", "Slices", "PSNR", "Worst error", "Fallback groups"]
    text = rst_table(header, [tally.row(f"``{name}``") for name, tally in by_case.items()] + [total.row("all")])
    text += "\n" + rst_table(["Content"] + header[1:], [by_kind[kind].row(kind) for kind in images.KINDS if kind in by_kind])
    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"quality: wrote {arguments.out}")


if __name__ == "__main__":
    main()
