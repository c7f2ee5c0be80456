#!/usr/bin/env python3
"""Bimini-SDE reference model: passes, integer arithmetic and stream formats."""

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
SLICES = 4
SOURCE_INIT = 5
MAX_WIDTH = 120
MAX_HEIGHT = 255


# Synthetic scene

def mix32(x, y, channel, seed):
    """Integer hash of four values; the testbench has the same function."""
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + channel * 0xC2B2AE3D + seed * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def channels(feature):
    return [(feature >> (8 * c)) & 0xFF for c in range(8)]


def interpolate(first, second, fraction):
    return (first * (16 - fraction) + second * fraction + 8) >> 4


@dataclass(frozen=True)
class Scene:
    """Right image from a hash, left image warped from it by one plane.

    The plane is given at 10 fraction bits at pixel (0, 0) and by its slopes
    at 9 fraction bits, so a tile that holds the plane's own hypothesis
    scores a cost near zero.
    """

    seed: int
    base: int
    slope_a: int
    slope_b: int

    def right_feature(self, x, y):
        return (mix32(x, y, 1, self.seed) << 32) | mix32(x, y, 0, self.seed)

    def disparity(self, x, y):
        return self.base + 2 * self.slope_a * x + 2 * self.slope_b * y

    def left_feature(self, x, y, columns):
        shift = max(self.disparity(x, y), 0) >> 6
        position = clamp(16 * x - shift, 0, 16 * (columns - 1))
        column = position >> 4
        fraction = position & 15
        first = channels(self.right_feature(column, y))
        if fraction:
            second = channels(self.right_feature(column + 1, y))
        else:
            second = first
        value = 0
        for c in range(8):
            value |= interpolate(first[c], second[c], fraction) << (8 * c)
        return value

    def filler(self, beat, lane):
        """Content of an inactive slice's feed lane, which the engine ignores."""
        value = 0
        for word in range(4):
            value |= mix32(beat, lane, 16 + word, self.seed) << (32 * word)
        return value

    def images(self, width, height):
        columns = 4 * width
        lines = 4 * height
        right = [[channels(self.right_feature(x, y)) for x in range(columns)] for y in range(lines)]
        left = [[channels(self.left_feature(x, y, columns)) for x in range(columns)] for y in range(lines)]
        return right, left

    def plane_hypothesis(self, tx, ty):
        """The plane as a hypothesis of tile (tx, ty), centered on the tile."""
        center = 2 * self.base + 2 * self.slope_a * (8 * tx + 3) + 2 * self.slope_b * (8 * ty + 3)
        d0 = clamp(center // 128, 0, 4095)
        return Hypothesis(d0, clamp(self.slope_a, -2048, 2047), clamp(self.slope_b, -2048, 2047))


# Configuration, bands and hypotheses

@dataclass(frozen=True)
class Config:
    width: int
    height: int
    dmin: int = 0
    dmax: int = 255
    dstep: int = 1
    init: bool = False

    def valid(self):
        if not 1 <= self.width <= MAX_WIDTH or not 1 <= self.height <= MAX_HEIGHT:
            return False
        if self.init and (self.dstep == 0 or self.dmin > self.dmax):
            return False
        return True


def clamp(value, low, high):
    return max(low, min(high, value))


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def bands(height):
    rows = [height // 4 + (1 if s < height % 4 else 0) for s in range(SLICES)]
    first = [sum(rows[:s]) for s in range(SLICES)]
    return rows, first


def row_steps(height):
    return (height + 3) // 4


def init_candidates(cfg):
    count = (cfg.dmax - cfg.dmin) // cfg.dstep + 1
    return [16 * (cfg.dmin + k * cfg.dstep) for k in range(count)]


@dataclass(frozen=True)
class Hypothesis:
    d0: int
    a: int
    b: int
    cost: int = 0
    source: int = 0
    row: int = 0

    def word(self):
        return ((self.d0 & 0xFFF)
                | (self.a & 0xFFF) << 12
                | (self.b & 0xFFF) << 24
                | (self.cost & 0x7FFF) << 36
                | (self.source & 0x7) << 51
                | (self.row & 0xFF) << 54)

    @staticmethod
    def from_word(word):
        return Hypothesis(word & 0xFFF,
                          signed12(word >> 12),
                          signed12(word >> 24),
                          (word >> 36) & 0x7FFF,
                          (word >> 51) & 0x7,
                          (word >> 54) & 0xFF)


# Engine

@dataclass
class Events:
    """Counts of the special cases that a pass ran into."""

    column_clamp: int = 0
    disparity_low: int = 0
    disparity_high: int = 0
    slope_clamp: int = 0
    d0_clamp: int = 0
    substituted: int = 0
    ties: int = 0
    wins: list = field(default_factory=lambda: [0] * 6)
    # winners' pixels held at dmax inside the image, by slice and tile column i
    held_at_dmax: list = field(default_factory=lambda: [[0] * 4 for _ in range(SLICES)])

    def add(self, other):
        for name in ("column_clamp", "disparity_low", "disparity_high", "slope_clamp",
                     "d0_clamp", "substituted", "ties"):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        self.wins = [x + y for x, y in zip(self.wins, other.wins)]
        self.held_at_dmax = [[x + y for x, y in zip(mine, theirs)]
                             for mine, theirs in zip(self.held_at_dmax, other.held_at_dmax)]


def form_candidate(source_word, slot, dmax, events):
    """Candidate (d0, a, b) from a source word, moved from the center of the
    slot's neighbor to the current tile's center."""
    d0s = source_word & 0xFFF
    a_in = signed12(source_word >> 12)
    b_in = signed12(source_word >> 24)
    a = clamp(a_in, -512, 511)
    b = clamp(b_in, -512, 511)
    if a != a_in or b != b_in:
        events.slope_clamp += 1
    if slot == 4:
        offset = a // 8
    elif slot == 1:
        offset = (-a) // 8
    elif slot == 3:
        offset = b // 8
    elif slot == 2:
        offset = (-b) // 8
    else:
        offset = 0
    d0 = clamp(d0s + offset, 0, 16 * dmax)
    if d0 != d0s + offset:
        events.d0_clamp += 1
    return d0, a, b


def tile_cost(cfg, right, left, tx, ty, d0, a, b, events):
    columns = 4 * cfg.width
    cost = 0
    for j in range(4):
        line = 4 * ty + j
        right_line = right[line]
        left_line = left[line]
        for i in range(4):
            x = 4 * tx + i
            disparity = 64 * d0 + a * (2 * i - 3) + b * (2 * j - 3)
            if disparity < 0:
                events.disparity_low += 1
                disparity = 0
            elif disparity > 1024 * cfg.dmax:
                events.disparity_high += 1
                disparity = 1024 * cfg.dmax
            position = 16 * x - (disparity >> 6)
            if position < 0:
                events.column_clamp += 1
                position = 0
            elif position > 16 * (columns - 1):
                events.column_clamp += 1
                position = 16 * (columns - 1)
            column = position >> 4
            fraction = position & 15
            first = right_line[column]
            second = right_line[column + 1] if fraction else first
            target = left_line[x]
            for c in range(8):
                value = (first[c] * (16 - fraction) + second[c] * fraction + 8) >> 4
                difference = target[c] - value
                cost += difference if difference >= 0 else -difference
    return cost


def pixels_held(cfg, tx, d0, a, b):
    """Pixels of a tile, counted by tile column i, that take their column
    from the clamp at dmax (a disparity at least 1/16 above it) while that
    column, 4tx + i - dmax, lies inside the image."""
    held = [0] * 4
    for i in range(4):
        if 4 * tx + i >= cfg.dmax:
            held[i] = sum(1 for j in range(4)
                          if 64 * d0 + a * (2 * i - 3) + b * (2 * j - 3) >= 1024 * cfg.dmax + 64)
    return held


def candidate_sources(cfg, last, done, tx, ty, band_first, events):
    """Source hypotheses of the five slots, in schedule order.

    A neighbor outside the image is replaced by the tile's own hypothesis,
    whose plane is already centered on the tile, so it takes the own
    candidate's offset of 0 and repeats the own candidate exactly.
    """
    own = last[ty][tx]
    right = last[ty][tx + 1] if tx + 1 < cfg.width else None
    lower = last[ty + 1][tx] if ty + 1 < cfg.height else None
    if ty == 0:
        upper = None
    elif ty == band_first:
        upper = last[ty - 1][tx]
    else:
        upper = done[(tx, ty - 1)]
    left = done[(tx - 1, ty)] if tx > 0 else None
    sources = [(own, 0), (right, 1), (lower, 2), (upper, 3), (left, 4)]
    for slot in range(1, 5):
        if sources[slot][0] is None:
            events.substituted += 1
            sources[slot] = (own, 0)
    return sources


def select(candidates, events):
    """First candidate of least cost; candidates are (cost, hypothesis)."""
    best = None
    for cost, hypothesis in candidates:
        if best is None or cost < best[0]:
            best = (cost, hypothesis)
        elif cost == best[0]:
            events.ties += 1
    return best[1]


def run_pass(cfg, right, left, last=None):
    """Winners of one pass by tile, and the events it met.

    last holds the last-pass hypothesis words by [ty][tx]; an initialization
    pass reads none.
    """
    events = Events()
    rows, first = bands(cfg.height)
    done = {}
    for s in range(SLICES):
        for ty in range(first[s], first[s] + rows[s]):
            for tx in range(cfg.width):
                candidates = []
                if cfg.init:
                    for d0 in init_candidates(cfg):
                        cost = tile_cost(cfg, right, left, tx, ty, d0, 0, 0, events)
                        candidates.append((cost, Hypothesis(d0, 0, 0, cost, SOURCE_INIT, ty)))
                else:
                    sources = candidate_sources(cfg, last, done, tx, ty, first[s], events)
                    for slot, (word, centering) in enumerate(sources):
                        d0, a, b = form_candidate(word, centering, cfg.dmax, events)
                        cost = tile_cost(cfg, right, left, tx, ty, d0, a, b, events)
                        candidates.append((cost, Hypothesis(d0, a, b, cost, slot, ty)))
                winner = select(candidates, events)
                events.wins[winner.source] += 1
                held = pixels_held(cfg, tx, winner.d0, winner.a, winner.b)
                events.held_at_dmax[s] = [x + y for x, y in zip(events.held_at_dmax[s], held)]
                done[(tx, ty)] = winner.word()
    return done, events


# Streams

def feature_beats(cfg, scene):
    """The pass's feature stream as 512-bit beats."""
    rows, first = bands(cfg.height)
    columns = 4 * cfg.width
    beats = []
    for k in range(row_steps(cfg.height)):
        for tx in range(cfg.width):
            for b in range(16):
                beat = 0
                for s in range(SLICES):
                    if k < rows[s]:
                        ty = first[s] + k
                        line = 4 * ty + (b % 8) // 2
                        x = 4 * tx + 2 * (b % 2)
                        if b < 8:
                            low = scene.right_feature(x, line)
                            high = scene.right_feature(x + 1, line)
                        else:
                            low = scene.left_feature(x, line, columns)
                            high = scene.left_feature(x + 1, line, columns)
                        lane = low | high << 64
                    else:
                        lane = scene.filler(len(beats), s)
                    beat |= lane << (128 * s)
                beats.append(beat)
    return beats


def pack_pairs(words):
    beats = []
    for i in range(0, len(words), 2):
        low = words[i]
        high = words[i + 1] if i + 1 < len(words) else 0
        beats.append(low | high << 64)
    return beats


def input_rows(cfg):
    """Rows lo_s to hi_s that each slice reads, None for an empty band."""
    rows, first = bands(cfg.height)
    spans = []
    for s in range(SLICES):
        if rows[s] == 0:
            spans.append(None)
        else:
            spans.append((max(first[s] - 1, 0), min(first[s] + rows[s], cfg.height - 1)))
    return spans


def input_order(cfg):
    """(tx, ty, slice) of each hypothesis input entry, by row slot."""
    spans = input_rows(cfg)
    slots = max((hi - lo + 1) for lo, hi in (x for x in spans if x))
    order = []
    for i in range(slots):
        slot = []
        for tx in range(cfg.width):
            for s in range(SLICES):
                if spans[s] and spans[s][0] + i <= spans[s][1]:
                    slot.append((tx, spans[s][0] + i, s))
        order.append(slot)
    return order


def hypothesis_input_beats(cfg, last):
    if cfg.init:
        return []
    beats = []
    for slot in input_order(cfg):
        beats += pack_pairs([last[ty][tx] for tx, ty, s in slot])
    return beats


def output_order(cfg):
    """(tx, ty) of each output hypothesis, by row step."""
    rows, first = bands(cfg.height)
    order = []
    for k in range(row_steps(cfg.height)):
        order.append([(tx, first[s] + k) for tx in range(cfg.width)
                      for s in range(SLICES) if k < rows[s]])
    return order


def hypothesis_output_beats(cfg, winners):
    beats = []
    for step in output_order(cfg):
        beats += pack_pairs([winners[tile] for tile in step])
    return beats


def decode_output_beats(cfg, beats):
    """Map output beats back to tiles; a non-zero unused upper half is an error."""
    tiles = {}
    index = 0
    for step in output_order(cfg):
        for i in range(0, len(step), 2):
            beat = beats[index]
            index += 1
            tiles[step[i]] = beat & MASK64
            if i + 1 < len(step):
                tiles[step[i + 1]] = beat >> 64
            elif beat >> 64:
                raise ValueError(f"beat {index - 1}: upper half of an odd last beat is not zero")
    if index != len(beats):
        raise ValueError(f"{len(beats) - index} beats beyond the pass")
    return tiles


# Hand-worked checks

def ramp_images(left_value):
    """1 x 1 tile image: right channel value 10 x + y, left constant."""
    right = [[[10 * x + y] * 8 for x in range(4)] for y in range(4)]
    left = [[[left_value] * 8 for x in range(4)] for y in range(4)]
    return right, left


def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    events = Events()

    # candidate forming, the plan's example and its mirror images
    source = Hypothesis(640, 256, 0).word()
    expect("left neighbor d0 40.0 a 0.5", form_candidate(source, 4, 255, events), (672, 256, 0))
    expect("right neighbor d0 40.0 a 0.5", form_candidate(source, 1, 255, events), (608, 256, 0))
    source = Hypothesis(640, 0, -100).word()
    expect("upper neighbor b -100", form_candidate(source, 3, 255, events)[0], 640 - 13)
    expect("lower neighbor b -100", form_candidate(source, 2, 255, events)[0], 640 + 12)
    expect("own candidate", form_candidate(source, 0, 255, events)[0], 640)
    source = Hypothesis(4095, 2000, -2048).word()
    expect("slope and d0 clamps", form_candidate(source, 0, 100, events), (1600, 511, -512))
    source = Hypothesis(3, -512, 0).word()
    expect("d0 clamp at zero", form_candidate(source, 4, 255, events)[0], 0)

    # warp of pixel i = 0, j = 0 of tile 20 for the left-neighbor example
    disparity = 64 * 672 + 256 * (-3)
    position = 16 * 80 - (disparity >> 6)
    expect("warp column and fraction", (position >> 4, position & 15), (38, 12))
    expect("interpolation", interpolate(100, 200, 12), 175)
    expect("interpolation rounding", interpolate(0, 1, 8), 1)

    # pixels held at dmax inside the image, near the left edge and just below dmax
    cfg = Config(40, 1, dmax=128)
    expect("falling plane held at dmax", pixels_held(cfg, 32, 2048, -80, 0), [4, 4, 0, 0])
    expect("rising plane held at dmax", pixels_held(cfg, 32, 2048, 80, 0), [0, 0, 4, 4])
    expect("lines held at dmax", pixels_held(cfg, 32, 2048, 0, 100), [2, 2, 2, 2])
    expect("held near the left edge", pixels_held(cfg, 31, 2048, 80, 0), [0, 0, 0, 0])
    expect("within 1/16 of dmax", pixels_held(cfg, 32, 2048, -21, 0), [0, 0, 0, 0])

    # cost on a ramp: 8 channels x sum over the tile of |0 - I|
    cfg = Config(1, 1, dmax=255)
    right, left = ramp_images(0)
    expect("cost at d 0", tile_cost(cfg, right, left, 0, 0, 0, 0, 0, events), 8 * 264)
    expect("cost at d 1.0", tile_cost(cfg, right, left, 0, 0, 16, 0, 0, events), 8 * 144)
    expect("cost at d 0.5", tile_cost(cfg, right, left, 0, 0, 8, 0, 0, events), 8 * 204)
    right, left = ramp_images(255)
    expect("cost ceiling", tile_cost(cfg, [[[0] * 8] * 4] * 4, left, 0, 0, 0, 0, 0, events), 32640)

    # selection keeps the first of equal costs
    winner = select([(5, "own"), (3, "right"), (3, "lower"), (4, "upper")], events)
    expect("first least cost wins", winner, "right")

    # bands and row steps
    expect("bands of 5 rows", bands(5), ([2, 1, 1, 1], [0, 2, 3, 4]))
    expect("bands of 90 rows", bands(90)[0], [23, 23, 22, 22])
    expect("bands of 2 rows", bands(2), ([1, 1, 0, 0], [0, 1, 2, 2]))
    expect("row steps of 75 rows", row_steps(75), 19)
    expect("initialization candidates", len(init_candidates(Config(4, 4, 2, 45, 6, True))), 8)

    # the interface's output example, WIDTH 3 and HEIGHT 5
    cfg = Config(3, 5)
    order = output_order(cfg)
    expect("output row step 0", order[0][:5], [(0, 0), (0, 2), (0, 3), (0, 4), (1, 0)])
    expect("output row step sizes", [len(x) for x in order], [12, 3])
    winners = {tile: Hypothesis(tile[0] + 1, 0, 0, 0, 0, tile[1]).word() for step in order for tile in step}
    beats = hypothesis_output_beats(cfg, winners)
    expect("output beats", len(beats), 8)
    expect("odd last beat upper half", beats[-1] >> 64, 0)
    expect("output decode", decode_output_beats(cfg, beats), winners)
    spans = input_rows(cfg)
    expect("input rows", spans, [(0, 2), (1, 3), (2, 4), (3, 4)])
    expect("input slot sizes", [len(x) for x in input_order(cfg)], [12, 12, 9])
    expect("input slot 2 first entries", input_order(cfg)[2][:4], [(0, 2, 0), (0, 3, 1), (0, 4, 2), (1, 2, 0)])

    # a one-tile image: every neighbor is the own candidate again, which wins the ties
    cfg = Config(1, 1, dmax=255)
    right, left = ramp_images(0)
    own = Hypothesis(24, -512, 300, 999, 3, 7).word()
    winners, pass_events = run_pass(cfg, right, left, [[own]])
    expect("substituted neighbors", Hypothesis.from_word(winners[(0, 0)]),
           Hypothesis(24, -512, 300, tile_cost(cfg, right, left, 0, 0, 24, -512, 300, events), 0, 0))
    expect("substitutions and ties", (pass_events.substituted, pass_events.ties), (4, 4))

    # hypothesis format round trip
    word = Hypothesis(4095, -512, 511, 32640, 5, 254).word()
    expect("format round trip", Hypothesis.from_word(word).word(), word)
    expect("format reserved bits", word >> 62, 0)

    # the plane's own hypothesis scores zero away from the borders
    scene = Scene(seed=3, base=20 * 1024, slope_a=64, slope_b=-32)
    cfg = Config(6, 4, dmax=100)
    right, left = scene.images(cfg.width, cfg.height)
    plane = scene.plane_hypothesis(3, 2)
    expect("plane cost", tile_cost(cfg, right, left, 3, 2, plane.d0, plane.a, plane.b, events), 0)

    for line in failures:
        print("FAIL", line)
    print("self-test:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked checks")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
