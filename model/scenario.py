# Frame memory and window scenario

from dataclasses import dataclass, field

from model.codec import RECORD_WORDS, SLICE_LINES, SLICE_WIDTH, decode_record, encode_record

PANEL_WIDTH = 1440
PANEL_LINES = 3200
PAGE_WIDTH = 1440
SLICE_COLUMNS = 16
INITIAL_FIRST_LINE = 8


@dataclass
class Version:
    words: list
    first_line: int
    lines: list

    def pixels(self):
        return [pixel for line in self.lines for pixel in line]


@dataclass
class Window:
    x1: int
    y1: int
    width: int
    height: int
    page_width: int = PAGE_WIDTH
    first_host: int = 0
    host_count: int = 0
    slices: list = field(default_factory=list)

    @property
    def start(self):
        return self.page_width * self.y1 + self.x1

    def words(self):
        return [self.start, self.page_width, self.width, self.height,
                self.x1, self.y1, self.first_host, self.host_count]


def record_address(gram_base, row, column):
    return gram_base + (SLICE_COLUMNS * row + column) * RECORD_WORDS


def touched_slices(x1, y1, width, height):
    rows = range(y1 // SLICE_LINES, (y1 + height - 1) // SLICE_LINES + 1)
    columns = range(x1 // SLICE_WIDTH, (x1 + width - 1) // SLICE_WIDTH + 1)
    return [(row, column) for row in rows for column in columns]


def slice_pixels(x1, y1, width, height, row, column):
    top = max(y1, SLICE_LINES * row)
    bottom = min(y1 + height, SLICE_LINES * (row + 1))
    left = max(x1, SLICE_WIDTH * column)
    right = min(x1 + width, SLICE_WIDTH * (column + 1))
    return [(x, y) for y in range(top, bottom) for x in range(left, right)]


def host_order(x1, y1, width, height):
    order = []
    for row, column in touched_slices(x1, y1, width, height):
        order.extend(slice_pixels(x1, y1, width, height, row, column))
    return order


class Scenario:

    def __init__(self, active_lines, gram_base=0x10000, blank_lines=2, frames=2, seed=0):
        if active_lines % SLICE_LINES or not 0 < active_lines <= PANEL_LINES:
            raise ValueError(f"ACTIVE_LINES must be a multiple of 8 up to {PANEL_LINES}, got {active_lines}")
        self.active_lines = active_lines
        self.gram_base = gram_base
        self.blank_lines = blank_lines
        self.frames = frames
        self.seed = seed
        self.slice_rows = active_lines // SLICE_LINES
        self.memory = {}
        self.versions = {}
        self.windows = []
        self.host = []

    @property
    def slice_count(self):
        return self.slice_rows * SLICE_COLUMNS

    def address(self, row, column):
        return record_address(self.gram_base, row, column)

    def read_record(self, row, column):
        base = self.address(row, column)
        return [self.memory.get(base + index, 0) for index in range(RECORD_WORDS)]

    def store(self, row, column, words, first_line, lines):
        base = self.address(row, column)
        for index, word in enumerate(words):
            self.memory[base + index] = word
        self.versions.setdefault(SLICE_COLUMNS * row + column, []).append(Version(list(words), first_line, lines))

    # Encode a panel image as the initial records
    def load_image(self, image):
        if len(image) != self.active_lines or any(len(line) != PANEL_WIDTH for line in image):
            raise ValueError(f"the image must be {self.active_lines} lines of {PANEL_WIDTH} pixels")
        for row in range(self.slice_rows):
            for column in range(SLICE_COLUMNS):
                left = SLICE_WIDTH * column
                lines = [image[SLICE_LINES * row + y][left:left + SLICE_WIDTH] for y in range(SLICE_LINES)]
                words, recon = encode_record(lines, 0, None)
                self.store(row, column, words, INITIAL_FIRST_LINE, recon)

    # Replace an initial record by arbitrary words
    def load_words(self, row, column, words):
        if len(words) != RECORD_WORDS:
            raise ValueError(f"a record has {RECORD_WORDS} words")
        self.versions[SLICE_COLUMNS * row + column] = []
        self.store(row, column, words, INITIAL_FIRST_LINE, decode_record(words))

    def panel(self):
        image = [[0] * PANEL_WIDTH for _ in range(self.active_lines)]
        for row in range(self.slice_rows):
            for column in range(SLICE_COLUMNS):
                lines = decode_record(self.read_record(row, column))
                for y in range(SLICE_LINES):
                    image[SLICE_LINES * row + y][SLICE_WIDTH * column:SLICE_WIDTH * (column + 1)] = lines[y]
        return image

    # Recompress a window slice by slice in host order
    def run_window(self, x1, y1, width, height, content):
        if width <= 0 or height <= 0 or x1 + width > PANEL_WIDTH or y1 + height > self.active_lines:
            raise ValueError(f"window {width}x{height} at ({x1}, {y1}) does not fit the case")
        window = Window(x1, y1, width, height, first_host=len(self.host), host_count=width * height)

        for row, column in touched_slices(x1, y1, width, height):
            old_words = self.read_record(row, column)
            merged = [list(line) for line in decode_record(old_words)]
            for x, y in slice_pixels(x1, y1, width, height, row, column):
                pixel = content[y - y1][x - x1]
                merged[y - SLICE_LINES * row][x - SLICE_WIDTH * column] = pixel
                self.host.append(pixel)

            first_line = max(y1, SLICE_LINES * row) - SLICE_LINES * row
            words, recon = encode_record(merged, first_line, old_words)
            if decode_record(words) != recon:
                raise AssertionError(f"slice ({row}, {column}) does not decode to the encoder's reconstruction")
            self.store(row, column, words, first_line, recon)
            window.slices.append((row, column))

        self.windows.append(window)
        return window

    def version_list(self):
        ordered = []
        for index in range(self.slice_count):
            ordered.extend(self.versions[index])
        return ordered

    def version_index(self):
        entries = []
        first = 0
        for index in range(self.slice_count):
            count = len(self.versions[index])
            if count > 255 or first >= 1 << 24:
                raise ValueError("version index field overflow")
            entries.append((first << 8) | count)
            first += count
        return entries
