# Framer lanes and register map

import random

import pytest

from rsd import merge, regs
from rsd.detect import DetectorConfig
from rsd.interleave import LineConfig
from rsd.rs import STATUS_VALID


def test_lane_positions():
    word = merge.pack_lanes([0x8001, None, 0xC0AB, 0xA0FF])
    assert word == 0xA0FF_C0AB_0000_8001
    assert merge.unpack_lanes(word) == [0x8001, None, 0xC0AB, 0xA0FF]
    with pytest.raises(ValueError):
        merge.pack_lanes([0x0001])


def test_merge_and_split_keep_order():
    rng = random.Random(51)
    streams = [[STATUS_VALID | rng.randrange(0x7FFF) for _ in range(rng.randrange(0, 40))] for _ in range(4)]
    words = merge.merge_streams(streams)
    assert len(words) == max(len(s) for s in streams)
    assert merge.split_words(words) == streams


def test_register_addresses():
    assert regs.line_address("LINE_CFG", 0) == 0x100
    assert regs.line_address("SYM_TOTAL", 3) == 0x100 + 0xC0 + 0x2C
    assert regs.register_at(0x000) == ("ID", None)
    assert regs.register_at(0x148) == ("DET_CFG", 1)
    assert regs.register_at(0x102) is None
    assert regs.register_at(0x030) is None
    assert regs.register_at(0x100 + 0x40 * 4) is None


def test_reset_values_and_masks():
    assert regs.reset_value("ID") == 0x52534401
    assert regs.reset_value("LINE_CFG") == 0x40010100
    assert regs.reset_value("LINE_CFG2") == 0x00000010
    assert regs.reset_value("DET_CFG") == 0
    assert regs.writable_mask("LINE_CFG") == 0xFFFFFF01
    assert regs.writable_mask("LINE_CFG2") == 0x1FFF001F
    assert regs.writable_mask("DET_CFG") == 0x0FFFFF03
    assert regs.writable_mask("DET_INIT") == 0xFF


def test_configuration_words_round_trip():
    config = LineConfig(ileave=64, depth=33, length=64, parity=16, delay=448)
    detector = DetectorConfig(shift=2, margin=32, thresh=32, ref_init=16)
    words = regs.line_words(True, config, detector)
    assert words["LINE_CFG"] == 0x40214001
    assert regs.configs_from_words(words) == (True, config, detector)


def test_counters_saturate_and_clear():
    stats = regs.Statistics()
    stats.add("CW_TOTAL", regs.COUNTER_MAX - 1)
    stats.add("CW_TOTAL", 5)
    assert stats["CW_TOTAL"] == regs.COUNTER_MAX
    copy = stats.snapshot(clear=True)
    assert copy["CW_TOTAL"] == regs.COUNTER_MAX
    assert stats["CW_TOTAL"] == 0
    assert list(copy) == regs.COUNTERS and len(regs.COUNTERS) == 8
