import random

import pytest

import fsed_model as fm


def single_table(symbol=0x41):
    norm = [0] * 256
    norm[symbol] = 512
    return fm.build_table(norm)


def text_table(rng):
    counts = [0] * 256
    for s in rng.sample(range(256), 12):
        counts[s] = rng.randrange(1, 100)
    return fm.table_from_counts(counts)


def clean_line(rng, table):
    targets = fm.encode_map(table)
    symbols = sorted({e.symbol for e in table})
    while True:
        line = bytes(rng.choice(symbols) for _ in range(64))
        try:
            return fm.encode_line(line, table, [rng.randrange(512) for _ in range(4)], targets)
        except fm.LineTooLong:
            continue


def flipped(table, entries, bit=0):
    codewords = fm.stored_codewords(table)
    for u in entries:
        codewords[u] ^= 1 << bit
    return codewords


# the slow reference: one flag per step, stepping the two bytes of each cycle
def steps_by_hand(entries_read, bad):
    return sum(1 for j in range(32) if entries_read[2 * j] in bad or entries_read[2 * j + 1] in bad)


def test_every_entry_flipped():
    table = single_table()
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), flipped(table, range(512), 5))
    assert result.corrected_reads == 64
    assert fm.corrected_steps(result) == 32
    assert not result.err


def test_clean_line_counts_nothing():
    rng = random.Random(1)
    table = text_table(rng)
    result = fm.decode_line(clean_line(rng, table), fm.stored_codewords(table))
    assert result.corrected_bytes == []
    assert fm.corrected_steps(result) == 0


def test_step_with_both_entries_counts_once():
    # S0 stays at entry 1 and S1 at entry 2, so bytes 0, 1, 4, 5 ... share steps
    table = single_table()
    stream = fm.encode_line(b"\x41" * 64, table, (1, 2, 3, 3))
    assert fm.decode_line(stream, table).entries_read[:4] == [1, 2, 3, 3]
    both = fm.decode_line(stream, flipped(table, (1, 2)))
    assert both.corrected_reads == 32
    assert fm.corrected_steps(both) == 16
    one = fm.decode_line(stream, flipped(table, (1,)))
    assert fm.corrected_steps(one) == 16
    pair = fm.decode_line(stream, flipped(table, (3,)))
    assert pair.corrected_reads == 32
    assert fm.corrected_steps(pair) == 16


def test_steps_pair_bytes_of_one_cycle():
    # a flip read only by byte 1 and one read only by byte 2 fall in two steps
    table = single_table()
    stream = fm.encode_line(b"\x41" * 64, table, (10, 11, 12, 13))
    assert fm.corrected_steps(fm.decode_line(stream, flipped(table, (11, 12)))) == 32
    assert fm.corrected_steps(fm.decode_line(stream, flipped(table, (10, 11)))) == 16
    assert fm.corrected_steps(fm.decode_line(stream, flipped(table, (12, 13)))) == 16


@pytest.mark.parametrize("bit", [0, 1, 3, 16, 26])
def test_any_codeword_bit(bit):
    table = single_table()
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), flipped(table, (0,), bit))
    assert fm.corrected_steps(result) == 32


def test_uncorrectable_not_counted():
    table = single_table()
    codewords = fm.stored_codewords(table)
    codewords[0] ^= 0b110
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), codewords)
    assert result.uncorrectable_reads == 64
    assert fm.corrected_steps(result) == 0


def test_random_flips_against_steps_by_hand():
    rng = random.Random(11)
    table = text_table(rng)
    for _ in range(200):
        stream = clean_line(rng, table)
        path = fm.decode_line(stream, table).entries_read
        bad = set(rng.sample(path, rng.randrange(1, 6)))
        result = fm.decode_line(stream, flipped(table, bad, rng.randrange(27)))
        assert result.entries_read == path
        assert fm.corrected_steps(result) == steps_by_hand(path, bad)
        assert fm.corrected_steps(result) <= result.corrected_reads <= 2 * fm.corrected_steps(result)
