import random

import pytest

import fsed_model as fm


def distributions():
    rng = random.Random(7)
    yield "single", fm.normalize([0] * 200 + [1] + [0] * 55)
    yield "two", fm.normalize([3] + [0] * 254 + [1])
    yield "uniform", [2] * 256
    geometric = [int(10000 * 0.7 ** s) for s in range(256)]
    yield "geometric", fm.normalize(geometric)
    yield "random", fm.normalize([rng.randrange(0, 50) for _ in range(256)])
    yield "sparse", fm.normalize([rng.choice([0, 0, 0, 1, 1000]) for _ in range(256)])


@pytest.mark.parametrize("name,norm", list(distributions()))
def test_normalized(name, norm):
    assert sum(norm) == fm.TABLE_SIZE
    assert all(n >= 0 for n in norm)


def test_normalize_keeps_every_used_symbol():
    counts = [1] * 256
    counts[0] = 10 ** 6
    norm = fm.normalize(counts)
    assert sum(norm) == 512
    assert all(n >= 1 for n in norm)
    assert norm[0] == 512 - 255


def test_normalize_rejects_empty():
    with pytest.raises(ValueError):
        fm.normalize([0] * 256)


def test_spread_holds_each_symbol_its_count():
    norm = fm.normalize([5, 0, 17, 1] + [0] * 252)
    holder = fm.spread(norm)
    for s in range(256):
        assert holder.count(s) == norm[s]


def test_spread_step():
    norm = [0] * 256
    norm[0] = 1
    norm[1] = 510
    norm[2] = 1
    holder = fm.spread(norm)
    assert fm.STEP == 323
    assert holder[0] == 0
    assert holder[323] == 1
    assert holder[(510 * 323) % 512] == 1
    assert holder[(511 * 323) % 512] == 2


@pytest.mark.parametrize("name,norm", list(distributions()))
def test_entries_valid_and_partition(name, norm):
    table = fm.build_table(norm)
    assert len(table) == 512
    for e in table:
        assert 0 <= e.symbol < 256
        assert 0 <= e.nbits <= 9
        assert 0 <= e.baseline < 512
        assert e.baseline + (1 << e.nbits) <= 512
        assert e.baseline % (1 << e.nbits) == 0
    for s in range(256):
        covered = []
        for e in table:
            if e.symbol == s:
                covered.extend(range(e.baseline, e.baseline + (1 << e.nbits)))
        if norm[s]:
            assert sorted(covered) == list(range(512))
        else:
            assert covered == []


def test_single_symbol_table():
    norm = [0] * 256
    norm[0x41] = 512
    table = fm.build_table(norm)
    assert all(e == fm.Entry(0x41, 0, u) for u, e in enumerate(table))


def test_nbits_from_count():
    norm = [0] * 256
    norm[0] = 256
    norm[1] = 256
    table = fm.build_table(norm)
    assert all(e.nbits == 1 for e in table)


def test_write_words():
    table = [fm.Entry(0xA5, 9, 0x1FF)] + [fm.Entry(1, 2, 3)] * 511
    words = fm.table_write_words(table)
    assert words[0] == 0x1FF9A5
    assert words[1] == 0x3201
    assert len(words) == 512
    assert fm.table_address(0, 0) == 0x1000
    assert fm.table_address(0, 511) == 0x17FC
    assert fm.table_address(1, 0) == 0x1800
    assert fm.table_address(1, 511) == 0x1FFC
