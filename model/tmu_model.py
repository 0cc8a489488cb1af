#!/usr/bin/env python3
"""Bit-exact model of Loach-TMU as seen at its ports.

The model follows the Loach-TMU interface document (sections Sampling,
Texture addressing, Level table and Cache). It predicts every output beat
of a stream and the number of line requests made by each pipe.
"""

import argparse
import sys

LEVELS = 16
PIPES = 4
SLOTS = 16
ADDRESS_MASK = (1 << 40) - 1
MASK32 = 0xFFFFFFFF


# memory contents

def lowbias32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def memory_word(address):
    return lowbias32((address >> 2) ^ (address >> 34))


def bad_beat(line_address, err_shift):
    """Beat number that answers SLVERR for this line, or None."""
    if err_shift == 0:
        return None
    h = lowbias32(((line_address >> 8) & MASK32) ^ 0x5BD1E995)
    if h % (1 << err_shift) != 0:
        return None
    return (h >> 16) % 16


def line_beats(line_address, err_shift):
    """The 16 R beats of a line fill as (data, resp) pairs."""
    bad = bad_beat(line_address, err_shift)
    beats = []
    for k in range(16):
        data = 0
        for bank in range(4):
            data |= memory_word(line_address + 16 * k + 4 * bank) << (32 * bank)
        beats.append((data, 2 if k == bad else 0))
    return beats


# arithmetic

def lerp(a, b, x):
    return (a * (256 - x) + b * x + 128) >> 8


def lerp_rgba(a, b, x):
    result = 0
    for shift in (0, 8, 16, 24):
        result |= lerp((a >> shift) & 0xFF, (b >> shift) & 0xFF, x) << shift
    return result


# packets

def fragment(s, t, lod):
    return (s & 0xFFFFFFF) | (t & 0xFFFFFFF) << 28 | (lod & 0xFF) << 56


def unpack_fragment(word):
    return word & 0xFFFFFFF, (word >> 28) & 0xFFFFFFF, (word >> 56) & 0xFF


def config_packet(level, centre_s, centre_t, base, ignored=0):
    return ((level & 0xF) | (centre_s & 0xFFFFF) << 4 | (centre_t & 0xFFFFF) << 24
            | (base & MASK32) << 44 | (ignored & ((1 << 52) - 1)) << 76)


# region test

def region_pass(level, s, t, lo_s, lo_t, patched=False):
    """Region test of one clip level for the fragment point (s, t)."""
    if level >= 10:
        return True
    modulus = 1 << (28 - level)
    ds = ((s >> level) - 256 * lo_s) % modulus
    dt = ((t >> level) - 256 * lo_t) % modulus
    if patched:
        return 128 <= ds < (1 << 18) - 128 and 128 <= dt < (1 << 18) - 128
    return ds < (1 << 18) and dt < (1 << 18)


class Texel:
    __slots__ = ("u", "v", "bank", "tag", "line", "address")

    def __init__(self, u, v, bank, tag, line, address):
        self.u = u
        self.v = v
        self.bank = bank
        self.tag = tag
        self.line = line
        self.address = address


class LevelTable:
    def __init__(self, clip_levels):
        self.clip_levels = clip_levels
        self.reset()

    def reset(self):
        self.base = [0] * LEVELS
        self.lo_s = [0] * self.clip_levels
        self.lo_t = [0] * self.clip_levels

    def write(self, packet):
        level = packet & 0xF
        centre_s = (packet >> 4) & 0xFFFFF
        centre_t = (packet >> 24) & 0xFFFFF
        self.base[level] = (packet >> 44) & MASK32
        if level < self.clip_levels:
            size = 1 << (20 - level)
            self.lo_s[level] = (centre_s - 512) % size
            self.lo_t[level] = (centre_t - 512) % size
        return level

    def texel(self, level, u, v):
        if level < self.clip_levels:
            u %= 1024
            v %= 1024
            width = 128
        else:
            width = 1 << (17 - level)
        tile_s = u >> 3
        tile_t = v >> 3
        line = (self.base[level] * 256 + (tile_t * width + tile_s) * 256) & ADDRESS_MASK
        quad = 4 * ((v & 7) >> 1) + ((u & 7) >> 1)
        bank = 2 * (v & 1) + (u & 1)
        return Texel(u, v, bank, (level, tile_s, tile_t), line, line + 16 * quad + 4 * bank)


