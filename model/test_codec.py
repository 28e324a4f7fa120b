# Codec tests

import random
import time

import pytest

from model.codec import (
    GROUPS, LINE_BUDGET, RECORD_WORDS, SLICE_LINES, SLICE_WIDTH, SLOT_WORDS,
    decode_line, decode_record, encode_line, encode_record, join, line_trace, split,
)


def gray(value):
    return join(value, value, value)


def flat_image(rng):
    pixel = join(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
    return [[pixel] * SLICE_WIDTH for _ in range(SLICE_LINES)]


def gradient_image(rng):
    slope = rng.choice((1, 3, 7, 11))
    return [[join((x * slope + y) & 0x3FF, (x * 5 + 4 * y) % 1024, 1023 - 11 * x) for x in range(SLICE_WIDTH)]
            for y in range(SLICE_LINES)]


def noise_image(rng):
    return [[rng.getrandbits(30) for _ in range(SLICE_WIDTH)] for _ in range(SLICE_LINES)]


def ui_image(rng):
    palette = [join(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)) for _ in range(5)]
    background, text, accent = palette[0], palette[1], palette[2]
    lines = []
    for y in range(SLICE_LINES):
        line = []
        for x in range(SLICE_WIDTH):
            if 10 <= x < 60 and y in (2, 3, 5) and (x * 7 + y) % 5 < 2:
                line.append(text)
            elif x >= 75:
                line.append(accent)
            else:
                line.append(background)
        lines.append(line)
    return lines


