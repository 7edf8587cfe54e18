# Symbol verdict table and per-byte tags

from dataclasses import dataclass

from .interleave import MEMORY_BYTES

SYMBOL_MODULO = 32

PENDING = "pending"
CLEAN = "clean"
ERASED = "erased"


@dataclass
class SymbolEntry:
    index: int
    number: int
    start: int
    end: int = None
    verdict: str = PENDING
    defaulted: bool = False


class VerdictTable:
    # Symbols are kept by arrival index so that numbers mod 32 never alias

    def __init__(self):
        self.symbols = []
        self.early = {}
        self.missing_events = 0
        self.ignored_verdicts = 0

    @property
    def newest(self):
        return self.symbols[-1] if self.symbols else None

    def expected_number(self):
        newest = self.newest
        return 0 if newest is None else (newest.number + 1) % SYMBOL_MODULO

    def present_first(self):
        # Deadline: a pending verdict of the previous symbol is taken as clean
        newest = self.newest
        if newest is not None and newest.verdict == PENDING:
            newest.verdict = CLEAN
            newest.defaulted = True
            self.missing_events += 1
            return True
        return False

    def accept_first(self, number, address):
        entry = SymbolEntry(index=len(self.symbols), number=number % SYMBOL_MODULO, start=address)
        if entry.number in self.early:
            entry.verdict = ERASED if self.early[entry.number] else CLEAN
        following = (entry.number + 1) % SYMBOL_MODULO
        self.early = {n: e for n, e in self.early.items() if n == following}
        self.symbols.append(entry)
        return entry

    def early_verdict_for(self, number):
        number %= SYMBOL_MODULO
        if number in self.early:
            return ERASED if self.early[number] else CLEAN
        return PENDING

    def accept_last(self, address):
        self.newest.end = address

    def verdict(self, number, erased):
        number %= SYMBOL_MODULO
        newest = self.newest
        if newest is not None and newest.verdict == PENDING and newest.number == number:
            newest.verdict = ERASED if erased else CLEAN
            return "resolved"
        # The byte stream can lag the error stream by a whole symbol while the
        # input is held, so verdicts of the next two symbols are kept
        expected = self.expected_number()
        if number in (expected, (expected + 1) % SYMBOL_MODULO):
            self.early[number] = bool(erased)
            return "early"
        self.ignored_verdicts += 1
        return "ignored"


class TagStore:
    # Symbol index of every stored byte, by byte address

    def __init__(self):
        self.symbol_of = [None] * MEMORY_BYTES

    def write(self, address, symbol_index):
        self.symbol_of[address % MEMORY_BYTES] = symbol_index

    def read(self, address):
        return self.symbol_of[address % MEMORY_BYTES]

