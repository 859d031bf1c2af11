#!/usr/bin/env python3
"""Reference model of Mezdra-DAS and writer of the top testbench's vectors.

We compute every result beat from the sampling arithmetic of the interface
specification and write, for each bench run that needs them, the stream beats,
the level configurations and the expected result beats as $readmemh files.
Pixels are never stored: the bench's AXI slave and this model both compute
them from the byte address with the same hash.
"""

import argparse
import os
import random
import sys

HEADS = 8
POINTS = 16
CHANNELS = 16
ACCUMULATOR_BITS = 18
ACCUMULATOR_MASK = (1 << ACCUMULATOR_BITS) - 1

FLAG_TLAST = 1
FLAG_CLOSE = 2

RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3

COMMAND = "python3 model/das_model.py tests/cases"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x045D9F3B) & 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x045D9F3B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


# Pixel rule, the same as in the bench's AXI slave
def pixel_byte(address):
    address &= 0xFFFFFFFF
    region = address >> 28
    if region == 0x7:
        return 0x7F
    if region == 0x8:
        return 0x80
    if region == 0x9:
        return 0x7F if ((address >> 4) ^ address) & 1 else 0x80
    return mix32(address) & 0xFF


def pixel(address):
    return [signed(pixel_byte(address + channel), 8) for channel in range(CHANNELS)]


class Config:
    """Level registers as software writes them: BASE, WIDTH and HEIGHT per level."""

    def __init__(self, levels):
        self.base = [level[0] & 0xFFFFFFF0 for level in levels]
        self.width = [level[1] for level in levels]
        self.height = [level[2] for level in levels]

    def rebased(self, offset):
        return Config([((self.base[i] + offset) & 0xFFFFFFFF, self.width[i], self.height[i])
                       for i in range(4)])

    def address(self, level, x, y):
        return (self.base[level] + (y * self.width[level] + x) * 16) & 0xFFFFFFFF

    def words(self):
        return [1] + self.base + self.width + self.height + [0, 0, 0]


# Sampling arithmetic
def field(level, offset_x, offset_y, weight):
    return ((level & 3)
            | (offset_x & 0x7FFFF) << 2
            | (offset_y & 0x7FFFF) << 21
            | (weight & 0xFF) << 40)


def decode_field(value):
    return (value & 3, signed(value >> 2, 19), signed(value >> 21, 19), (value >> 40) & 0xFF)


def reference(ref, size):
    return (ref * size) >> 10


def corners(config, tuser, value):
    """Unmasked corners of one point: (x, y, level, corner weight)."""
    level, offset_x, offset_y, weight = decode_field(value)
    width = config.width[level]
    height = config.height[level]
    px = reference(tuser & 0xFFFF, width) + offset_x - 32
    py = reference(tuser >> 16, height) + offset_y - 32
    x0, fx = px >> 6, px & 63
    y0, fy = py >> 6, py & 63
    result = []
    for k in range(4):
        dx, dy = k & 1, k >> 1
        x, y = x0 + dx, y0 + dy
        if not (0 <= x < width and 0 <= y < height):
            continue
        wx = fx if dx else 64 - fx
        wy = fy if dy else 64 - fy
        result.append((x, y, level, (wx * wy * weight + 2048) >> 12))
    return result


def saturate(accumulator):
    value = signed(accumulator, ACCUMULATOR_BITS)
    return max(-32768, min(32767, value))


def query_result(config, beats, zeroed=()):
    """Eight 256-bit result words of one query; zeroed holds (head, address) pairs that
    complete with an error response."""
    words = []
    for head in range(HEADS):
        accumulator = [0] * CHANNELS
        for tdata, tuser, _ in beats:
            for x, y, level, weight in corners(config, tuser, tdata >> (48 * head)):
                address = config.address(level, x, y)
                if (head, address) in zeroed:
                    continue
                data = pixel(address)
                for channel in range(CHANNELS):
                    accumulator[channel] = (accumulator[channel] + data[channel] * weight) & ACCUMULATOR_MASK
        word = 0
        for channel in range(CHANNELS):
            word |= (saturate(accumulator[channel]) & 0xFFFF) << (16 * channel)
        words.append(word)
    return words


