# Impulse-noise detector

from dataclasses import dataclass

TONES = 4096


@dataclass(frozen=True)
class DetectorConfig:
    shift: int = 0
    margin: int = 0
    thresh: int = 0
    ref_init: int = 0

    def problems(self):
        found = []
        if not 0 <= self.shift <= 3:
            found.append(f"SHIFT = {self.shift} does not fit 2 bits")
        if not 0 <= self.margin <= 255:
            found.append(f"MARGIN = {self.margin} does not fit 8 bits")
        if not 0 <= self.thresh <= 4095:
            found.append(f"THRESH = {self.thresh} does not fit 12 bits")
        if not 0 <= self.ref_init <= 255:
            found.append(f"REF_INIT = {self.ref_init} does not fit 8 bits")
        return found


class Detector:

    def __init__(self, config):
        problems = config.problems()
        if problems:
            raise ValueError("; ".join(problems))
        self.config = config
        self.enable()

    def enable(self):
        self.reference = [self.config.ref_init] * TONES

    def scaled(self, error):
        return min(255, (error & 0xFFF) >> self.config.shift)

    def symbol(self, errors):
        # Return (erased, count) for one symbol's error stream
        count = 0
        for tone, error in enumerate(errors):
            if tone >= TONES:
                break
            value = self.scaled(error)
            reference = self.reference[tone]
            if value > reference + self.config.margin:
                count += 1
            elif value > reference:
                self.reference[tone] = reference + 1
            elif value < reference:
                self.reference[tone] = reference - 1
        return count > self.config.thresh, count

    def reference_word(self, word):
        # 64-bit reference word, tone 8w+i in byte lane i
        value = 0
        for lane in range(8):
            value |= self.reference[8 * word + lane] << (8 * lane)
        return value
