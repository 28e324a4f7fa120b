#!/usr/bin/env python3
"""Decoder lane test vectors."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import codec, images  # noqa: E402

IMAGE_KINDS = ("flat", "gradient", "photo", "noise", "edges", "text")
IMAGE_SEEDS = 2
PERIODS = (3, 6, 9, 12)
RANDOM_RECORDS = 10
PALETTE_PERIODS = (24, 30, 32, 32)
FILL_RECORDS = 4
FILL_LEADS = 11
DAMAGED_KINDS = ("zeros", "ones", "random")


# Encode one slice of each content kind
def image_records(rng):
    records = []
    for kind in IMAGE_KINDS:
        for _ in range(IMAGE_SEEDS):
            source = images.KINDS[kind](codec.SLICE_WIDTH, codec.SLICE_LINES, rng)
            words, _ = codec.encode_record(source, 0, None)
            records.append((kind, words))
    return records


# Repeat a noisy pattern along the line, so that block prediction wins at each vector
def periodic_records(rng):
    records = []
    for period in PERIODS:
        pattern = [images.random_color(rng) for _ in range(period)]
        source = []
        for y in range(codec.SLICE_LINES):
            line = []
            for x in range(codec.SLICE_WIDTH):
                red, green, blue = codec.split(pattern[x % period])
                line.append(codec.join(*(images.clamp(value + rng.randrange(-3, 4) + 40 * y) for value in (red, green, blue))))
            source.append(line)
        words, _ = codec.encode_record(source, 0, None)
        records.append((f"period{period}", words))
    return records


# Records that no encoder writes: long size fields, zero padding read past the slot
def damaged_records(rng):
    records = [
        ("zeros", [0] * codec.RECORD_WORDS),
        ("ones", [codec.WORD_MASK] * codec.RECORD_WORDS),
    ]
    for index in range(RANDOM_RECORDS):
        if index % 2:
            words = [rng.getrandbits(64) for _ in range(codec.RECORD_WORDS)]
        else:
            words = [rng.getrandbits(64) | rng.getrandbits(64) for _ in range(codec.RECORD_WORDS)]
        records.append(("random", words))
    return records


# Repeat a palette of fallback levels, so that indexed groups reach deep into the history
# Fallback rebuilds each component as 128 t + 64 exactly, so a repeat finds its pixels in the history.
def palette_records(rng):
    records = []
    for period in PALETTE_PERIODS:
        pattern = [codec.join(*(128 * rng.randrange(8) + 64 for _ in range(3))) for _ in range(period)]
        source = [[pattern[x % period] for x in range(codec.SLICE_WIDTH)] for _ in range(codec.SLICE_LINES)]
        words, _ = codec.encode_record(source, 0, None)
        records.append((f"palette{period}", words))
    return records


# Put all-zero groups behind zero to ten lit groups, so that each zero pixel is indexed at the fill count
# The last group of every line is lit, so the slot just past the count holds a nonzero pixel of the line before.
# Lit components stay between 256 and 767, so no lit pixel decodes to zero, even where the line runs out of budget and falls back.
def fill_records(rng):
    records = []
    for number in range(FILL_RECORDS):
        source = []
        for y in range(codec.SLICE_LINES):
            lead = (number * codec.SLICE_LINES + y) % FILL_LEADS
            plan = [True] * lead + [False]
            while plan.count(True) < FILL_LEADS - 1:
                run = min(rng.randrange(1, 4), FILL_LEADS - 1 - plan.count(True))
                plan += [True] * run + [False]
            plan += [True] * (codec.GROUPS - len(plan))

            base = [rng.randrange(256, 768) for _ in range(3)]
            line = []
            for lit in plan:
                for _ in range(3):
                    if lit:
                        base = [min(767, max(256, value + rng.randrange(-6, 7))) for value in base]
                        line.append(codec.join(*base))
                    else:
                        line.append(0)
            source.append(line)
        words, _ = codec.encode_record(source, 0, None)
        records.append(("fill", words))
    return records


# Count modes and unusual fields over every line of a record
def census(words, totals):
    above = None
    for y in range(codec.SLICE_LINES):
        slot = words[codec.SLOT_WORDS * y:codec.SLOT_WORDS * (y + 1)]
        trace = codec.line_trace(slot, above)
        fill = 0
        for group in trace:
            totals[group["mode"]] = totals.get(group["mode"], 0) + 1
            if group["code"] == codec.MODE_ICH:
                at_fill = sum(1 for index in group["indices"] if index == fill)
                totals["ICH at fill"] = totals.get("ICH at fill", 0) + at_fill
            else:
                fill = min(codec.HISTORY_SIZE, fill + 3)
            if group["v"] is not None:
                name = f"BP v={group['v']}"
                totals[name] = totals.get(name, 0) + 1
            if group["code"] == codec.MODE_RESERVED:
                totals["reserved"] = totals.get("reserved", 0) + 1
            if group["sizes"] and max(group["sizes"]) > codec.SMAX[group["q"]]:
                totals["oversize"] = totals.get("oversize", 0) + 1
            if group["U"] + group["L"] > codec.LINE_BUDGET:
                totals["past_slot"] = totals.get("past_slot", 0) + 1
        above = codec.decode_line(slot, above)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/decoder_lane")
    parser.add_argument("--seed", type=int, default=20)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    records = image_records(rng) + periodic_records(rng) + damaged_records(rng) + palette_records(rng) + fill_records(rng)
    if len(records) % 4:
        raise SystemExit("the record count must be a multiple of 4 so that every lane size uses all of them")

    os.makedirs(arguments.out, exist_ok=True)
    totals = {}
    with open(os.path.join(arguments.out, "words.hex"), "w") as words_file, \
            open(os.path.join(arguments.out, "pixels.hex"), "w") as pixels_file:
        for kind, words in records:
            for word in words:
                words_file.write(f"{word:016x}\n")
            for line in codec.decode_record(words):
                for pixel in line:
                    pixels_file.write(f"{pixel:08x}\n")
            census(words, totals)
            print(f"record {kind}")

    # Write the record count, then a flag for each record written by the encoder
    with open(os.path.join(arguments.out, "records.hex"), "w") as table_file:
        table_file.write(f"{len(records):08x}\n")
        for kind, _ in records:
            table_file.write(f"{int(kind not in DAMAGED_KINDS):08x}\n")

    print(f"{len(records)} records written to {arguments.out}")
    for name in ("MAP", "BP", "BP v=0", "BP v=1", "BP v=2", "BP v=3", "ICH", "FB", "reserved", "oversize", "past_slot"):
        print(f"  {name:10s} {totals.get(name, 0)} groups")
    print(f"  {totals.get('ICH at fill', 0)} ICH indices equal to the fill count")


if __name__ == "__main__":
    main()