class Sample:
    """Everything the unit computes for one fragment."""

    def __init__(self):
        self.inside = []
        self.finest = 0
        self.levels = (0, 0)
        self.weight = 0
        self.footprints = []
        self.pixel = 0
        self.err = 0


def sample(table, word, err_shift=0, patched=False, test_mode=False):
    s, t, lod = unpack_fragment(word)
    clip_levels = table.clip_levels
    result = Sample()

    # region
    result.inside = [region_pass(level, s, t, table.lo_s[level], table.lo_t[level], patched)
                     for level in range(clip_levels)]

    # clamp
    finest = clip_levels
    for level in reversed(range(clip_levels)):
        if not result.inside[level]:
            break
        finest = level
    level0 = max(lod >> 4, finest)
    level1 = min(level0 + 1, 15)
    weight = 0 if finest > lod >> 4 else 16 * (lod & 15)
    result.finest = finest
    result.levels = (level0, level1)
    result.weight = weight

    # footprint and bilinear per level
    colours = []
    err = 0
    for level in (level0, level1):
        size_mask = (1 << (20 - level)) - 1
        a_s = ((s >> level) - 128) % (1 << (28 - level))
        a_t = ((t >> level) - 128) % (1 << (28 - level))
        u0, fu = a_s >> 8, a_s & 0xFF
        v0, fv = a_t >> 8, a_t & 0xFF
        u1 = (u0 + 1) & size_mask
        v1 = (v0 + 1) & size_mask
        texels = [table.texel(level, u, v) for (u, v) in ((u0, v0), (u1, v0), (u0, v1), (u1, v1))]
        # test mode forces the SRAM read data to zero, but tags and error bits work as usual
        words = [0 if test_mode else memory_word(texel.address) for texel in texels]
        top = lerp_rgba(words[0], words[1], fu)
        bottom = lerp_rgba(words[2], words[3], fu)
        colours.append(lerp_rgba(top, bottom, fv))
        for texel in texels:
            if bad_beat(texel.line, err_shift) is not None:
                err = 1
        result.footprints.append((level, texels))

    # level lerp
    result.pixel = lerp_rgba(colours[0], colours[1], weight)
    result.err = err
    return result


# cache of one pipe

class Lookup:
    """Trace of one four-texel lookup: slots hit first time and the fills made."""

    def __init__(self, level):
        self.level = level
        self.hits = []
        self.fills = []


class PipeCache:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * SLOTS
        self.tags = [None] * SLOTS
        self.pointer = 0
        self.requests = 0

    def find(self, tag):
        for slot in range(SLOTS):
            if self.valid[slot] and self.tags[slot] == tag:
                return slot
        return None

    def invalidate_level(self, level):
        for slot in range(SLOTS):
            if self.tags[slot] is not None and self.tags[slot][0] == level:
                self.valid[slot] = False

    def lookup(self, level, texels):
        trace = Lookup(level)
        by_bank = sorted(texels, key=lambda texel: texel.bank)
        trace.hits = [self.find(texel.tag) for texel in by_bank]
        while True:
            missing = [texel for texel in by_bank if self.find(texel.tag) is None]
            if not missing:
                break
            slot = self.pointer
            evicted = self.tags[slot] if self.valid[slot] else None
            self.valid[slot] = True
            self.tags[slot] = missing[0].tag
            self.pointer = (self.pointer + 1) % SLOTS
            self.requests += 1
            trace.fills.append((slot, missing[0].tag, missing[0].line, evicted))
        return trace


# whole unit