def split_queries(beats):
    """Apply the TLAST rules: returns the beats of each query the block closes and,
    per beat, whether it closes one."""
    queries = []
    closes = []
    current = []
    dropping = False
    for beat in beats:
        if dropping:
            dropping = not beat[2]
            closes.append(False)
            continue
        current.append(beat)
        if beat[2] or len(current) == POINTS:
            dropping = not beat[2]
            queries.append(current)
            current = []
            closes.append(True)
        else:
            closes.append(False)
    return queries, closes


def pixel_keys(config, beats):
    """Distinct unmasked corner pixels per head, as (level, x, y)."""
    keys = [set() for _ in range(HEADS)]
    for tdata, tuser, _ in beats:
        for head in range(HEADS):
            for x, y, level, _ in corners(config, tuser, tdata >> (48 * head)):
                keys[head].add((level, x, y))
    return keys


def possible_hits(config, beats):
    """Points per head that can hit at their first lookup when the segment starts on a cold
    cache: every unmasked corner was looked up by an earlier point. Padded points have no
    unmasked corner and count."""
    queries, _ = split_queries(beats)
    seen = [set() for _ in range(HEADS)]
    hits = [0] * HEADS
    for query in queries:
        for tdata, tuser, _ in query:
            for head in range(HEADS):
                keys = {(level, x, y) for x, y, level, _ in corners(config, tuser, tdata >> (48 * head))}
                hits[head] += keys <= seen[head]
                seen[head] |= keys
        for head in range(HEADS):
            hits[head] += POINTS - len(query)
    return hits


def fits_cache(keys):
    """True when no bank set of a head sees more than its two ways, so nothing is evicted."""
    for head_keys in keys:
        tags = {}
        for level, x, y in head_keys:
            line = (x & 1, y & 1, (x >> 1) & 7, (y >> 1) & 7)
            tags.setdefault(line, set()).add((level, x >> 4, y >> 4))
        if any(len(value) > 2 for value in tags.values()):
            return False
    return True


# Stimulus helpers
def aim(config, tuser, level, x0, fx, y0, fy, weight):
    """Field of a point whose top-left corner lands on (x0, y0) with fractions (fx, fy)."""
    offset_x = x0 * 64 + fx - reference(tuser & 0xFFFF, config.width[level]) + 32
    offset_y = y0 * 64 + fy - reference(tuser >> 16, config.height[level]) + 32
    assert -(1 << 18) <= offset_x < (1 << 18) and -(1 << 18) <= offset_y < (1 << 18)
    return field(level, offset_x, offset_y, weight)


def beat(fields, tuser, tlast):
    tdata = 0
    for head, value in enumerate(fields):
        tdata |= value << (48 * head)
    return (tdata, tuser, tlast)


class Window:
    """A 16 by 16 pixel window of one level with a few spots in it. Points land on a spot with
    random fractions, so their corners stay inside the window and a cold pass costs few reads."""

    def __init__(self, config, level, rng, size=16, spots=6):
        self.level = level
        self.size_x = min(size, config.width[level])
        self.size_y = min(size, config.height[level])
        self.x = rng.randrange(0, config.width[level] - self.size_x + 1)
        self.y = rng.randrange(0, config.height[level] - self.size_y + 1)
        self.spots = [(self.x + rng.randrange(0, self.size_x - 1), self.y + rng.randrange(0, self.size_y - 1))
                      for _ in range(spots)]

    def point(self, config, tuser, rng, weight):
        x0, y0 = rng.choice(self.spots)
        return aim(config, tuser, self.level, x0, rng.randrange(64), y0, rng.randrange(64), weight)


def window_query(config, windows, rng, weight_range=(0, 255)):
    tuser = rng.randrange(1 << 32)
    beats = []
    for index in range(POINTS):
        fields = []
        for head in range(HEADS):
            window = rng.choice(windows[head])
            fields.append(window.point(config, tuser, rng, rng.randint(*weight_range)))
        beats.append(beat(fields, tuser, index == POINTS - 1))
    return beats


