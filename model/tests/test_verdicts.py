# Verdict table rules

from rsd.interleave import LineConfig, stream_position
from rsd.line import Partition
from rsd.tagstore import CLEAN, ERASED, PENDING, VerdictTable


def test_verdict_resolves_newest_symbol():
    table = VerdictTable()
    table.present_first()
    table.accept_first(0, 0)
    assert table.verdict(0, True) == "resolved"
    assert table.newest.verdict == ERASED


def test_early_verdict_is_kept_for_next_two_symbols():
    table = VerdictTable()
    assert table.verdict(0, True) == "early"
    table.present_first()
    table.accept_first(0, 0)
    assert table.newest.verdict == ERASED
    assert table.verdict(1, False) == "early"
    assert table.verdict(2, True) == "early"
    assert table.verdict(3, True) == "ignored"
    assert not table.present_first()
    table.accept_first(1, 100)
    assert table.newest.verdict == CLEAN
    assert not table.present_first()
    table.accept_first(2, 200)
    assert table.newest.verdict == ERASED


def test_early_register_is_cleared_at_next_first_byte():
    table = VerdictTable()
    table.accept_first(0, 0)
    table.verdict(0, False)
    table.verdict(1, True)
    table.accept_first(5, 10)
    assert table.newest.verdict == PENDING


def test_deadline_defaults_and_late_verdict_is_ignored():
    table = VerdictTable()
    table.accept_first(0, 0)
    assert table.present_first()
    assert table.symbols[0].verdict == CLEAN and table.symbols[0].defaulted
    assert table.verdict(0, True) == "ignored"
    table.accept_first(1, 50)
    assert table.verdict(0, True) == "ignored"
    assert table.symbols[0].verdict == CLEAN
    assert table.missing_events == 1


def test_symbol_numbers_wrap_at_32():
    table = VerdictTable()
    for index in range(70):
        table.present_first()
        table.accept_first(index % 32, index)
        assert table.verdict(index % 32, index % 3 == 0) == "resolved"
    assert table.missing_events == 0
    assert [s.verdict == ERASED for s in table.symbols] == [i % 3 == 0 for i in range(70)]


def feed(partition, lengths, verdicts, late=()):
    # Symbol i has bytes (i, position); verdict i arrives after its last byte unless late
    value = 0
    for index, size in enumerate(lengths):
        for position in range(size):
            partition.byte(value & 0xFF, first=position == 0, last=position == size - 1, symbol=index)
            value += 1
            if position == 0 and index - 1 in late:
                partition.verdict(index - 1, verdicts[index - 1])
        if index not in late:
            partition.verdict(index, verdicts[index])


def test_byte_flags_follow_their_symbol():
    config = LineConfig(ileave=4, depth=5, length=64, parity=0, delay=40)
    lengths = [40, 24, 36, 40, 30, 40, 40, 40, 40, 40]
    verdicts = [False, True, True, False, True, False, False, True, False, False]
    partition = Partition(config)
    feed(partition, lengths, verdicts, late={4})
    starts = [sum(lengths[:i]) for i in range(len(lengths))]

    def symbol_at(p):
        return max(i for i in range(len(starts)) if starts[i] <= p)

    assert len(partition.byte_flags) == sum(lengths) - config.latency
    for m, (erased, missing) in enumerate(partition.byte_flags):
        s = symbol_at(stream_position(m, 4, 5))
        assert erased == (verdicts[s] and s != 4)
        assert missing == (s == 4)
    assert partition.statistics["VERDICT_MISSING"] == 1
    assert not partition.stalled


def test_long_symbol_holds_until_its_verdict():
    config = LineConfig(ileave=1, depth=1, length=32, parity=0, delay=10)
    partition = Partition(config)
    for position in range(30):
        partition.byte(position, first=position == 0, last=position == 29, symbol=0)
    assert partition.stalled and len(partition.byte_flags) == 0
    assert partition.verdict(0, True) == "resolved"
    assert not partition.stalled
    assert partition.byte_flags == [(True, False)] * 20


def test_missing_verdict_clears_at_next_first_byte():
    config = LineConfig(ileave=1, depth=1, length=32, parity=0, delay=4)
    partition = Partition(config)
    for position in range(4):
        partition.byte(position, first=position == 0, last=position == 3, symbol=0)
    partition.byte(9, first=True, symbol=1)
    assert not partition.stalled
    assert partition.byte_flags == [(False, True)]
    assert partition.statistics["VERDICT_MISSING"] == 1
