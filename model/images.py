# Test image content

from model.codec import SLICE_LINES, SLICE_WIDTH, join

PANEL_WIDTH = 1440
SLICE_COLUMNS = 16


def clamp(value):
    return max(0, min(1023, value))


def random_color(rng):
    return join(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))


def flat(width, height, rng):
    pixel = random_color(rng)
    return [[pixel] * width for _ in range(height)]


def gradient(width, height, rng):
    bases = [rng.randrange(1024) for _ in range(3)]
    slopes = [rng.choice((-9, -4, -1, 1, 3, 6)) for _ in range(3)]
    rises = [rng.choice((-5, 0, 2, 7)) for _ in range(3)]
    return [[join(*(clamp(bases[k] + slopes[k] * x + rises[k] * y) for k in range(3))) for x in range(width)]
            for y in range(height)]


# Smooth ramp with sensor-like noise, mostly coded as MAP with small residuals
def photo(width, height, rng):
    ramp = gradient(width, height, rng)
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            red, green, blue = ((ramp[y][x] >> shift) & 0x3FF for shift in (20, 10, 0))
            line.append(join(*(clamp(value + rng.randrange(-6, 7)) for value in (red, green, blue))))
        lines.append(line)
    return lines


def noise(width, height, rng):
    return [[rng.getrandbits(30) for _ in range(width)] for _ in range(height)]


def edges(width, height, rng):
    white = join(1023, 1023, 1023)
    phase = rng.randrange(2)
    return [[white if (x + y + phase) % 2 else 0 for x in range(width)] for y in range(height)]


# Glyph cells of 6 x 8 pixels in two colors over a background, with an accent bar
def text(width, height, rng):
    background = random_color(rng)
    ink = random_color(rng)
    accent = random_color(rng)
    bar = rng.randrange(max(1, width - 12))
    glyphs = {}
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            cell = (x // 6, y // 8)
            if cell not in glyphs:
                glyphs[cell] = rng.getrandbits(48) if rng.randrange(4) else 0
            bit = (glyphs[cell] >> ((y % 8) * 6 + x % 6)) & 1
            if bar <= x < bar + 12 and y % 8 < 2:
                line.append(accent)
            elif bit and x % 6 < 4:
                line.append(ink)
            else:
                line.append(background)
        lines.append(line)
    return lines


KINDS = {
    "flat": flat,
    "gradient": gradient,
    "photo": photo,
    "noise": noise,
    "edges": edges,
    "text": text,
}

MIXED = ("text", "gradient", "photo", "flat", "text", "noise", "gradient", "edges")
WORST = ("noise", "edges")


# Build a panel image from one kind of content per slice
def panel(active_lines, kinds, rng):
    image = [[0] * PANEL_WIDTH for _ in range(active_lines)]
    for row in range(active_lines // SLICE_LINES):
        for column in range(SLICE_COLUMNS):
            kind = kinds[(column + 3 * row) % len(kinds)]
            block = KINDS[kind](SLICE_WIDTH, SLICE_LINES, rng)
            for y in range(SLICE_LINES):
                image[SLICE_LINES * row + y][SLICE_WIDTH * column:SLICE_WIDTH * (column + 1)] = block[y]
    return image
