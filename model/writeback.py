# Write-back timing with spare record slots

import argparse
from dataclasses import dataclass, field

LINE_CYCLES = 396
BLANK_LINES = 60
ACTIVE_LINES = 3200
FRAME_LINES = BLANK_LINES + ACTIVE_LINES
LINE_WORDS = 224
URGENT_CYCLE = 300
SLICE_PIXELS = 720
SLICE_WIDTH = 90
SLICE_COLUMNS = 16
RECORD_WORDS = 112
SLOT_WORDS = 14
READ_LATENCY = 4
READ_CREDITS = 8
COPY_CREDITS = 8
MERGE_PIXELS = 1024
ENCODER_LEAD = 91
SPARES = 8
GRAM_BASE = 0x10000
SPARE_BASE = 0xBF000
SPARE_WORDS = 8 * RECORD_WORDS
ROW_PERIOD = 8 * LINE_CYCLES


def word_of_pixel(pixel):
    return pixel * RECORD_WORDS // SLICE_PIXELS


def pixel_of_word(word):
    return -(-(word + 1) * SLICE_PIXELS // RECORD_WORDS) - 1


def home_address(row, column, gram_base=GRAM_BASE):
    return gram_base + (SLICE_COLUMNS * row + column) * RECORD_WORDS


def spare_address(index, spare_base=SPARE_BASE):
    return spare_base + index * RECORD_WORDS


# the start of a window is refused when this is false
def spare_area_fits(spare_base, gram_base=GRAM_BASE, active_lines=ACTIVE_LINES):
    frame_end = gram_base + 2 * RECORD_WORDS * active_lines
    if frame_end > 1 << 20 or spare_base + SPARE_WORDS > 1 << 20:
        return False
    return spare_base + SPARE_WORDS <= gram_base or spare_base >= frame_end


def zone(row):
    return 8 * row - 1, 8 * row + 7


@dataclass
class Record:
    index: int
    row: int
    column: int
    first_line: int
    done: int = -1
    spare: int = -1
    home: int = -1
    copy_start: int = -1
    dropped: bool = False

    @property
    def first_word(self):
        return SLOT_WORDS * self.first_line


@dataclass
class Result:
    records: list
    writeback_ends: list
    done_cycle: int
    spares_peak: int
    spare_writes: int
    spare_wait_cycles: int
    row_clashes: int
    underruns: int
    memory: dict = field(default_factory=dict)
    reset: dict = field(default_factory=dict)

    def rate(self):
        ends = self.writeback_ends
        if len(ends) < 2:
            return None
        return SLICE_PIXELS * (len(ends) - 1) * 1000 / (ends[-1] - ends[0])


class Engine:
    """Cycle model of the recompress path's GRAM traffic against scanout."""

    def __init__(self, x1, y1, width, height, start, spares=SPARES, copy_first=False):
        self.spares = spares
        self.copy_first = copy_first
        self.start = start
        self.records = []
        rows = range(y1 // 8, (y1 + height - 1) // 8 + 1)
        columns = range(x1 // SLICE_WIDTH, (x1 + width - 1) // SLICE_WIDTH + 1)
        for row in rows:
            first_line = max(y1, 8 * row) - 8 * row
            for column in columns:
                self.records.append(Record(len(self.records), row, column, first_line))

        # GRAM words hold (slice, version) tags
        self.memory = {}

        # scanout
        self.fetch_left = 0
        self.fetch_line = None
        self.fetch_waiting = None
        self.underruns = 0

        # reader and decoder
        self.read_record = 0
        self.read_word = 0
        self.read_issued = 0
        self.read_popped = 0
        self.word_arrived = [0] * len(self.records)
        self.decode_record = 0
        self.decode_pixel = 0
        self.decoded_total = 0

        # encoder and record buffer
        self.encode_record = 0
        self.encode_pixel = self.records[0].first_line * SLICE_WIDTH if self.records else 0
        self.encoded_total = 0
        self.stored = 0
        self.sent = [0] * len(self.records)
        self.complete = -1

        # write under way
        self.write = None
        self.write_word = 0
        self.writeback_ends = []

        # spares and copies
        self.spare_record = [None] * spares
        self.spare_order = []
        self.copy = None
        self.copy_read = 0
        self.copy_written = 0
        self.copy_buffer = []
        self.copy_in_flight = 0

        self.returns = []
        self.encoder_blocked = False
        self.spares_peak = 0
        self.spare_writes = 0
        self.spare_wait_cycles = 0
        self.row_clashes = 0
        self.done_cycle = -1
        self.aborted = False

    # scanout position
    def prefetch_line(self, cycle):
        shown = cycle // LINE_CYCLES % FRAME_LINES - BLANK_LINES
        return shown + 1

    def in_zone(self, row, cycle):
        low, high = zone(row)
        return low <= self.prefetch_line(cycle) <= high

    def home_write_row(self):
        rows = []
        if self.write is not None and self.write.spare < 0:
            rows.append(self.write.row)
        if self.copy is not None:
            rows.append(self.copy.row)
        return rows

    def step_scanout(self, cycle):
        phase = cycle % LINE_CYCLES
        if phase == 0:
            if self.fetch_left:
                self.underruns += 1
            line = self.prefetch_line(cycle)
            self.fetch_left = 0
            self.fetch_waiting = line if 0 <= line < ACTIVE_LINES else None
        if self.fetch_waiting is not None and self.fetch_waiting // 8 not in self.home_write_row():
            self.fetch_line = self.fetch_waiting
            self.fetch_left = LINE_WORDS
            self.fetch_waiting = None
        return self.fetch_left > 0, self.fetch_left > 0 and phase >= URGENT_CYCLE

    # recompress candidates
    def read_candidate(self):
        return self.read_record < len(self.records) and self.read_issued - self.read_popped < READ_CREDITS

    def write_candidate(self):
        return self.write is not None

    def copy_read_candidate(self):
        if self.copy is None:
            return False
        words = RECORD_WORDS - self.copy.first_word
        return self.copy_read < words and self.copy_in_flight + len(self.copy_buffer) < COPY_CREDITS

    def copy_write_candidate(self):
        return self.copy is not None and len(self.copy_buffer) > 0

    def pick(self, cycle):
        order = []
        blocked = self.write is not None and self.stored < len(self.records) and self.encoder_blocked
        engine = ["write", "read"] if blocked else ["read", "write"]
        copies = ["copy_write", "copy_read"]
        order = copies + engine if self.copy_first else engine + copies
        for kind in order:
            if getattr(self, kind + "_candidate")():
                return kind
        return None

    def issue(self, kind, cycle):
        if kind == "read":
            record = self.records[self.read_record]
            self.returns.append((cycle + READ_LATENCY, "read", self.read_record))
            self.read_issued += 1
            self.read_word += 1
            if self.read_word == RECORD_WORDS:
                self.read_word = 0
                self.read_record += 1
        elif kind == "write":
            record = self.write
            word = record.first_word + self.write_word
            if record.spare >= 0:
                address = spare_address(record.spare) + word
            else:
                address = home_address(record.row, record.column) + word
                self.check_row(record.row)
            self.memory[address] = (record.index, "new")
            self.sent[record.index] = word + 1
            self.write_word += 1
            if word + 1 == RECORD_WORDS:
                record.done = cycle
                self.writeback_ends.append(cycle)
                if record.spare >= 0 and self.aborted:
                    self.drop(record)
                elif record.spare >= 0:
                    self.spare_order.append(record.spare)
                else:
                    record.home = cycle
                self.write = None
        elif kind == "copy_read":
            record = self.copy
            address = spare_address(record.spare) + record.first_word + self.copy_read
            self.returns.append((cycle + READ_LATENCY, "copy", self.memory.get(address)))
            self.copy_read += 1
            self.copy_in_flight += 1
        elif kind == "copy_write":
            record = self.copy
            word = record.first_word + self.copy_written
            address = home_address(record.row, record.column) + word
            self.check_row(record.row)
            self.memory[address] = self.copy_buffer.pop(0)
            self.copy_written += 1
            if word + 1 == RECORD_WORDS:
                record.home = cycle
                self.spare_record[record.spare] = None
                self.copy = None

    # a home write never meets the prefetch of a line of its row
    def check_row(self, row):
        if self.fetch_left and self.fetch_line // 8 == row:
            self.row_clashes += 1

    def step_returns(self, cycle):
        while self.returns and self.returns[0][0] <= cycle:
            _, kind, payload = self.returns.pop(0)
            if kind == "read":
                self.word_arrived[payload] += 1
            else:
                self.copy_buffer.append(payload)
                self.copy_in_flight -= 1

    def step_decoder(self):
        if self.decode_record >= len(self.records):
            return
        if self.decoded_total - self.encoded_total >= MERGE_PIXELS:
            return
        if self.word_arrived[self.decode_record] <= word_of_pixel(self.decode_pixel):
            return
        self.decode_pixel += 1
        self.decoded_total += 1
        base = self.decode_record * RECORD_WORDS
        self.read_popped = max(self.read_popped, base + word_of_pixel(self.decode_pixel - 1))
        if self.decode_pixel == SLICE_PIXELS:
            self.read_popped = base + RECORD_WORDS
            self.decode_pixel = 0
            self.decode_record += 1

    def step_encoder(self):
        self.encoder_blocked = False
        index = self.encode_record
        if index >= len(self.records):
            return
        ready = SLICE_PIXELS if self.decode_record > index else self.decode_pixel
        if self.decode_record < index or ready < min(SLICE_PIXELS, self.encode_pixel + ENCODER_LEAD):
            return

        # a word leaves the encoder at the last pixel that it codes
        word = word_of_pixel(self.encode_pixel)
        if pixel_of_word(word) == self.encode_pixel and index > 0 and self.records[index - 1].done < 0:
            if self.sent[index - 1] <= word:
                self.encoder_blocked = True
                return
        self.encode_pixel += 1
        self.encoded_total += 1
        if self.encode_pixel == SLICE_PIXELS:
            self.complete = index
            self.encode_record += 1
            if self.encode_record < len(self.records):
                self.encode_pixel = self.records[self.encode_record].first_line * SLICE_WIDTH
                self.encoded_total += self.encode_pixel

    def step_writeback(self, cycle):
        if self.write is not None or self.stored > self.complete:
            return
        record = self.records[self.stored]
        if self.in_zone(record.row, cycle):
            free = [index for index, held in enumerate(self.spare_record) if held is None]
            if not free:
                self.spare_wait_cycles += 1
                return
            record.spare = free[0]
            self.spare_record[free[0]] = record
            self.spare_writes += 1
        self.write = record
        self.write_word = 0
        self.stored += 1
        in_use = sum(held is not None for held in self.spare_record)
        self.spares_peak = max(self.spares_peak, in_use)

    def step_copy(self, cycle):
        if self.copy is not None or not self.spare_order:
            return
        record = self.spare_record[self.spare_order[0]]
        if self.in_zone(record.row, cycle):
            return
        self.spare_order.pop(0)
        record.copy_start = cycle
        self.copy = record
        self.copy_read = 0
        self.copy_written = 0
        self.copy_buffer = []

    # A host or APB reset drops the slices that are not decided and the
    # records in spares whose copy has not started. The write under way and
    # the copy under way finish.
    def abort(self):
        del self.records[self.stored:]
        self.read_record = len(self.records)
        self.decode_record = self.encode_record = len(self.records)
        self.aborted = True
        for spare in self.spare_order:
            self.drop(self.spare_record[spare])
        self.spare_order = []

    def drop(self, record):
        record.dropped = True
        self.spare_record[record.spare] = None

    def reset_outcome(self):
        torn = []
        if self.write is not None and self.write.spare < 0:
            torn.append(self.write.index)
        if self.copy is not None and self.copy_written > 0:
            torn.append(self.copy.index)
        lost = [held.index for held in self.spare_record if held is not None and held.index not in torn]
        if self.write is not None and self.write.spare >= 0 and self.write.index not in lost:
            lost.append(self.write.index)
        return dict(aborted=True, torn=sorted(torn), lost=sorted(lost), spares_used=0, copy=False, busy=False)

    def finished(self):
        return (self.stored == len(self.records) and self.write is None
                and self.copy is None and not self.spare_order)

    def run(self, limit=20_000_000, reset_at=None, abort_at=None):
        cycle = self.start
        while not self.finished():
            if reset_at is not None and reset_at(self, cycle):
                return self.result(cycle, reset=True)
            if abort_at is not None and abort_at(self, cycle):
                self.abort()
                abort_at = None
            prefetch_wants, urgent = self.step_scanout(cycle)
            self.step_returns(cycle)
            self.step_decoder()
            self.step_encoder()
            self.step_writeback(cycle)
            self.step_copy(cycle)

            # scanout owns two cycles in three and every cycle once urgent
            kind = self.pick(cycle)
            prefetch_owns = urgent or cycle % 3 != 2
            if prefetch_wants and (prefetch_owns or kind is None):
                self.fetch_left -= 1
            elif kind is not None:
                self.issue(kind, cycle)
            cycle += 1
            if cycle - self.start > limit:
                raise RuntimeError("the window did not finish")
        self.done_cycle = cycle
        return self.result(cycle)

    def result(self, cycle, reset=False):
        state = {}
        if reset:
            state = self.reset_outcome()
            state["cycle"] = cycle
        return Result(self.records, self.writeback_ends, self.done_cycle, self.spares_peak, self.spare_writes,
                      self.spare_wait_cycles, self.row_clashes, self.underruns,
                      self.memory, state)


def tall_window(columns, start, spares=SPARES, top_row=40, rows=20, copy_first=False):
    """A window that covers 40 pixels of each edge slice and the slices
    between them whole, started against the cycle at which the prefetch
    enters the zone of the window's top row."""
    entry = (BLANK_LINES + 8 * top_row - 2) * LINE_CYCLES
    width = 40 if columns == 1 else SLICE_WIDTH * (columns - 2) + 80
    engine = Engine(SLICE_WIDTH * 5 + 50, 8 * top_row, width, 8 * rows,
                    entry + start, spares=spares, copy_first=copy_first)
    return engine.run()


def phases(step=LINE_CYCLES // 4):
    return range(-ROW_PERIOD, 2 * ROW_PERIOD, step)


def sweep(columns, spares=SPARES, step=LINE_CYCLES // 4, rows=20, copy_first=False, top_row=40):
    results = []
    for start in phases(step):
        results.append((start, tall_window(columns, start, spares, top_row, rows, copy_first)))
    return results


def main():
    parser = argparse.ArgumentParser(description="narrow-window rate against scanout")
    parser.add_argument("--spares", type=int, default=SPARES)
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--step", type=int, default=LINE_CYCLES // 4)
    parser.add_argument("--copy-first", action="store_true")
    parser.add_argument("--columns", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--top-row", type=int, default=40)
    arguments = parser.parse_args()
    print(f"{'columns':>7} {'spares':>6} {'min rate':>8} {'max rate':>8} {'peak':>4} "
          f"{'spare writes':>12} {'wait':>6} {'tail':>6}")
    for columns in arguments.columns:
        results = sweep(columns, arguments.spares, arguments.step, arguments.rows, arguments.copy_first, arguments.top_row)
        rates = [result.rate() for _, result in results]
        peak = max(result.spares_peak for _, result in results)
        writes = max(result.spare_writes for _, result in results)
        wait = max(result.spare_wait_cycles for _, result in results)
        tail = max(result.done_cycle - result.writeback_ends[-1] for _, result in results)
        print(f"{columns:>7} {arguments.spares:>6} {min(rates):>8.0f} {max(rates):>8.0f} {peak:>4} "
              f"{writes:>12} {wait:>6} {tail:>6}", flush=True)


if __name__ == "__main__":
    main()
