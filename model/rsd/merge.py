# Framer lane format

from .rs import STATUS_VALID

LINES = 4


def pack_lanes(lanes):
    # lanes: one 16-bit out_data value or None per line
    word = 0
    for line, lane in enumerate(lanes):
        if lane is None:
            continue
        if not lane & STATUS_VALID:
            raise ValueError(f"lane {line} value {lane:#06x} lacks the valid bit")
        word |= (lane & 0xFFFF) << (16 * line)
    return word


def unpack_lanes(word):
    lanes = []
    for line in range(LINES):
        lane = (word >> (16 * line)) & 0xFFFF
        lanes.append(lane if lane & STATUS_VALID else None)
    return lanes


def merge_streams(streams):
    # Words for the case with no stall: each word takes every line's next value
    queues = [list(stream) for stream in streams] + [[] for _ in range(LINES - len(streams))]
    words = []
    position = [0] * LINES
    while any(position[line] < len(queues[line]) for line in range(LINES)):
        lanes = []
        for line in range(LINES):
            if position[line] < len(queues[line]):
                lanes.append(queues[line][position[line]])
                position[line] += 1
            else:
                lanes.append(None)
        words.append(pack_lanes(lanes))
    return words


def split_words(words):
    # Per-line out_data values in order, from fr_data words accepted by the framer
    streams = [[] for _ in range(LINES)]
    for word in words:
        for line, lane in enumerate(unpack_lanes(word)):
            if lane is not None:
                streams[line].append(lane)
    return streams
