import random

import pytest

import fsed_model as fm


def hand_table():
    # decode only: entry u gives symbol u mod 256 and next state 2u + bit
    return [fm.Entry(u & 0xFF, 1, (2 * u) % 512) for u in range(512)]


def hand_stream(states, bits):
    """Stream of four 9-bit states and then one bit a symbol, in decode order."""
    value = 1 << 100
    for k, s in enumerate(states):
        value |= s << (91 - 9 * k)
    for i, b in enumerate(bits):
        value |= b << (63 - i)
    return value.to_bytes(13, "little")


def single_table(symbol=0x41):
    norm = [0] * 256
    norm[symbol] = 512
    return fm.build_table(norm)


def sample_line(norm, rng):
    symbols = [s for s in range(256) if norm[s]]
    weights = [norm[s] for s in symbols]
    return bytes(rng.choices(symbols, weights, k=64))


def compressible(rng, used):
    counts = [0] * 256
    for s in rng.sample(range(256), used):
        counts[s] = rng.randrange(1, 100)
    norm = fm.normalize(counts)
    # keep every used symbol at 4 or more so that a line always fits 64 bytes
    while min(n for n in norm if n) < 4:
        s = min((s for s in range(256) if norm[s]), key=lambda s: norm[s])
        t = max(range(256), key=lambda t: norm[t])
        norm[s] += 1
        norm[t] -= 1
    return norm


DISTRIBUTIONS = [
    ("single", 1),
    ("two", 2),
    ("four", 4),
    ("sixteen", 16),
    ("sixty", 60),
    ("hundred", 100),
]


@pytest.mark.parametrize("name,used", DISTRIBUTIONS)
def test_round_trip(name, used):
    rng = random.Random(name)
    norm = compressible(rng, used)
    table = fm.build_table(norm)
    targets = fm.encode_map(table)
    codewords = fm.stored_codewords(table)
    for _ in range(60):
        line = sample_line(norm, rng)
        start = [rng.randrange(512) for _ in range(4)]
        stream = fm.encode_line(line, table, start, targets)
        bits = 36 + sum(table[u].nbits for u in fm.decode_line(stream, table).entries_read)
        assert len(stream) == bits // 8 + 1
        assert 5 <= len(stream) <= 64
        for stored in (table, codewords):
            result = fm.decode_line(stream, stored)
            assert result.data == line
            assert not result.err
            assert result.corrected_reads == 0


def test_round_trip_skewed_lines():
    rng = random.Random(5)
    norm = fm.normalize([int(5000 * 0.6 ** s) + (s < 40) for s in range(256)])
    table = fm.build_table(norm)
    targets = fm.encode_map(table)
    lengths = set()
    for _ in range(300):
        line = sample_line(norm, rng)
        try:
            stream = fm.encode_line(line, table, targets=targets)
        except fm.LineTooLong:
            continue
        lengths.add(len(stream))
        assert fm.decode_line(stream, table).data == line
    assert len(lengths) > 5