def edge_image(rng):
    return [[join(*(1023 if (x // (1 + y % 3)) % 2 else 0 for _ in range(3))) for x in range(SLICE_WIDTH)]
            for y in range(SLICE_LINES)]


IMAGES = {
    "flat": flat_image,
    "gradient": gradient_image,
    "noise": noise_image,
    "ui": ui_image,
    "edges": edge_image,
}


def bits_of(words):
    return "".join(format(word, "064b") for word in words)


def code_length(trace):
    last = trace[-1]
    return last["U"] + last["L"]


def check_record(lines, first_line=0, old_words=None):
    words, recon = encode_record(lines, first_line, old_words)
    assert len(words) == RECORD_WORDS
    assert all(0 <= word < (1 << 64) for word in words)
    assert decode_record(words) == recon

    modes = set()
    above = None
    for y in range(SLICE_LINES):
        slot = words[SLOT_WORDS * y:SLOT_WORDS * (y + 1)]
        trace = line_trace(slot, above)
        length = code_length(trace)
        assert length <= LINE_BUDGET
        if y >= first_line:
            assert bits_of(slot)[length:] == "0" * (LINE_BUDGET - length)
            check_error_bound(trace, lines[y], recon[y])
        modes.update((entry["mode"], entry["code"]) for entry in trace)
        above = recon[y]
    return words, recon, modes


# The reconstruction error is set by the group's step or by the fallback code
def check_error_bound(trace, source, recon):
    for entry in trace:
        for i in range(3):
            x = 3 * entry["g"] + i
            for original, rebuilt in zip(split(source[x]), split(recon[x])):
                if entry["mode"] == "ICH":
                    assert original == rebuilt
                elif entry["mode"] == "FB":
                    assert abs(original - rebuilt) <= 64
                else:
                    assert abs(original - rebuilt) <= (1 << entry["q"]) >> 1


def test_black_line_is_all_ich():
    print("encoding a black line")
    words, recon = encode_line([0] * SLICE_WIDTH, None, None)
    assert recon == [0] * SLICE_WIDTH
    expected = "10" + "0" * 15
    assert bits_of(words) == expected * GROUPS + "0" * (LINE_BUDGET - 17 * GROUPS)


def test_first_group_bits_by_hand():
    print("checking the first group of a flat 600 line")
    words, recon = encode_line([gray(600)] * SLICE_WIDTH, None, None)
    component = "0110" + "1111" + "0001"
    assert bits_of(words)[:50] == "00" + "0100" * 3 + component * 3
    assert recon[:3] == [gray(608), gray(592), gray(608)]


def words_of(bits):
    bits = bits[:LINE_BUDGET].ljust(LINE_BUDGET, "0")
    return [int(bits[64 * index:64 * (index + 1)], 2) for index in range(SLOT_WORDS)]


def test_block_prediction_bits_by_hand():
    print("decoding a hand-built BP group")
    bits = "00" + "0000" * 3 + "01" + "00" + "0010" + "0000" * 2 + "01" + "11" + "00"
    line = decode_line(words_of(bits), None)
    assert line[3:6] == [join(520, 512, 512), join(504, 512, 512), gray(512)]
    assert line[:3] == [gray(512)] * 3 and line[6:] == [gray(512)] * 84


# Oversized sizes push the line into fallback, and its end reads zeros past bit 896
def test_fallback_and_overrun_by_hand():
    print("decoding a hand-built line that runs past 896 bits")
    bits = "00" + "1111" * 3 + "0" * 135 + "101" * 9 * 29
    trace = line_trace(words_of(bits), None)
    assert [entry["mode"] for entry in trace] == ["MAP"] + ["FB"] * 29
    assert trace[0]["sizes"] == [15, 15, 15] and trace[0]["L"] == 149
    line = decode_line(words_of(bits), None)
    assert line[:3] == [gray(512)] * 3
    assert line[3:84] == [gray(704)] * 81
    assert line[84:87] == [join(704, 704, 64)] * 3
    assert line[87:] == [gray(64)] * 3


@pytest.mark.parametrize("name", sorted(IMAGES))
def test_round_trip(name):
    modes = set()
    for seed in range(6):
        rng = random.Random(f"{name}-{seed}")
        _, _, found = check_record(IMAGES[name](rng))
        modes |= found
    print(f"{name}: modes {sorted(mode for mode, _ in modes)}")


def test_all_modes_occur():
    modes = set()
    for name, make in IMAGES.items():
        for seed in range(6):
            _, _, found = check_record(make(random.Random(f"{name}-{seed}")))
            modes |= {mode for mode, _ in found}
    codes = set()
    rng = random.Random("reserved")
    for _ in range(40):
        trace = line_trace([rng.getrandbits(64) for _ in range(SLOT_WORDS)], None)
        codes |= {entry["code"] for entry in trace}
    print(f"encoder modes {sorted(modes)}, decoder codes {sorted(code for code in codes if code is not None)}")
    assert modes == {"MAP", "BP", "ICH", "FB"}
    assert {0, 1, 2, 3} <= codes


def test_partial_record():
    rng = random.Random("partial")
    for first_line in range(SLICE_LINES + 1):
        old_words, old_recon = encode_record(noise_image(rng), 0, None)
        merged = [list(line) for line in old_recon]
        update = ui_image(rng)
        for y in range(first_line, SLICE_LINES):
            merged[y][20:60] = update[y][20:60]
        words, recon, _ = check_record(merged, first_line, old_words)
        assert words[:SLOT_WORDS * first_line] == old_words[:SLOT_WORDS * first_line]
        assert recon[:first_line] == old_recon[:first_line]
    print("first lines 0 to 8 checked")


def test_random_words_decode():
    rng = random.Random("random")
    for count in range(300):
        words = [rng.getrandbits(64) for _ in range(RECORD_WORDS)]
        lines = decode_record(words)
        assert len(lines) == SLICE_LINES
        for line in lines:
            assert len(line) == SLICE_WIDTH
            assert all(0 <= pixel < (1 << 30) for pixel in line)
    for fill in (0, (1 << 64) - 1):
        lines = decode_record([fill] * RECORD_WORDS)
        assert all(len(line) == SLICE_WIDTH for line in lines)
    print("300 random records decoded")


def test_slot_isolation():
    rng = random.Random("isolation")
    words = [rng.getrandbits(64) for _ in range(SLOT_WORDS)]
    above = [rng.getrandbits(30) for _ in range(SLICE_WIDTH)]
    assert decode_line(words, above) == decode_line(list(words), list(above))
    trace = line_trace(words, above)
    assert len(trace) == GROUPS
    assert [entry["U"] for entry in trace[1:]] == [entry["U"] + entry["L"] for entry in trace[:-1]]


def test_frame_speed():
    rng = random.Random("speed")
    start = time.perf_counter()
    for _ in range(3 * 16):
        image = rng.choice(list(IMAGES.values()))(rng)
        words, recon = encode_record(image, 0, None)
        assert decode_record(words) == recon
    elapsed = time.perf_counter() - start
    print(f"1440x24 frame encoded and decoded in {elapsed:.2f} s")
    assert elapsed < 10
