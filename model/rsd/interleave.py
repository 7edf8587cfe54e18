# Convolutional interleaver, deinterleaver and line configuration

from dataclasses import dataclass
from math import gcd

MEMORY_BYTES = 8192
PIPELINE_MARGIN = 16
DELAY_MAX = (1 << 13) - 1


class ConfigError(ValueError):
    pass


@dataclass(frozen=True)
class LineConfig:
    ileave: int = 1
    depth: int = 1
    length: int = 64
    parity: int = 16
    delay: int = 0

    @property
    def latency(self):
        return (self.depth - 1) * (self.ileave - 1) + self.delay

    def problems(self):
        found = []
        if not 1 <= self.ileave <= 255:
            found.append(f"I = {self.ileave} is outside 1..255")
        if not 1 <= self.depth <= 255:
            found.append(f"D = {self.depth} is outside 1..255")
        if not 32 <= self.length <= 255:
            found.append(f"N = {self.length} is outside 32..255")
        if not 0 <= self.parity <= 16 or self.parity % 2:
            found.append(f"R = {self.parity} is not an even number in 0..16")
        if not 0 <= self.delay <= DELAY_MAX:
            found.append(f"E = {self.delay} does not fit 13 bits")
        if self.ileave >= 1 and self.length % self.ileave:
            found.append(f"N = {self.length} is not a multiple of I = {self.ileave}")
        if self.ileave >= 1 and self.depth >= 1 and gcd(self.ileave, self.depth) != 1:
            found.append(f"I = {self.ileave} and D = {self.depth} are not co-prime")
        if self.latency + PIPELINE_MARGIN > MEMORY_BYTES:
            found.append(f"(D-1)(I-1)+E+{PIPELINE_MARGIN} = {self.latency + PIPELINE_MARGIN} exceeds {MEMORY_BYTES}")
        return found

    def check(self):
        found = self.problems()
        if found:
            raise ConfigError("; ".join(found))
        return self


def stream_position(m, ileave, depth):
    return m + (depth - 1) * (m % ileave)


def interleave(data, ileave, depth, fill=0, length=None):
    # Positions that no byte of data maps to carry the fill value
    if length is None:
        length = len(data) + (depth - 1) * (ileave - 1)
    stream = [fill] * length
    for m, value in enumerate(data):
        p = stream_position(m, ileave, depth)
        if p < length:
            stream[p] = value
    return stream


class Deinterleaver:
    # Byte-addressed circular memory, one write and one read per accepted byte

    def __init__(self, config):
        self.config = config
        self.memory = [0] * MEMORY_BYTES
        self.written = 0

    def read_address(self, m):
        return stream_position(m, self.config.ileave, self.config.depth) % MEMORY_BYTES

    def due(self):
        # Output index released by the next accepted byte, or None
        m = self.written - self.config.latency
        return m if m >= 0 else None

    def push(self, value):
        m = self.due()
        self.memory[self.written % MEMORY_BYTES] = value
        self.written += 1
        if m is None:
            return None
        return self.memory[self.read_address(m)]


def deinterleave(stream, ileave, depth, delay):
    unit = Deinterleaver(LineConfig(ileave=ileave, depth=depth, length=max(32, ileave), parity=0, delay=delay))
    out = []
    for value in stream:
        released = unit.push(value)
        if released is not None:
            out.append(released)
    return out


def bank_bit(ileave, depth):
    if ileave == 1:
        return 0
    return (depth & -depth).bit_length() - 1


def bank_of(address, ileave, depth):
    return (address >> bank_bit(ileave, depth)) & 1


def bank_word_lane(address, ileave, depth):
    # Remove the bank bit to get the 12-bit address inside the bank
    b = bank_bit(ileave, depth)
    inner = ((address >> (b + 1)) << b) | (address & ((1 << b) - 1))
    return inner >> 3, inner & 7


def read_banks(ileave, depth, delay, count, start=0):
    return [bank_of(stream_position(m, ileave, depth) % MEMORY_BYTES, ileave, depth)
            for m in range(start, start + count)]


def bank_repeats(ileave, depth, blocks=None):
    # Output indices m where read m+1 uses the same bank as read m
    if blocks is None:
        blocks = 2 ** (bank_bit(ileave, depth) + 2)
    count = blocks * ileave
    banks = read_banks(ileave, depth, 0, count + 1)
    return [m for m in range(count) if banks[m] == banks[m + 1]]