class Tmu:
    def __init__(self, clip_levels=8, patched=False, err_shift=0, test_mode=False):
        if not 6 <= clip_levels <= 12:
            raise ValueError("clip_levels must be 6 to 12")
        self.clip_levels = clip_levels
        self.patched = patched
        self.err_shift = err_shift
        self.test_mode = test_mode
        self.table = LevelTable(clip_levels)
        self.pipes = [PipeCache() for _ in range(PIPES)]
        self.reset()

    def reset(self):
        self.table.reset()
        for pipe in self.pipes:
            pipe.reset()
        self.fragment_count = 0
        self.last_lookups = []

    def requests(self):
        return [pipe.requests for pipe in self.pipes]

    def configure(self, packet):
        level = self.table.write(packet)
        for pipe in self.pipes:
            pipe.invalidate_level(level)

    def fragment(self, word):
        """Sample one fragment and run its two lookups in its pipe."""
        pipe_number = self.fragment_count % PIPES
        self.fragment_count += 1
        result = sample(self.table, word, self.err_shift, self.patched, self.test_mode)
        pipe = self.pipes[pipe_number]
        result.pipe = pipe_number
        result.lookups = [pipe.lookup(level, texels) for level, texels in result.footprints]
        self.last_lookups.append(result)
        return result

    def beat(self, cfg, keep, data):
        """Apply one input beat; returns the output beat (keep, err, data) or None."""
        self.last_lookups = []
        if cfg:
            self.configure(data & ((1 << 128) - 1))
            return None
        if keep == 0:
            return None
        err = 0
        pixels = 0
        for lane in range(2):
            if keep >> lane & 1:
                result = self.fragment((data >> (64 * lane)) & ((1 << 64) - 1))
                pixels |= result.pixel << (32 * lane)
                err |= result.err << lane
        return keep, err, pixels


def run_case(beats, clip_levels=8, err_shift=0, patched=False, test_mode=False):
    """Run a list of ('beat', cfg, keep, data) and ('reset',) items.

    Returns the expected output beats of each segment between resets and the
    per-pipe request counts at the end of each segment.
    """
    tmu = Tmu(clip_levels, patched, err_shift, test_mode)
    segments = []
    outputs = []
    for item in beats:
        if item[0] == "reset":
            segments.append((outputs, tmu.requests()))
            outputs = []
            tmu.reset()
            continue
        _, cfg, keep, data = item
        out = tmu.beat(cfg, keep, data)
        if out is not None:
            outputs.append(out)
    segments.append((outputs, tmu.requests()))
    return segments


# self-test

