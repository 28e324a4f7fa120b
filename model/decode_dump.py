# Record line trace

import argparse
from pathlib import Path

from model.codec import RECORD_WORDS, SLICE_LINES, SLOT_WORDS, decode_line, line_trace, split


def read_words(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def describe(entry):
    if entry["mode"] == "ICH":
        return "I=" + ",".join(str(index) for index in entry["indices"])
    if entry["mode"] == "FB":
        return ""
    fields = "S=" + ",".join(str(size) for size in entry["sizes"])
    if entry["mode"] == "BP":
        fields = f"v={entry['v']} " + fields
    if entry["code"] == 3:
        fields += " (reserved code)"
    return fields


def dump_line(words, above, y):
    print(f"line {y}")
    print(f"{'g':>3} {'U':>4} {'q':>2} {'F':>2} {'mode':<4} {'L':>3}  {'fields':<22} pixels (r g b)")
    for entry in line_trace(words, above):
        pixels = " ".join("{:03x}.{:03x}.{:03x}".format(*split(pixel)) for pixel in entry["pixels"])
        print(f"{entry['g']:>3} {entry['U']:>4} {entry['q']:>2} {entry['F']:>2} {entry['mode']:<4} "
              f"{entry['L']:>3}  {describe(entry):<22} {pixels}")
    last = line_trace(words, above)[-1]
    print(f"bits used {last['U'] + last['L']} of 896")


def main():
    parser = argparse.ArgumentParser(description="Print the group trace of record lines from a hex word file.")
    parser.add_argument("file", help="64-bit words, one a line (gram.hex, records.hex or a dump)")
    parser.add_argument("--record", type=int, default=0, help="record number in the file (112 words each)")
    parser.add_argument("--line", type=int, default=None, help="line 0 to 7 (default: all)")
    arguments = parser.parse_args()

    words = read_words(arguments.file)
    start = RECORD_WORDS * arguments.record
    record = words[start:start + RECORD_WORDS]
    if len(record) != RECORD_WORDS:
        parser.error(f"{arguments.file} has no record {arguments.record}")
    lines = [arguments.line] if arguments.line is not None else range(SLICE_LINES)

    # Decode the lines above for prediction
    above = None
    for y in range(max(lines) + 1):
        slot = record[SLOT_WORDS * y:SLOT_WORDS * (y + 1)]
        if y in lines:
            dump_line(slot, above, y)
        above = decode_line(slot, above)


if __name__ == "__main__":
    main()
