# Register map and statistics counters

from .detect import DetectorConfig
from .interleave import LineConfig

ID_VALUE = 0x52534401
LINES = 4
LINE_BASE = 0x100
LINE_STRIDE = 0x40
COUNTER_MAX = (1 << 32) - 1

GLOBAL_REGISTERS = {
    "ID": 0x000,
    "APPLY": 0x004,
    "SNAP": 0x008,
}

LINE_REGISTERS = {
    "LINE_CFG": 0x00,
    "LINE_CFG2": 0x04,
    "DET_CFG": 0x08,
    "DET_INIT": 0x0C,
    "CW_TOTAL": 0x10,
    "CW_CORRECTED": 0x14,
    "CW_UNCORRECTABLE": 0x18,
    "BYTES_CORRECTED": 0x1C,
    "CW_ERASURE_DROP": 0x20,
    "VERDICT_MISSING": 0x24,
    "SYM_ERASED": 0x28,
    "SYM_TOTAL": 0x2C,
}

COUNTERS = list(LINE_REGISTERS)[4:]

# Field name: (register, low bit, width, reset value)
FIELDS = {
    "ENABLE": ("LINE_CFG", 0, 1, 0),
    "ILEAVE": ("LINE_CFG", 8, 8, 1),
    "DEPTH": ("LINE_CFG", 16, 8, 1),
    "LENGTH": ("LINE_CFG", 24, 8, 64),
    "PARITY": ("LINE_CFG2", 0, 5, 16),
    "DELAY": ("LINE_CFG2", 16, 13, 0),
    "SHIFT": ("DET_CFG", 0, 2, 0),
    "MARGIN": ("DET_CFG", 8, 8, 0),
    "THRESH": ("DET_CFG", 16, 12, 0),
    "REF_INIT": ("DET_INIT", 0, 8, 0),
}


def line_address(name, line):
    return LINE_BASE + LINE_STRIDE * line + LINE_REGISTERS[name]


def register_at(address):
    # Return (name, line) or None for an unmapped or unaligned address
    if address & 3:
        return None
    for name, offset in GLOBAL_REGISTERS.items():
        if address == offset:
            return name, None
    for line in range(LINES):
        for name in LINE_REGISTERS:
            if address == line_address(name, line):
                return name, line
    return None


def writable_mask(name):
    mask = 0
    for register, low, width, _ in FIELDS.values():
        if register == name:
            mask |= ((1 << width) - 1) << low
    return mask


def reset_value(name):
    if name == "ID":
        return ID_VALUE
    value = 0
    for register, low, _, reset in FIELDS.values():
        if register == name:
            value |= reset << low
    return value


def pack(name, **values):
    word = 0
    for field, value in values.items():
        register, low, width, _ = FIELDS[field]
        if register != name:
            raise KeyError(f"{field} is not a field of {name}")
        if not 0 <= value < (1 << width):
            raise ValueError(f"{field} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(name, word):
    return {field: (word >> low) & ((1 << width) - 1)
            for field, (register, low, width, _) in FIELDS.items() if register == name}


def line_words(enable, config, detector):
    return {
        "LINE_CFG": pack("LINE_CFG", ENABLE=int(enable), ILEAVE=config.ileave,
                         DEPTH=config.depth, LENGTH=config.length),
        "LINE_CFG2": pack("LINE_CFG2", PARITY=config.parity, DELAY=config.delay),
        "DET_CFG": pack("DET_CFG", SHIFT=detector.shift, MARGIN=detector.margin,
                        THRESH=detector.thresh),
        "DET_INIT": pack("DET_INIT", REF_INIT=detector.ref_init),
    }


def configs_from_words(words):
    cfg = unpack("LINE_CFG", words["LINE_CFG"])
    cfg2 = unpack("LINE_CFG2", words["LINE_CFG2"])
    det = unpack("DET_CFG", words["DET_CFG"])
    init = unpack("DET_INIT", words["DET_INIT"])
    config = LineConfig(ileave=cfg["ILEAVE"], depth=cfg["DEPTH"], length=cfg["LENGTH"],
                        parity=cfg2["PARITY"], delay=cfg2["DELAY"])
    detector = DetectorConfig(shift=det["SHIFT"], margin=det["MARGIN"], thresh=det["THRESH"],
                              ref_init=init["REF_INIT"])
    return bool(cfg["ENABLE"]), config, detector


class Statistics:
    # One line's counters, 32 bits and saturating

    def __init__(self):
        self.counters = dict.fromkeys(COUNTERS, 0)

    def add(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def snapshot(self, clear=False):
        copy = dict(self.counters)
        if clear:
            self.counters = dict.fromkeys(COUNTERS, 0)
        return copy

    def __getitem__(self, name):
        return self.counters[name]
