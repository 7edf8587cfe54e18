# Line partition and line-level run

from collections import deque
from dataclasses import dataclass, field

from . import rs
from .detect import Detector, DetectorConfig
from .interleave import Deinterleaver, MEMORY_BYTES, interleave
from .regs import Statistics
from .tagstore import ERASED, PENDING, TagStore, VerdictTable

TIMINGS = ("early", "during", "normal", "late", "none")


@dataclass
class Presented:
    value: int
    first: bool
    last: bool
    symbol: int
    deadline_done: bool = False


class Partition:
    # Value-level model of rsd_line: bytes and verdicts in the order they reach the ports

    def __init__(self, config):
        self.config = config.check()
        self.deinterleaver = Deinterleaver(config)
        self.tags = TagStore()
        self.table = VerdictTable()
        self.statistics = Statistics()
        self.waiting = deque()
        self.output = []
        self.codewords = []
        self.byte_flags = []
        self.holds = 0
        self._received = []
        self._erased = []
        self._missing = []

    # Port events

    def byte(self, value, first=False, last=False, symbol=0):
        self.waiting.append(Presented(value & 0xFF, bool(first), bool(last), symbol % 32))
        self._advance()

    def verdict(self, symbol, erased):
        outcome = self.table.verdict(symbol, erased)
        self._advance()
        return outcome

    @property
    def stalled(self):
        return bool(self.waiting)

    # Input side

    def _advance(self):
        while self.waiting:
            head = self.waiting[0]
            if head.first and not head.deadline_done:
                head.deadline_done = True
                if self.table.present_first():
                    self.statistics.add("VERDICT_MISSING")
            if not self._can_accept(head):
                self.holds += 1
                return
            self.waiting.popleft()
            self._accept(head)

    def _can_accept(self, head):
        m = self.deinterleaver.due()
        if m is None:
            return True
        address = self.deinterleaver.read_address(m)
        if address == self.deinterleaver.written % MEMORY_BYTES:
            if head.first:
                state = self.table.early_verdict_for(head.symbol)
            else:
                state = self.table.newest.verdict
        else:
            state = self.table.symbols[self.tags.read(address)].verdict
        return state != PENDING

    def _accept(self, head):
        address = self.deinterleaver.written % MEMORY_BYTES
        if head.first:
            self.table.accept_first(head.symbol, address)
        elif self.table.newest is None:
            raise ValueError("the first byte after enable must carry in_first")
        self.tags.write(address, self.table.newest.index)
        if head.last:
            self.table.accept_last(address)

        m = self.deinterleaver.due()
        released = self.deinterleaver.push(head.value)
        if released is None:
            return
        entry = self.table.symbols[self.tags.read(self.deinterleaver.read_address(m))]
        self._take(released, entry.verdict == ERASED, entry.defaulted)

    # Decoder side

    def _take(self, value, erased, missing):
        self.byte_flags.append((erased, missing))
        self._received.append(value)
        self._erased.append(erased)
        self._missing.append(missing)
        if len(self._received) < self.config.length:
            return
        result = rs.decode(self._received, self._erased, self.config.parity, self._missing)
        self._received, self._erased, self._missing = [], [], []
        self.codewords.append(result)
        self.output.extend(s | b for s, b in zip(result.status, result.data))
        self.statistics.add("CW_TOTAL")
        self.statistics.add("CW_CORRECTED", int(result.corrected))
        self.statistics.add("CW_UNCORRECTABLE", int(result.uncorrectable))
        self.statistics.add("BYTES_CORRECTED", result.bytes_fixed)
        self.statistics.add("CW_ERASURE_DROP", int(result.erasure_drop))


@dataclass
class Symbol:
    data: list
    errors: list = None
    erased: bool = False
    timing: str = "normal"


@dataclass
class LineResult:
    output: list
    codewords: list
    byte_flags: list
    counters: dict
    verdicts: list
    stalled: bool
    partition: Partition = field(repr=False, default=None)

    @property
    def data(self):
        return [value & 0xFF for value in self.output]

    @property
    def status(self):
        return [value >> 8 for value in self.output]


def run_line(config, symbols, detector=None):
    # Verdicts come from the detector for symbols with an error stream, else from Symbol.erased
    partition = Partition(config)
    unit = Detector(detector or DetectorConfig())
    verdicts = []
    for symbol in symbols:
        if symbol.timing not in TIMINGS:
            raise ValueError(f"unknown verdict timing {symbol.timing!r}")
        if symbol.errors is not None:
            erased, _ = unit.symbol(symbol.errors)
        else:
            erased = bool(symbol.erased)
        verdicts.append(erased)
        if symbol.timing != "none":
            partition.statistics.add("SYM_TOTAL")
            partition.statistics.add("SYM_ERASED", int(erased))

    # Build the port timeline
    deferred = []
    for index, symbol in enumerate(symbols):
        number = index % 32
        if not symbol.data:
            raise ValueError(f"symbol {index} has no bytes")
        if symbol.timing == "early":
            partition.verdict(number, verdicts[index])
        for position, value in enumerate(symbol.data):
            partition.byte(value, first=position == 0, last=position == len(symbol.data) - 1,
                           symbol=number)
            if position == 0:
                for late_number, late_erased in deferred:
                    partition.verdict(late_number, late_erased)
                deferred = []
            if symbol.timing == "during" and position == len(symbol.data) // 2:
                partition.verdict(number, verdicts[index])
        if symbol.timing == "normal":
            partition.verdict(number, verdicts[index])
        elif symbol.timing == "late":
            deferred.append((number, verdicts[index]))
    for late_number, late_erased in deferred:
        partition.verdict(late_number, late_erased)

    return LineResult(output=partition.output, codewords=partition.codewords,
                      byte_flags=partition.byte_flags, counters=partition.statistics.snapshot(),
                      verdicts=verdicts, stalled=partition.stalled, partition=partition)


def transmit(data, config, length):
    # Interleaved stream of the given length; positions before the data start carry zeros
    return interleave(data, config.ileave, config.depth, fill=0, length=length)


def split_symbols(stream, lengths):
    symbols = []
    position = 0
    index = 0
    while position < len(stream):
        size = lengths[index % len(lengths)]
        symbols.append(list(stream[position:position + size]))
        position += size
        index += 1
    return symbols
