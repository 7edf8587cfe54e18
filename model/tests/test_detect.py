# Impulse-noise detector

from rsd.detect import TONES, Detector, DetectorConfig


def test_scaling_saturates():
    unit = Detector(DetectorConfig(shift=2))
    assert unit.scaled(0xFFF) == 255
    assert unit.scaled(1023) == 255
    assert unit.scaled(1019) == 254
    assert unit.scaled(3) == 0


def test_compare_is_strict_and_tracks():
    unit = Detector(DetectorConfig(margin=5, thresh=0, ref_init=10))
    assert unit.symbol([15]) == (False, 0)
    assert unit.reference[0] == 11
    assert unit.symbol([17]) == (True, 1)
    assert unit.reference[0] == 11
    assert unit.symbol([3, 10]) == (False, 0)
    assert unit.reference[:2] == [10, 10]
    assert unit.symbol([10]) == (False, 0)
    assert unit.reference[0] == 10


def test_margin_sum_does_not_wrap():
    unit = Detector(DetectorConfig(margin=10, ref_init=250))
    assert unit.symbol([255] * 8) == (False, 0)
    assert unit.reference[:8] == [251] * 8


def test_threshold_boundary():
    config = DetectorConfig(margin=0, thresh=3, ref_init=0)
    assert Detector(config).symbol([9, 9, 9, 0]) == (False, 3)
    assert Detector(config).symbol([9, 9, 9, 9]) == (True, 4)


def test_tones_past_4096_are_ignored():
    unit = Detector(DetectorConfig(margin=0, thresh=0, ref_init=0))
    errors = [0] * TONES + [0xFFF] * 300
    assert unit.symbol(errors) == (False, 0)
    assert unit.symbol([0] * (TONES - 1) + [0xFFF]) == (True, 1)


def test_enable_reloads_reference():
    unit = Detector(DetectorConfig(margin=200, ref_init=7))
    unit.symbol([100] * 16)
    assert unit.reference[0] == 8
    unit.enable()
    assert unit.reference == [7] * TONES
    assert unit.reference_word(0) == 0x0707070707070707
