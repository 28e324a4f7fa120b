# Slice line codec

SLICE_WIDTH = 90
SLICE_LINES = 8
GROUPS = 30
SLOT_WORDS = 14
RECORD_WORDS = 112
LINE_BUDGET = 896
GROUP_BUDGET = 29
FALLBACK_BITS = 27
ICH_BITS = 17
HISTORY_SIZE = 32
MIDDLE = 512
COMPONENT_MAX = 1023

SMAX = (11, 11, 10, 9, 8, 7, 6)
SIZE_WIDTH = (4, 4, 4, 4, 4, 3, 3)
MAXL = tuple(2 + 2 + 3 * SIZE_WIDTH[q] + 9 * SMAX[q] for q in range(7))

MODE_MAP = 0
MODE_BP = 1
MODE_ICH = 2
MODE_RESERVED = 3

WORD_MASK = (1 << 64) - 1


def split(pixel):
    return ((pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF)


def join(red, green, blue):
    return (red << 20) | (green << 10) | blue


def step(used, group):
    balance = used - GROUP_BUDGET * group
    if balance < -60:
        return 0
    if balance < -40:
        return 1
    if balance < -20:
        return 2
    if balance < 0:
        return 3
    if balance < 16:
        return 4
    if balance < 32:
        return 5
    return 6


def is_fallback(used, group, q):
    return used + MAXL[q] + FALLBACK_BITS * (GROUPS - 1 - group) > LINE_BUDGET


def median(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def map_prediction(line, above, x):
    if above is not None:
        if x > 0:
            return median(line[x - 1], above[x], above[x - 1])
        return above[0]
    if x > 0:
        return line[x - 1]
    return MIDDLE


def bp_prediction(line, x, vector):
    distance = 3 * (vector + 1)
    if x >= distance:
        return line[x - distance]
    return MIDDLE


def dequantize(prediction, residual, q):
    delta = residual * (1 << q)
    delta = max(-1024, min(1023, delta))
    return max(0, min(COMPONENT_MAX, prediction + delta))


def quantize(difference, q):
    half = (1 << q) >> 1
    if difference >= 0:
        return (difference + half) >> q
    return -((-difference + half) >> q)


def residual_size(residuals):
    size = 0
    for value in residuals:
        if value >= 0:
            need = value.bit_length() + 1 if value else 0
        else:
            need = (-value - 1).bit_length() + 1
        size = max(size, need)
    return size


def components(pixels):
    planes = ([], [], [])
    for pixel in pixels:
        red, green, blue = split(pixel)
        planes[0].append(red)
        planes[1].append(green)
        planes[2].append(blue)
    return planes


class BitReader:

    def __init__(self, words):
        value = 0
        for word in words:
            value = (value << 64) | (word & WORD_MASK)
        self.value = value
        self.position = 0

    # Read zeros past the end of the slot rather than the next line
    def read(self, count):
        if count == 0:
            return 0
        start = self.position
        end = start + count
        self.position = end
        if start >= LINE_BUDGET:
            return 0
        if end <= LINE_BUDGET:
            return (self.value >> (LINE_BUDGET - end)) & ((1 << count) - 1)
        available = LINE_BUDGET - start
        return (self.value & ((1 << available) - 1)) << (end - LINE_BUDGET)

    def read_signed(self, count):
        if count == 0:
            return 0
        value = self.read(count)
        if value >> (count - 1):
            value -= 1 << count
        return value


class BitWriter:

    def __init__(self):
        self.value = 0
        self.count = 0

    def write(self, value, count):
        if count == 0:
            return
        self.value = (self.value << count) | (value & ((1 << count) - 1))
        self.count += count

    def words(self):
        if self.count > LINE_BUDGET:
            raise ValueError(f"line code is {self.count} bits, over {LINE_BUDGET}")
        value = self.value << (LINE_BUDGET - self.count)
        return [(value >> (64 * (SLOT_WORDS - 1 - index))) & WORD_MASK for index in range(SLOT_WORDS)]


def _decode(words, above, trace):
    if len(words) != SLOT_WORDS:
        raise ValueError(f"a line slot has {SLOT_WORDS} words, got {len(words)}")
    reader = BitReader(words)
    above_planes = components(above) if above is not None else (None, None, None)
    planes = ([0] * SLICE_WIDTH, [0] * SLICE_WIDTH, [0] * SLICE_WIDTH)
    history = [0] * HISTORY_SIZE
    used = 0

    for group in range(GROUPS):
        q = step(used, group)
        fallback = is_fallback(used, group, q)
        base = 3 * group
        vector = None
        sizes = None
        indices = None
        code = None

        # Fallback group
        if fallback:
            mode = "FB"
            for k in range(3):
                for i in range(3):
                    planes[k][base + i] = 128 * reader.read(3) + 64
            length = FALLBACK_BITS

        else:
            code = reader.read(2)

            # Indexed color
            if code == MODE_ICH:
                mode = "ICH"
                indices = [reader.read(5) for _ in range(3)]
                for i in range(3):
                    red, green, blue = split(history[indices[i]])
                    planes[0][base + i] = red
                    planes[1][base + i] = green
                    planes[2][base + i] = blue
                length = ICH_BITS

            # Median-adaptive or block prediction
            else:
                mode = "BP" if code == MODE_BP else "MAP"
                if code == MODE_BP:
                    vector = reader.read(2)
                width = SIZE_WIDTH[q]
                sizes = [reader.read(width) for _ in range(3)]
                residuals = [[reader.read_signed(size) for _ in range(3)] for size in sizes]
                for i in range(3):
                    x = base + i
                    for k in range(3):
                        line = planes[k]
                        if vector is None:
                            prediction = map_prediction(line, above_planes[k], x)
                        else:
                            prediction = bp_prediction(line, x, vector)
                        line[x] = dequantize(prediction, residuals[k][i], q)
                length = 2 + (2 if vector is not None else 0) + 3 * width + 3 * sum(sizes)

        # Update history
        pixels = [join(planes[0][base + i], planes[1][base + i], planes[2][base + i]) for i in range(3)]
        if mode != "ICH":
            history = [pixels[2], pixels[1], pixels[0]] + history[:HISTORY_SIZE - 3]

        if trace is not None:
            trace.append({
                "g": group,
                "U": used,
                "q": q,
                "F": int(fallback),
                "mode": mode,
                "code": code,
                "v": vector,
                "sizes": sizes,
                "indices": indices,
                "L": length,
                "pixels": pixels,
            })
        used += length

    return [join(planes[0][x], planes[1][x], planes[2][x]) for x in range(SLICE_WIDTH)]


def decode_line(words, above):
    return _decode(words, above, None)


def line_trace(words, above):
    trace = []
    _decode(words, above, trace)
    return trace


def encode_line(source, above_source, above_recon):
    if len(source) != SLICE_WIDTH:
        raise ValueError(f"a line has {SLICE_WIDTH} pixels, got {len(source)}")
    if (above_source is None) != (above_recon is None):
        raise ValueError("above_source and above_recon must both be given or both be None")
    original = components(source)
    original_above = components(above_source) if above_source is not None else (None, None, None)
    recon_above = components(above_recon) if above_recon is not None else (None, None, None)
    planes = ([0] * SLICE_WIDTH, [0] * SLICE_WIDTH, [0] * SLICE_WIDTH)
    history = [0] * HISTORY_SIZE
    writer = BitWriter()

    for group in range(GROUPS):
        q = step(writer.count, group)
        base = 3 * group
        group_source = source[base:base + 3]
        ich = False

        # Fallback group
        if is_fallback(writer.count, group, q):
            for k in range(3):
                for i in range(3):
                    top = original[k][base + i] >> 7
                    writer.write(top, 3)
                    planes[k][base + i] = 128 * top + 64

        # Indexed color
        elif all(pixel in history for pixel in group_source):
            ich = True
            writer.write(MODE_ICH, 2)
            for i in range(3):
                index = history.index(group_source[i])
                writer.write(index, 5)
                red, green, blue = split(history[index])
                planes[0][base + i] = red
                planes[1][base + i] = green
                planes[2][base + i] = blue

        else:
            # Choose the mode on source pixels
            cost_map = 0
            cost_bp = [0, 0, 0, 0]
            for k in range(3):
                line = original[k]
                for x in range(base, base + 3):
                    value = line[x]
                    cost_map += abs(value - map_prediction(line, original_above[k], x))
                    for vector in range(4):
                        cost_bp[vector] += abs(value - bp_prediction(line, x, vector))
            least = min(cost_bp)
            vector = None if cost_map <= least else cost_bp.index(least)

            # Quantize against the reconstruction
            residuals = ([0, 0, 0], [0, 0, 0], [0, 0, 0])
            for i in range(3):
                x = base + i
                for k in range(3):
                    line = planes[k]
                    if vector is None:
                        prediction = map_prediction(line, recon_above[k], x)
                    else:
                        prediction = bp_prediction(line, x, vector)
                    residual = quantize(original[k][x] - prediction, q)
                    residuals[k][i] = residual
                    line[x] = dequantize(prediction, residual, q)

            # Write the group
            width = SIZE_WIDTH[q]
            sizes = [residual_size(residuals[k]) for k in range(3)]
            if vector is None:
                writer.write(MODE_MAP, 2)
            else:
                writer.write(MODE_BP, 2)
                writer.write(vector, 2)
            for size in sizes:
                writer.write(size, width)
            for k in range(3):
                for value in residuals[k]:
                    writer.write(value, sizes[k])

        # Update history
        if not ich:
            pixels = [join(planes[0][base + i], planes[1][base + i], planes[2][base + i]) for i in range(3)]
            history = [pixels[2], pixels[1], pixels[0]] + history[:HISTORY_SIZE - 3]

    recon = [join(planes[0][x], planes[1][x], planes[2][x]) for x in range(SLICE_WIDTH)]
    return writer.words(), recon


def decode_record(words112):
    if len(words112) != RECORD_WORDS:
        raise ValueError(f"a record has {RECORD_WORDS} words, got {len(words112)}")
    lines = []
    above = None
    for y in range(SLICE_LINES):
        line = decode_line(words112[SLOT_WORDS * y:SLOT_WORDS * (y + 1)], above)
        lines.append(line)
        above = line
    return lines


def encode_record(source_lines, first_line, old_words112):
    if not 0 <= first_line <= SLICE_LINES:
        raise ValueError(f"first_line must be 0 to {SLICE_LINES}, got {first_line}")
    if first_line > 0 and old_words112 is None:
        raise ValueError("old_words112 is needed when first_line is above 0")
    words = []
    recon_lines = []
    above_recon = None

    # Keep the lines above the window
    for y in range(first_line):
        slot = list(old_words112[SLOT_WORDS * y:SLOT_WORDS * (y + 1)])
        line = decode_line(slot, above_recon)
        words.extend(slot)
        recon_lines.append(line)
        above_recon = line
    above_source = above_recon

    # Encode the rest in order
    for y in range(first_line, SLICE_LINES):
        slot, line = encode_line(source_lines[y], above_source, above_recon)
        words.extend(slot)
        recon_lines.append(line)
        above_recon = line
        above_source = source_lines[y]

    return words, recon_lines
