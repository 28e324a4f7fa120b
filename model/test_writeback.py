# Write-back timing tests

import pytest

from model.writeback import (LINE_CYCLES, RECORD_WORDS, ROW_PERIOD, SPARE_BASE, SPARES, Engine, home_address,
                             phases, spare_address, spare_area_fits, tall_window)

TARGET = 892


def meets_target(result):
    return result.rate() >= TARGET


def check_run(result, columns, start):
    label = f"{columns} columns from {start:+d} cycles"
    assert result.row_clashes == 0, f"{label}: a home write met the prefetch of its row"
    assert result.underruns == 0, f"{label}: a line was late"
    assert result.spares_peak <= SPARES, f"{label}: more spares than exist"


def test_without_spares_misses():
    result = tall_window(1, 0, spares=0)
    print(f"one column without spares: {result.rate():.0f} pixels a kilocycle")
    assert not meets_target(result)
    assert result.spare_wait_cycles > 0
    assert 200 < result.rate() < 260


@pytest.mark.parametrize("columns", [1, 2, 3])
def test_narrow_window_every_phase(columns):
    step = LINE_CYCLES if columns < 3 else 2 * LINE_CYCLES
    lowest = None
    for start in phases(step):
        result = tall_window(columns, start)
        check_run(result, columns, start)
        assert result.spare_wait_cycles == 0, f"{columns} columns from {start:+d}: a record waited for a spare"
        assert meets_target(result), f"{columns} columns from {start:+d}: {result.rate():.0f}"
        lowest = result.rate() if lowest is None else min(lowest, result.rate())
    print(f"{columns} columns: lowest rate {lowest:.0f} pixels a kilocycle")


# Four columns cannot pass scanout on spares, so the run stays in step and the
# spares fill before a record waits.
@pytest.mark.parametrize("start", [0, ROW_PERIOD // 2, ROW_PERIOD])
def test_four_columns_in_step(start):
    result = tall_window(4, start, top_row=0, rows=400)
    check_run(result, 4, start)
    print(f"four columns from {start:+d}: {result.rate():.1f} pixels a kilocycle, "
          f"{result.spare_writes} records through spares")
    assert meets_target(result)
    assert result.spares_peak == SPARES and result.spare_wait_cycles > 0


def test_spare_area_placement():
    assert spare_area_fits(SPARE_BASE)
    assert spare_area_fits(0xAF000, gram_base=0)
    assert spare_area_fits(0xFFFFF - 895)
    assert spare_area_fits(0x10000 - 896)
    assert not spare_area_fits(0xFFFFF - 894)
    assert not spare_area_fits(0x10000 - 895)
    assert not spare_area_fits(0xBF000 - 1)
    assert not spare_area_fits(0xAF000)
    assert spare_area_fits(0x10000 + 224 * 16, active_lines=16)

    # a frame that runs past the 20-bit space would wrap onto the spares
    assert spare_area_fits(0x10000, gram_base=0x100000 - 224 * 3200)
    assert not spare_area_fits(0x10000, gram_base=0x100000 - 224 * 3200 + 1)
    assert not spare_area_fits(0x10000, gram_base=0x60000)
    print("spare area placement against the frame checked")


def spare_engine(start=0):
    entry = (60 + 8 * 40 - 2) * LINE_CYCLES
    return Engine(450, 320, 130, 48, entry + start)


def home_words(result, record):
    base = home_address(record.row, record.column)
    return [result.memory.get(base + word) for word in range(RECORD_WORDS)]


# Records finished late in a zone give the cases in which a copy could start
# while its spare is still being written.
def test_copy_after_spare_written():
    copies = 0
    for start in range(0, 3 * ROW_PERIOD, LINE_CYCLES // 4):
        result = spare_engine(start).run()
        for record in result.records:
            if record.spare >= 0:
                copies += 1
                assert record.copy_start > record.done, f"from {start:+d}: record {record.index} copied early"
    assert copies > 0, "no record went through a spare"
    print(f"{copies} copies, each started after its spare was written")


def test_core_reset_during_copy():
    engine = spare_engine()
    result = engine.run(reset_at=lambda state, cycle: state.copy is not None and state.copy_written == 30)
    copied = engine.copy
    outcome = result.reset
    print(f"core reset at cycle {outcome['cycle']} during the copy of record {copied.index}")
    assert outcome["torn"] == [copied.index]
    assert outcome["spares_used"] == 0 and not outcome["copy"] and outcome["aborted"]

    # the home slot holds 30 new words, the spare the whole record
    words = home_words(result, copied)
    assert words[:30] == [(copied.index, "new")] * 30
    assert words[30:] == [None] * (RECORD_WORDS - 30)
    spare = spare_address(copied.spare)
    assert all(result.memory.get(spare + word) == (copied.index, "new") for word in range(RECORD_WORDS))

    # records left in spares are lost and their homes keep the old record
    for index in outcome["lost"]:
        assert home_words(result, engine.records[index]) == [None] * RECORD_WORDS
    print(f"torn {outcome['torn']}, lost {outcome['lost']}")


def test_abort_during_copy():
    engine = spare_engine()
    cut = []

    def abort_at(state, cycle):
        if state.copy is not None and state.copy_written == 30 and state.spare_order:
            cut.append(state.copy)
            return True
        return False

    result = engine.run(abort_at=abort_at)
    copied = cut[0]
    assert not copied.dropped and home_words(result, copied) == [(copied.index, "new")] * RECORD_WORDS
    waiting = [record for record in engine.records if record.dropped]
    assert waiting, "no record waited in a spare at the abort"
    for record in waiting:
        assert home_words(result, record) == [None] * RECORD_WORDS
    print(f"abort during the copy of record {copied.index}: copy finished, dropped {[r.index for r in waiting]}")


def test_core_reset_during_spare_write():
    engine = spare_engine()
    result = engine.run(reset_at=lambda state, cycle: state.write is not None and state.write.spare >= 0
                        and state.write_word == 50)
    record = engine.write
    outcome = result.reset
    assert outcome["torn"] == []
    assert record.index in outcome["lost"]
    assert home_words(result, record) == [None] * RECORD_WORDS
    print(f"core reset during the spare write of record {record.index}: home untouched, lost {outcome['lost']}")


def test_abort_with_spares_in_use():
    engine = spare_engine()
    touched = [(record.row, record.column) for record in engine.records]
    aborts = []

    def abort_at(state, cycle):
        if sum(held is not None for held in state.spare_record) >= 2 and state.copy is None:
            aborts.append(cycle)
            return True
        return False

    result = engine.run(abort_at=abort_at)
    kept = len(engine.records)
    assert 0 < kept < 12

    # records in spares at the abort are dropped and keep the old record home
    dropped = [record for record in engine.records if record.dropped]
    assert len(dropped) >= 2
    for record in engine.records:
        expected = [None] * RECORD_WORDS if record.dropped else [(record.index, "new")] * RECORD_WORDS
        assert home_words(result, record) == expected, f"record {record.index} home after the abort"
        assert not (record.dropped and record.copy_start >= 0)

    # slices that were not decided keep the old record
    for row, column in touched[kept:]:
        base = home_address(row, column)
        assert all(result.memory.get(base + word) is None for word in range(RECORD_WORDS))

    # no copy starts after the abort, so the reset does not wait for scanout
    assert all(record.copy_start < aborts[0] for record in engine.records)
    assert all(held is None for held in engine.spare_record)
    assert result.done_cycle >= result.writeback_ends[-1]
    print(f"abort kept {kept} records and dropped {len(dropped)} from spares")