def random_point(config, tuser, rng, levels=(0, 1, 2, 3), weight_range=(0, 255), margin=2):
    """Any point of a level, corners outside the map now and then."""
    level = rng.choice(levels)
    width = max(config.width[level], 1)
    height = max(config.height[level], 1)
    x0 = rng.randrange(-margin, width + margin - 1)
    y0 = rng.randrange(-margin, height + margin - 1)
    return aim(config, tuser, level, x0, rng.randrange(64), y0, rng.randrange(64),
               rng.randint(*weight_range))


def rebase_query(beats, source, target):
    """Re-aim the points of a query written for source's level sizes at target's, keeping
    each point's corner and fractions."""
    result = []
    for tdata, tuser, tlast in beats:
        fields = []
        for head in range(HEADS):
            value = tdata >> (48 * head)
            level, offset_x, offset_y, weight = decode_field(value)
            px = reference(tuser & 0xFFFF, source.width[level]) + offset_x - 32
            py = reference(tuser >> 16, source.height[level]) + offset_y - 32
            fields.append(aim(target, tuser, level, px >> 6, px & 63, py >> 6, py & 63, weight))
        result.append(beat(fields, tuser, tlast))
    return result


def random_query(config, rng, levels=(0, 1, 2, 3), weight_range=(0, 255), margin=2, length=POINTS):
    tuser = rng.randrange(1 << 32)
    beats = []
    for index in range(length):
        fields = [random_point(config, tuser, rng, levels, weight_range, margin) for _ in range(HEADS)]
        beats.append(beat(fields, tuser, index == length - 1))
    return beats


def narrow_query(config, rng):
    """Every point of a head on one quad of pixels, so a cold cache costs four reads a head."""
    tuser = rng.randrange(1 << 32)
    spots = []
    for _ in range(HEADS):
        level = rng.randrange(3)
        spots.append((level, rng.randrange(config.width[level] - 1), rng.randrange(config.height[level] - 1)))
    beats = []
    for index in range(POINTS):
        fields = [aim(config, tuser, level, x0, rng.randrange(64), y0, rng.randrange(64), rng.randrange(256))
                  for level, x0, y0 in spots]
        beats.append(beat(fields, tuser, index == POINTS - 1))
    return beats


def sparse_query(config, rng):
    """One point a head inside the map, on level head % 4, and fifteen points whose corners all
    fall outside it, so a cold cache costs four reads a head and every level's base shows."""
    tuser = rng.randrange(1 << 32)
    beats = []
    for index in range(POINTS):
        fields = []
        for head in range(HEADS):
            level = head % 4
            if index == head:
                x0 = rng.randrange(config.width[level] - 1)
                y0 = rng.randrange(config.height[level] - 1)
                fields.append(aim(config, tuser, level, x0, rng.randrange(64), y0, rng.randrange(64),
                                  rng.randrange(128, 256)))
            else:
                fields.append(aim(config, tuser, level, -4, rng.randrange(64), -4, rng.randrange(64),
                                  rng.randrange(256)))
        beats.append(beat(fields, tuser, index == POINTS - 1))
    return beats


def working_windows(config, rng, levels=(0, 1, 2)):
    """Two windows on two levels per head, so every set holds at most its two ways."""
    windows = []
    for head in range(HEADS):
        first = levels[head % len(levels)]
        second = levels[(head + 1) % len(levels)]
        windows.append([Window(config, first, rng), Window(config, second, rng)])
    return windows