def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    # lerp rounding
    check("lerp half", lerp(0, 255, 128), 128)
    check("lerp quarter", lerp(100, 200, 64), 125)
    check("lerp zero weight", lerp(17, 250, 0), 17)
    check("lerp top weight", lerp(0, 255, 255), 254)
    check("lerp rgba", lerp_rgba(0x00FF0010, 0xFF000030, 128), 0x80800020)

    # hash and memory words
    check("lowbias32(0)", lowbias32(0), 0)
    check("lowbias32(1)", lowbias32(1), 0x688990C0)
    check("word at 4", memory_word(4), lowbias32(1))
    check("word above 2^34", memory_word((1 << 34) + 8), lowbias32(3))

    # addressing of a clip level, toroidal wrap of u
    table = LevelTable(8)
    table.write(config_packet(2, 0, 0, 0x123456))
    texel = table.texel(2, 1024 + 13, 6)
    check("clip tile", texel.tag, (2, 1, 0))
    check("clip bank", texel.bank, 1)
    check("clip line", texel.line, 0x12345600 + 1 * 256)
    check("clip address", texel.address, 0x12345600 + 256 + 16 * (4 * 3 + 2) + 4)

    # addressing of a pyramid level, row width and wrap of the 40-bit space
    table.write(config_packet(9, 0, 0, 0xFFFFFFFF))
    texel = table.texel(9, 9, 17)
    check("pyramid line", texel.line, (0xFFFFFFFF * 256 + (2 * 256 + 1) * 256) & ADDRESS_MASK)
    check("pyramid address", texel.address, texel.line + 16 * (4 * 0 + 0) + 12)

    # window corner from the centre, modulo the level size
    table.write(config_packet(7, 100, 8000, 0))
    check("lo wraps", (table.lo_s[7], table.lo_t[7]), (8192 - 412, 8000 - 512))

    # region edges at level 3, low corner 1000 texels
    lo = 1000
    inside = lambda d: region_pass(3, ((lo * 256 + d) % (1 << 25)) << 3, (lo * 256 + 512) << 3, lo, lo)
    check("region low - 0.5", inside(-128), False)
    check("region low", inside(0), True)
    check("region low + 1023.5", inside(1023 * 256 + 128), True)
    check("region low + 1024", inside(1024 * 256), False)
    check("patched low", region_pass(3, (lo * 256) << 3, (lo * 256 + 512) << 3, lo, lo, True), False)
    check("small level", region_pass(10, 0, 0, 5, 5), True)

    # one fragment with the reset table, all texels from base 0
    table = LevelTable(8)
    word = fragment(3 * 256 + 64, 5 * 256 + 192, 0x00)
    result = sample(table, word)
    check("finest level", result.finest, 0)
    check("levels", result.levels, (0, 1))
    check("weight", result.weight, 0)
    t00, t10, t01, t11 = (memory_word(table.texel(0, u, v).address)
                          for (u, v) in ((2, 5), (3, 5), (2, 6), (3, 6)))
    top = lerp_rgba(t00, t10, 192)
    bottom = lerp_rgba(t01, t11, 192)
    check("bilinear", result.pixel, lerp_rgba(top, bottom, 64))

    # a point outside every window falls to level N with weight 0
    result = sample(table, fragment(2000 << 8 << 7, 0, 0x25))
    check("outside", (result.finest, result.levels, result.weight), (8, (8, 9), 0))
    result = sample(table, fragment(0, 0, 0xF8))
    check("level 15 pair", (result.levels, result.weight), ((15, 15), 128))

    # clamp at s = 0 wraps the footprint to the far edge of level 15
    texels = result.footprints[0][1]
    check("wrap at edge", [(x.u, x.v) for x in texels], [(31, 31), (0, 31), (31, 0), (0, 0)])

    # test mode reads zero texels and keeps the error bit and the lines read
    bad_line = next(line for line in range(0, 256 * 4096, 256) if bad_beat(line, 2) is not None)
    table = LevelTable(8)
    table.write(config_packet(15, 0, 0, bad_line >> 8))
    word = fragment(64 << 15, 64 << 15, 0xF3)
    normal = sample(table, word, 2)
    tested = sample(table, word, 2, test_mode=True)
    check("test mode pixel", (normal.pixel != 0, tested.pixel), (True, 0))
    check("test mode error", (normal.err, tested.err), (1, 1))
    check("test mode lines", [x.line for _, texels in tested.footprints for x in texels],
          [x.line for _, texels in normal.footprints for x in texels])

    # cache: pointer, lowest bank first, eviction of a line hit by the same footprint
    cache = PipeCache()
    table = LevelTable(8)
    texels = [table.texel(0, u, v) for (u, v) in ((7, 7), (8, 7), (7, 8), (8, 8))]
    trace = cache.lookup(0, texels)
    check("four fills", len(trace.fills), 4)
    check("fill order", [tag for _, tag, _, _ in trace.fills],
          [(0, 1, 1), (0, 0, 1), (0, 1, 0), (0, 0, 0)])
    cache.pointer = 1
    cache.valid[0] = False
    trace = cache.lookup(0, texels)
    check("evicts own hits", [slot for slot, _, _, _ in trace.fills], [1, 2, 3, 4])

    # error rule
    bad = [line for line in range(0, 256 * 4096, 256) if bad_beat(line, 2) is not None]
    check("error share", 900 < len(bad) < 1150, True)
    beats = line_beats(bad[0], 2)
    check("one bad beat", sum(1 for _, resp in beats if resp == 2), 1)

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "FAIL" if failures else "PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-worked values")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
