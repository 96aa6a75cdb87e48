import random

import fsed_model as fm


def sample_data():
    rng = random.Random(3)
    yield 0
    yield (1 << 21) - 1
    for bit in range(21):
        yield 1 << bit
    for _ in range(40):
        yield rng.getrandbits(21)


def test_layout():
    # data bit placement of the codeword table
    assert fm.secded_encode(1 << 0) & (1 << 3)
    for i, p in zip(range(1, 4), range(5, 8)):
        assert fm.secded_encode(1 << i) >> p & 1
    for i, p in zip(range(4, 11), range(9, 16)):
        assert fm.secded_encode(1 << i) >> p & 1
    for i, p in zip(range(11, 21), range(17, 27)):
        assert fm.secded_encode(1 << i) >> p & 1


def test_known_codewords():
    # d[0] at position 3: check bits 1 and 2, overall parity of three ones
    assert fm.secded_encode(1) == 0b1111
    assert fm.secded_encode(0) == 0
    # d[20] at position 26 = 11010b: check bits 2, 8, 16, overall parity even
    assert fm.secded_encode(1 << 20) == (1 << 26) | (1 << 16) | (1 << 8) | (1 << 2)


def test_clean():
    for d in sample_data():
        c = fm.secded_encode(d)
        assert c >> 27 == 0
        assert fm.secded_decode(c) == (d, fm.NO_ERROR, 0)


def test_upper_bits_ignored():
    d = 0x12345
    assert fm.secded_decode(fm.secded_encode(d) | 0x1F << 27)[:2] == (d, fm.NO_ERROR)


def test_every_single_flip_corrected():
    for d in sample_data():
        c = fm.secded_encode(d)
        for bit in range(27):
            data, outcome, syndrome = fm.secded_decode(c ^ (1 << bit))
            assert outcome == fm.CORRECTED
            assert syndrome == bit
            assert data == d


def test_double_flips_detected():
    rng = random.Random(11)
    pairs = [(a, b) for a in range(27) for b in range(a + 1, 27)]
    for d in sample_data():
        c = fm.secded_encode(d)
        for a, b in rng.sample(pairs, 40):
            assert fm.secded_decode(c ^ (1 << a) ^ (1 << b))[1] == fm.UNCORRECTABLE
    c = fm.secded_encode(0x0ABCDE)
    for a, b in pairs:
        assert fm.secded_decode(c ^ (1 << a) ^ (1 << b))[1] == fm.UNCORRECTABLE


def test_syndrome_above_26_uncorrectable():
    # three flips at 1, 2 and 28 cannot exist; positions 3, 28 ^ 3 do not fit 27 bits,
    # so make syndrome 27 with odd parity: flips at 1, 2, 24 give 1 ^ 2 ^ 24 = 27
    c = fm.secded_encode(0) ^ (1 << 1) ^ (1 << 2) ^ (1 << 24)
    data, outcome, syndrome = fm.secded_decode(c)
    assert syndrome == 27
    assert outcome == fm.UNCORRECTABLE
    assert data == fm.secded_decode(c)[0]


def test_uncorrectable_keeps_data_as_read():
    d = 0x155555
    c = fm.secded_encode(d) ^ (1 << 3) ^ (1 << 5)
    data, outcome, _ = fm.secded_decode(c)
    assert outcome == fm.UNCORRECTABLE
    assert data == d ^ 0b11


def test_stored_codewords_flip():
    table = fm.build_table([2] * 256)
    plain = fm.stored_codewords(table)
    flipped = fm.stored_codewords(table, flip=1 << 4)
    assert all(a ^ b == 1 << 4 for a, b in zip(plain, flipped))