def test_hand_zero_bits():
    stream = hand_stream([1, 2, 3, 4], [0] * 64)
    result = fm.decode_line(stream, hand_table())
    expected = bytes(((k + 1) << (i // 4)) % 512 & 0xFF for i in range(64) for k in [i % 4])
    assert result.data == expected
    assert expected[:12] == bytes([1, 2, 3, 4, 2, 4, 6, 8, 4, 8, 12, 16])
    assert not result.err


def test_hand_one_bits():
    bits = [1 if i % 4 == 0 else 0 for i in range(64)]
    result = fm.decode_line(hand_stream([0, 0, 0, 0], bits), hand_table())
    # state 0 walks 0, 1, 3, 7, 15, 31, 63, 127, 255, 511, 511 ...
    walk = [0, 1, 3, 7, 15, 31, 63, 127, 255, 511, 511, 511, 511, 511, 511, 511]
    assert list(result.data[0::4]) == [w & 0xFF for w in walk]
    assert result.data[1::4] == bytes(16)
    assert not result.err


def test_hand_single_symbol():
    stream = bytes([0, 0, 0, 0, 0x10])
    result = fm.decode_line(stream, single_table())
    assert result.data == b"\x41" * 64
    assert not result.err
    assert fm.encode_line(b"\x41" * 64, single_table()) == stream


def test_hand_states_field_order():
    # S3 is written first, so S0 sits just below the end marker
    stream = fm.encode_line(b"\x41" * 64, single_table(), (1, 2, 3, 4))
    value = int.from_bytes(stream, "little")
    assert value == 4 | 3 << 9 | 2 << 18 | 1 << 27 | 1 << 36
    assert fm.decode_line(stream, single_table()).entries_read[:4] == [1, 2, 3, 4]


def test_symbol_not_in_table():
    with pytest.raises(ValueError):
        fm.encode_line(b"\x42" * 64, single_table())


def test_line_too_long():
    table = fm.build_table([2] * 256)
    line = bytes(range(64))
    with pytest.raises(fm.LineTooLong):
        fm.encode_line(line, table)
    stream = fm.encode_line(line, table, allow_long=True)
    assert len(stream) == (36 + 64 * 8) // 8 + 1


# stream errors

def skewed():
    rng = random.Random(9)
    norm = compressible(rng, 8)
    table = fm.build_table(norm)
    line = sample_line(norm, rng)
    return table, line, fm.encode_line(line, table, (5, 6, 7, 8))


def test_missing_end_marker():
    table, _, stream = skewed()
    result = fm.decode_line(stream + b"\0", table)
    assert result.missing_marker
    assert result.stream_err and result.err
    result = fm.decode_line(bytes(5), single_table())
    assert result.missing_marker


def test_bits_run_out_in_states():
    result = fm.decode_line(bytes([0, 0, 0, 0x80]), single_table())
    assert result.run_out and not result.missing_marker
    assert result.err


@pytest.mark.parametrize("missing", [1, 3])
def test_bits_run_out(missing):
    table, _, stream = skewed()
    value = int.from_bytes(stream, "little") >> missing
    short = value.to_bytes((value.bit_length() + 7) // 8, "little")
    result = fm.decode_line(short, table)
    assert result.run_out
    assert not result.left_over


@pytest.mark.parametrize("extra", [1, 4, 8, 13])
def test_bits_left_over(extra):
    table, line, stream = skewed()
    value = int.from_bytes(stream, "little") << extra
    longer = value.to_bytes((value.bit_length() + 7) // 8, "little")
    result = fm.decode_line(longer, table)
    assert result.data == line
    assert result.left_over
    assert not result.run_out and not result.missing_marker
    assert result.err


def test_nbits_above_9():
    table = single_table()
    table[3] = fm.Entry(0x41, 12, 0)
    value = 1 << 52 | 3 << 43
    stream = value.to_bytes(7, "little")
    result = fm.decode_line(stream, table)
    assert result.nbits_above_9
    assert result.err
    assert fm.decode_line(stream, single_table()).left_over


def test_entry_with_nbits_9_is_legal():
    table = single_table()
    table[0] = fm.Entry(0x41, 9, 0)
    # S0 = 0 reads 9 zero bits per symbol and stays at 0, S1 to S3 stay at 1
    value = 1 << 180 | 1 << 162 | 1 << 153 | 1 << 144
    stream = value.to_bytes(value.bit_length() // 8 + 1, "little")
    result = fm.decode_line(stream, table)
    assert not result.err
    assert len(stream) == 23


def test_uncorrectable_entry():
    table = single_table()
    codewords = fm.stored_codewords(table)
    codewords[0] ^= 0b11 << 9
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), codewords)
    assert result.uncorrectable
    assert result.uncorrectable_reads == 64
    assert result.err and not result.stream_err


def test_corrected_entry_reported_on_every_read():
    table = single_table()
    codewords = fm.stored_codewords(table)
    codewords[0] ^= 1 << 20
    codewords[7] ^= 1 << 0
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), codewords)
    assert result.data == b"\x41" * 64
    assert not result.err
    assert result.corrected_reads == 64
    stream = fm.encode_line(b"\x41" * 64, table, (0, 9, 9, 9))
    assert fm.decode_line(stream, codewords).corrected_reads == 16


def test_flip_of_unread_entry_unseen():
    codewords = fm.stored_codewords(single_table())
    codewords[100] ^= 0b101
    result = fm.decode_line(bytes([0, 0, 0, 0, 0x10]), codewords)
    assert not result.err and result.corrected_reads == 0


@pytest.mark.parametrize("length", [0, 65, 127])
def test_length_error(length):
    table, _, stream = skewed()
    result = fm.decode_line(stream.ljust(64, b"\0"), table, length)
    assert result.length_error
    assert result.stream_err


def test_bytes_beyond_length_ignored():
    table, line, stream = skewed()
    padded = stream + bytes([0xFF]) * (64 - len(stream))
    result = fm.decode_line(padded, table, len(stream))
    assert result.data == line and not result.err


def test_header_checks():
    assert not fm.header_error(1, 1)
    assert not fm.header_error(32, 1)
    assert not fm.header_error(33, 2)
    assert not fm.header_error(64, 2)
    assert fm.header_error(0, 1)
    assert fm.header_error(65, 2)
    assert fm.header_error(33, 1)
    assert fm.header_error(32, 2)


def test_beats():
    stream = bytes(range(40))
    beats = fm.line_beats(stream)
    assert len(beats) == 2
    assert beats[0] & 0xFF == 0 and (beats[0] >> 248) == 31
    assert beats[1] & 0xFF == 32 and beats[1] >> 64 == 0
    assert len(fm.line_beats(bytes(32))) == 1
    out = fm.output_beats(bytes(range(64)))
    assert out[1] >> 248 == 63