# Bench vector set of one run
class Run:
    def __init__(self, name, configs):
        self.name = name
        self.configs = configs
        self.beats = []
        self.closes = []
        self.queries = []
        self.zeroed = []
        self.segments = []
        self.errors = []

    def segment(self, beats, zeroed=None):
        """Append a segment of beats; zeroed maps a query number within it to (head, address) pairs."""
        queries, closes = split_queries(beats)
        first_beat = len(self.beats)
        first_query = len(self.queries)
        self.beats += beats
        self.closes += closes
        for index, query in enumerate(queries):
            self.queries.append(query)
            self.zeroed.append(set((zeroed or {}).get(index, ())))
        self.segments.append((first_beat, len(beats), first_query, len(queries)))
        return len(self.segments) - 1

    def error(self, head, address, nth, resp):
        self.errors.append((head, address, nth, resp))

    def distinct(self, segment, config):
        first, count = self.segments[segment][0], self.segments[segment][1]
        return [len(keys) for keys in pixel_keys(self.configs[config], self.beats[first:first + count])]

    def hits(self, segment, config):
        first, count = self.segments[segment][0], self.segments[segment][1]
        return possible_hits(self.configs[config], self.beats[first:first + count])

    def write(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        header = "// Generated by model/das_model.py, regenerate with: %s\n" % COMMAND

        def emit(name, width, values):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(header)
                for value in values:
                    handle.write("%0*x\n" % (width, value))

        info = [len(self.beats), len(self.queries), len(self.configs), len(self.segments),
                len(self.errors)]
        info += [0] * (16 - len(info))
        for segment in self.segments:
            info += list(segment)
        emit("info.hex", 8, info)

        beat_words = []
        for (tdata, tuser, tlast), close in zip(self.beats, self.closes):
            flags = (FLAG_TLAST if tlast else 0) | (FLAG_CLOSE if close else 0)
            beat_words.append(flags << 416 | tuser << 384 | tdata)
        emit("beats.hex", 106, beat_words)

        expected = []
        for query, zeroed in zip(self.queries, self.zeroed):
            for config in self.configs:
                expected += query_result(config, query, zeroed)
        emit("expect.hex", 64, expected)

        config_words = []
        for config in self.configs:
            config_words += config.words()
        emit("config.hex", 8, config_words)

        distinct = []
        for segment in range(len(self.segments)):
            for config in range(len(self.configs)):
                distinct += self.distinct(segment, config)
        emit("distinct.hex", 8, distinct)

        hits = []
        for segment in range(len(self.segments)):
            for config in range(len(self.configs)):
                hits += self.hits(segment, config)
        emit("hits.hex", 8, hits)

        emit("errors.hex", 16, [resp << 48 | nth << 40 | head << 32 | address
                                for head, address, nth, resp in self.errors] or [0])


# Level configurations
CONFIG_A = Config([(0x10000000, 200, 120), (0x20000000, 100, 60),
                   (0x30000000, 50, 30), (0x40000000, 25, 15)])


def rebased_set(config, count):
    return [config] + [config.rebased(0x04000000 * index) for index in range(1, count)]


# Runs
def run_workload():
    rng = random.Random(101)
    run = Run("workload", [CONFIG_A])
    windows = working_windows(CONFIG_A, rng)
    beats = []
    for _ in range(2):
        beats += window_query(CONFIG_A, windows, rng)
    keys = pixel_keys(CONFIG_A, beats)
    assert fits_cache(keys)
    run.segment(beats)
    return run


def run_thrash():
    rng = random.Random(202)
    config = Config([(0x10000000, 17, 17), (0x20000000, 17, 17), (0x30000000, 1024, 64), (0x40000000, 0, 16)])
    run = Run("thrash", [config])

    # A point just outside a corner of a 17 by 17 level has one corner inside, and the
    # four map corners of both such levels share bank 0 and set 0 with six distinct tags.
    corner_pixels = {"A": (0, -1, -1), "B": (0, 16, -1), "P": (0, -1, 16), "Q": (0, 16, 16),
                     "C": (1, -1, -1), "D": (1, 16, -1)}

    def corner_query(names):
        tuser = rng.randrange(1 << 32)
        beats = []
        for index in range(POINTS):
            level, x0, y0 = corner_pixels[names[index % len(names)]]
            fields = [aim(config, tuser, level, x0, rng.randrange(16, 64), y0, rng.randrange(16, 64),
                          rng.randrange(64, 256)) for _ in range(HEADS)]
            beats.append(beat(fields, tuser, index == POINTS - 1))
        return beats

    run.segment(corner_query("AB"))
    run.segment(corner_query("BA"))
    run.segment(corner_query("PQCD"))
    run.segment(corner_query("ABPQCD") + corner_query("DCQPBA"))

    # Sixteen tags per set: every point misses, the MSHRs and the pending table fill.
    # Both queries draw from 24 tags, so the second refills lines the first evicted.
    beats = []
    for _ in range(2):
        tuser = rng.randrange(1 << 32)
        for index in range(POINTS):
            fields = []
            for head in range(HEADS):
                x0 = 2 + 2 * head + 16 * rng.randrange(8)
                y0 = 2 + 16 * rng.randrange(3)
                fields.append(aim(config, tuser, 2, x0, rng.randrange(64), y0, rng.randrange(64),
                                  rng.randrange(256)))
            beats.append(beat(fields, tuser, index == POINTS - 1))
    run.segment(beats)

    # LRU order, one query a segment: head h looks up the quad at (2h + 16t, 2h) of level 2,
    # so tags t = 0, 1 and 2 share set 9h in all four banks
    def quad_query(tag):
        tuser = rng.randrange(1 << 32)
        beats = []
        for index in range(POINTS):
            fields = [aim(config, tuser, 2, 2 * head + 16 * tag, rng.randrange(64), 2 * head, rng.randrange(64),
                          rng.randrange(256)) for head in range(HEADS)]
            beats.append(beat(fields, tuser, index == POINTS - 1))
        return beats

    for tag in (0, 1, 2, 1, 0, 1):
        run.segment(quad_query(tag))
    return run


def run_backpressure():
    rng = random.Random(303)
    run = Run("backpressure", [CONFIG_A])
    windows = working_windows(CONFIG_A, rng)
    beats = []
    for _ in range(2):
        beats += window_query(CONFIG_A, windows, rng)
    assert fits_cache(pixel_keys(CONFIG_A, beats))
    run.segment(beats)

    # Eight queries that hit once the first segment has run, except the first point of the
    # third, which each head aims at a cold pixel of level 3
    first, second = beats[:POINTS], beats[POINTS:]
    slow = list(first)
    tdata, tuser, tlast = slow[0]
    fields = [aim(CONFIG_A, tuser, 3, rng.randrange(24), rng.randrange(64), rng.randrange(14), rng.randrange(64),
                  rng.randrange(256)) for _ in range(HEADS)]
    slow[0] = beat(fields, tuser, tlast)
    warm = pixel_keys(CONFIG_A, beats)
    cold = pixel_keys(CONFIG_A, slow[:1])
    assert all(not (warm[head] & cold[head]) for head in range(HEADS))
    run.segment(first + second + slow + second + first + second + first + second)
    return run


def run_apply():
    rng = random.Random(404)
    run = Run("apply", rebased_set(CONFIG_A, 4))
    windows = working_windows(CONFIG_A, rng)
    beats = []
    for _ in range(2):
        beats += window_query(CONFIG_A, windows, rng)
    assert fits_cache(pixel_keys(CONFIG_A, beats))
    run.segment(beats)
    return run


def run_errors():
    rng = random.Random(505)
    run = Run("errors", [CONFIG_A])
    windows = working_windows(CONFIG_A, rng)

    # Targets: one corner in head 2, two points in head 5, one corner in head 0
    def target(head):
        window = windows[head][0]
        return (window.level, window.x + 1 + rng.randrange(window.size_x - 3),
                window.y + 1 + rng.randrange(window.size_y - 3))

    targets = {2: target(2), 5: target(5), 0: target(0)}
    uses = {2: [3], 5: [4, 6], 0: [11]}

    def query(exclusive):
        tuser = rng.randrange(1 << 32)
        beats = []
        for index in range(POINTS):
            fields = []
            for head in range(HEADS):
                if head in targets and index in uses[head]:
                    level, x, y = targets[head]
                    fields.append(aim(CONFIG_A, tuser, level, x, 0, y, 0, rng.randrange(128, 256)))
                    continue
                while True:
                    value = windows[head][1].point(CONFIG_A, tuser, rng, rng.randrange(256))
                    keys = {(level, x, y) for x, y, level, _ in corners(CONFIG_A, tuser, value)}
                    if not exclusive or head not in targets or targets[head] not in keys:
                        break
                fields.append(value)
            beats.append(beat(fields, tuser, index == POINTS - 1))
        return beats

    # The target sits on the exact pixel (fractions zero), so only corner 0 is weighted,
    # but all four are looked up; a second window supplies the rest of the query.
    addresses = {head: CONFIG_A.address(*targets[head]) for head in targets}
    first = query(True)
    zeroed = {0: [(head, addresses[head]) for head in targets]}
    for head, address in addresses.items():
        count = 0
        for tdata, tuser, _ in first:
            for x, y, level, _ in corners(CONFIG_A, tuser, tdata >> (48 * head)):
                count += CONFIG_A.address(level, x, y) == address
        assert count == len(uses[head])
    run.segment(first, zeroed)
    run.segment(query(True))
    run.segment(query(True))
    run.error(2, addresses[2], 1, RESP_SLVERR)
    run.error(5, addresses[5], 1, RESP_DECERR)
    run.error(0, addresses[0], 1, RESP_EXOKAY)
    return run


def run_tlast():
    rng = random.Random(606)
    run = Run("tlast", [CONFIG_A])
    windows = working_windows(CONFIG_A, rng)
    warm = []
    for _ in range(2):
        warm += window_query(CONFIG_A, windows, rng)
    run.segment(warm)

    def cut(beats, length, tlast_at=None):
        """The first length beats, TLAST moved to tlast_at (None for no TLAST)."""
        return [(tdata, tuser, index == tlast_at) for index, (tdata, tuser, _) in enumerate(beats[:length])]

    def hit_query():
        return window_query(CONFIG_A, windows, rng)

    stream = []
    stream += hit_query()
    stream += cut(hit_query(), 5, 4)
    stream += random_query(CONFIG_A, rng)
    stream += cut(hit_query(), 1, 0)
    stream += cut(hit_query(), 16, None) + cut(hit_query(), 3, 2)
    stream += hit_query()
    stream += cut(hit_query(), 16, None) + hit_query()
    stream += hit_query()
    stream += cut(hit_query(), 15, 14)
    stream += cut(hit_query(), 16, None) + cut(hit_query(), 1, 0)
    stream += hit_query()
    run.segment(stream)
    return run


def run_weights():
    rng = random.Random(707)
    config = Config([(0x70000000, 64, 64), (0x80000000, 64, 64), (0x90000000, 64, 64), (0x10000000, 64, 64)])
    run = Run("weights", [config])
    beats = []

    # Every point at full weight on the +127 level: the sum wraps
    tuser = rng.randrange(1 << 32)
    for index in range(POINTS):
        fields = [aim(config, tuser, 0, rng.randrange(40), 0, rng.randrange(40), 0, 255) for _ in range(HEADS)]
        beats.append(beat(fields, tuser, index == POINTS - 1))

    # +127 and -128 levels mixed at high weight, order set by miss latency
    near = Config([(config.base[level], 12, 12) for level in range(4)])
    for _ in range(3):
        beats += rebase_query(random_query(near, rng, levels=(0, 1, 2, 3), weight_range=(200, 255), margin=0),
                              near, config)
    beats += rebase_query(random_query(near, rng, levels=(0, 1), weight_range=(240, 255), margin=0), near, config)
    run.segment(beats)
    return run


def run_core_reset():
    rng = random.Random(808)
    run = Run("core_reset", rebased_set(CONFIG_A, 2))
    windows = working_windows(CONFIG_A, rng)
    warm = []
    for _ in range(2):
        warm += window_query(CONFIG_A, windows, rng)
    assert fits_cache(pixel_keys(CONFIG_A, warm))
    run.segment(warm)
    mixed = []
    for _ in range(4):
        mixed += random_query(CONFIG_A, rng)
    run.segment(mixed)
    run.segment(narrow_query(CONFIG_A, rng))
    run.segment(sparse_query(CONFIG_A, rng))
    return run


def run_fabric_reset():
    rng = random.Random(909)
    run = Run("fabric_reset", rebased_set(CONFIG_A, 3))
    windows = working_windows(CONFIG_A, rng)
    warm = []
    for _ in range(2):
        warm += window_query(CONFIG_A, windows, rng)
    run.segment(warm)
    mixed = []
    for _ in range(4):
        mixed += random_query(CONFIG_A, rng)
    run.segment(mixed)
    run.segment(narrow_query(CONFIG_A, rng))
    run.segment(sparse_query(CONFIG_A, rng))
    return run


def run_both_resets():
    rng = random.Random(1010)
    run = Run("both_resets", rebased_set(CONFIG_A, 2))
    windows = working_windows(CONFIG_A, rng)
    warm = []
    for _ in range(2):
        warm += window_query(CONFIG_A, windows, rng)
    assert fits_cache(pixel_keys(CONFIG_A, warm))
    run.segment(warm)
    mixed = []
    for _ in range(4):
        mixed += random_query(CONFIG_A, rng)
    run.segment(mixed)
    run.segment(narrow_query(CONFIG_A, rng))
    run.segment(sparse_query(CONFIG_A, rng))
    return run


def run_sleep():
    rng = random.Random(1111)
    run = Run("sleep", [CONFIG_A])
    windows = working_windows(CONFIG_A, rng)
    warm = []
    for _ in range(2):
        warm += window_query(CONFIG_A, windows, rng)
    run.segment(warm)
    misses = random_query(CONFIG_A, rng)
    run.segment(misses)
    return run


def run_random():
    rng = random.Random(1212)
    config = Config([(0xFFFF0000, 1024, 1024), (0x20000000, 300, 7), (0x90000000, 33, 65), (0x30000000, 0, 40)])
    run = Run("random", [config])
    beats = []
    for _ in range(6):
        kind = rng.randrange(4)
        if kind == 0:
            beats += random_query(config, rng, levels=(1, 2, 3))
        elif kind == 1:
            beats += random_query(config, rng, levels=(0,), margin=3)
        else:
            beats += random_query(config, rng, levels=(1, 2), weight_range=(0, 40))

    # Error responses on pixels that one corner alone asks for in the whole run, so the
    # outcome does not depend on timing
    uses = {}
    for index, (tdata, tuser, _) in enumerate(beats):
        for head in range(HEADS):
            for x, y, level, _ in corners(config, tuser, tdata >> (48 * head)):
                uses.setdefault((head, config.address(level, x, y)), []).append(index // POINTS)
    single = sorted(key for key, value in uses.items() if len(value) == 1)
    chosen = rng.sample(single, 6)
    zeroed = {}
    for number, (head, address) in enumerate(chosen):
        zeroed.setdefault(uses[(head, address)][0], []).append((head, address))
        run.error(head, address, 1, (RESP_SLVERR, RESP_DECERR)[number % 2])
    run.segment(beats, zeroed)
    return run


RUNS = [run_workload, run_thrash, run_backpressure, run_apply, run_errors, run_tlast, run_weights,
        run_core_reset, run_fabric_reset, run_both_resets, run_sleep, run_random]


def main():
    parser = argparse.ArgumentParser(description="Write the top testbench's vectors.")
    parser.add_argument("output", help="folder of the vector sets, normally tests/cases")
    parser.add_argument("--only", nargs="*", help="names of the runs to write")
    arguments = parser.parse_args()
    for make in RUNS:
        run = make()
        if arguments.only and run.name not in arguments.only:
            continue
        run.write(arguments.output)
        print("%-14s %4d beats %4d queries %d configs" % (run.name, len(run.beats), len(run.queries),
                                                          len(run.configs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
