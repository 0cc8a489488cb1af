#!/usr/bin/env python3
"""Write D's own errors case and count its lone bad texels over every pipe, slot and bank by replay.

Each fragment sits where the four near tiles of a block meet, at the centre
of the block's far tile, so it reads four near lines and one far line. When
one near tile is the block's only bad line, the pixel has exactly one bad
texel, and the tile's place in the block sets its bank. The five fresh
lines take five slots from the victim pointer in bank order, so the bad
line of bank b lands in slot pointer + b, and the pointer, moving five
slots a block, visits every slot. Each block is read again a few fragments
later as hits.
"""

import argparse
import re
import sys
from pathlib import Path

NAME = "own_errors"
SEED = 4242
ERR_SHIFT = 2
PIPES = 4
SLOTS = 32
BANKS = 4
PLACES = PIPES * SLOTS * BANKS
VIEW = (0x6B3D5, 0x5C8A1)
LEVELS = (0, 1, 2, 3, 4, 5, 7, 9)
REACH = 30

# A clean block takes every fifth place in a pipe's blocks. Every fourth
# would always meet a slot's turn of the pointer at the same phase, because
# 4 divides 32, and so starve some slots.
CLEAN_EVERY = 5

# a block's lines stay for five more blocks, so the block is read again
# within three of the pipe's fragments
AGAIN_AFTER = (1, 4)
MAX_BLOCKS = 400
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
DESIGN_LINE = re.compile(r"^- ERROR PLACES \S*\.u_pipe(\d)\.u_error_places lone (\d+) covered ([0-9a-f]+)$")


def load(root):
    root = Path(root).resolve()
    for sub in ("tests", "model", "tests/region"):
        sys.path.insert(0, str(root / sub))
    import gen_cases  # noqa: E402
    if Path(gen_cases.__file__).resolve().parents[1] != root:
        raise SystemExit(f"gen_cases was imported from {gen_cases.__file__}, not from {root}")
    return gen_cases, gen_cases.model


def fractions(model, word, level):
    s, t, _ = model.unpack_fragment(word)
    a_s = ((s >> level) - 128) % (1 << (28 - level))
    a_t = ((t >> level) - 128) % (1 << (28 - level))
    return a_s & 0xFF, a_t & 0xFF


# blocks

class Blocks:
    """Blocks of near tiles around the viewer, each used by one pipe once."""

    def __init__(self, gen, model, table, rng):
        self.gen = gen
        self.model = model
        self.table = table
        self.rng = rng
        self.used = set()

    def corner(self, level, block, lod):
        """A fragment where the block's four near tiles meet, with no zero fraction."""
        rng = self.rng
        x = (16 * block[0] + 7) * self.gen.TEXEL + 128 + rng.randrange(1, 256)
        y = (16 * block[1] + 7) * self.gen.TEXEL + 128 + rng.randrange(1, 256)
        return self.gen.at(level, x, y, lod, rng)

    def kind(self, level, word):
        """Tags of the block and the bank of its only bad near texel, "clean", or None."""
        model = self.model
        result = model.sample(self.table, word, ERR_SHIFT)
        (near_level, near), (far_level, far) = result.footprints
        if (near_level, far_level) != (level, level + 1):
            return None, None
        if len({texel.line for texel in near}) != 4 or len({texel.line for texel in far}) != 1:
            return None, None
        if any(fraction == 0 for fraction in fractions(model, word, level)):
            return None, None
        tags = {texel.tag for texel in near + far}
        if model.bad_beat(far[0].line, ERR_SHIFT) is not None:
            return tags, None
        bad = [texel.bank for texel in near if model.bad_beat(texel.line, ERR_SHIFT) is not None]
        if not bad:
            return tags, "clean"
        return tags, bad[0] if len(bad) == 1 else None

    def take(self, wanted):
        """A fresh block of the wanted kind, as (level, block, lod) and its first fragment."""
        rng = self.rng
        for _ in range(20000):
            level = rng.choice(LEVELS)
            block = tuple((view >> level) // 16 + rng.randrange(-REACH, REACH) for view in VIEW)
            lod = level << 4 | rng.randrange(16)
            word = self.corner(level, block, lod)
            tags, kind = self.kind(level, word)
            if kind != wanted or tags & self.used:
                continue
            self.used |= tags
            return (level, block, lod), word
        raise SystemExit(f"no fresh block of kind {wanted} near the viewer")


def build(gen, model, clip_levels, gap=None):
    """The case, with the place gap (pipe, slot, bank) left out if given."""
    case = gen.Case(NAME, clip_levels, SEED, err_shift=ERR_SHIFT, pix_low=20, ar_low=10, r_gap=20,
                    latency=(4, 40), frag_gap=10)
    rng = case.rng
    case.config_view(*VIEW, gen.random_bases(rng))
    blocks = Blocks(gen, model, case.tmu.table, rng)
    case.note("a lone bad texel under every pipe, slot and bank, each block read again as hits")

    wanted = [{(slot, bank) for slot in range(SLOTS) for bank in range(BANKS)} for _ in range(PIPES)]
    if gap is not None:
        wanted[gap[0]].discard(gap[1:])
    again = [[] for _ in range(PIPES)]
    steps = [0] * PIPES
    taken = [0] * PIPES
    last = [None] * PIPES

    def next_word(pipe):
        step = steps[pipe]
        steps[pipe] += 1
        if again[pipe] and (again[pipe][0][0] <= step or not any(wanted)):
            return blocks.corner(*again[pipe].pop(0)[1])
        if not any(wanted):
            return blocks.corner(*last[pipe])
        cache = case.tmu.pipes[pipe]
        kind = "clean"
        if taken[pipe] % CLEAN_EVERY != CLEAN_EVERY - 1:
            banks = [bank for bank in range(BANKS) if ((cache.pointer + bank) % model.SLOTS, bank) in wanted[pipe]]
            if banks:
                kind = rng.choice(banks)
                wanted[pipe].discard(((cache.pointer + kind) % model.SLOTS, kind))
        block, word = blocks.take(kind)
        last[pipe] = block
        taken[pipe] += 1
        again[pipe].append((step + rng.randrange(*AGAIN_AFTER), block))
        return word

    # the pipes take fragments in turn, whatever the keep pattern
    while (any(wanted) or any(again)) and max(taken) < MAX_BLOCKS:
        keep = gen.keep_pattern(rng)
        count = case.tmu.fragment_count
        lanes = [None, None]
        for lane in range(2):
            if keep >> lane & 1:
                lanes[lane] = next_word(count % PIPES)
                count += 1
        case.beat(keep, *lanes)
    case.finish()
    return case, taken


# replay

class Replay:
    def __init__(self):
        self.pixels = 0
        self.error_pixels = 0
        self.clean_pixels = 0
        self.lone = 0
        self.lone_unread = 0
        self.places = {}
        self.refilled = set()
        self.fills = None
        self.expects = 0
        self.problems = []

    def uncovered(self):
        return [(pipe, slot, bank) for pipe in range(PIPES) for slot in range(SLOTS) for bank in range(BANKS)
                if (pipe, slot, bank) not in self.places]

    def short(self, way):
        return [place for place, pixels in sorted(self.places.items()) if not any(kind == way for kind, *_ in pixels)]


def texels_read(model, word, result, test_mode):
    """Each texel of a pixel with its slot as its own lookup left it, whether the lookup filled it, and whether its bank is read."""
    rows = []
    for index, ((level, texels), trace) in enumerate(zip(result.footprints, result.lookups)):
        filled = {tag: slot for slot, tag, _, _ in trace.fills}
        fu, fv = fractions(model, word, level)
        for position, texel in enumerate(texels):
            share_u = fu if position & 1 else 256 - fu
            share_v = fv if position & 2 else 256 - fv
            # a texel of zero weight and a far level of zero weight are not read
            read = share_u * share_v != 0 and (index == 0 or result.weight != 0) and not test_mode
            slot = filled.get(texel.tag, trace.hits[texel.bank])
            rows.append((texel, slot, texel.tag in filled, read))
    return rows


def replay(gen, model, clip_levels, text):
    """Run a case file through the model, count the places and check every expected beat."""
    found = Replay()
    tmu = None
    err_shift = test_mode = 0
    pending = None
    answered = 0
    segment = 0
    line_bad = [[False] * model.SLOTS for _ in range(PIPES)]
    after_bad = [[False] * model.SLOTS for _ in range(PIPES)]

    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        kind, payload = value >> 156, value & ((1 << 156) - 1)
        if kind != gen.EXPECT and pending is not None:
            found.problems.append(f"line {number}: answered beat {answered} has no EXPECT record")
            pending = None
        if kind == gen.SETUP:
            err_shift = payload & 0xFF
            test_mode = payload >> 64 & 1
            tmu = model.Tmu(clip_levels, err_shift=err_shift, test_mode=bool(test_mode))
        elif tmu is None:
            found.problems.append(f"line {number}: record before SETUP")
            break
        elif kind == gen.BEAT:
            cfg, keep, data = payload >> 131 & 1, payload >> 128 & 3, payload & ((1 << 128) - 1)
            out = tmu.beat(cfg, keep, data)
            if out is None:
                continue
            words = [data >> (64 * lane) & MASK64 for lane in range(2) if keep >> lane & 1]
            lanes = [lane for lane in range(2) if keep >> lane & 1]
            want = []
            for lane, word, result in zip(lanes, words, tmu.last_lookups):
                pipe = result.pipe
                rows = texels_read(model, word, result, test_mode)
                for _, trace in zip(result.footprints, result.lookups):
                    for slot, _, filled_line, _ in trace.fills:
                        after_bad[pipe][slot] = line_bad[pipe][slot]
                        line_bad[pipe][slot] = model.bad_beat(filled_line, err_shift) is not None
                bad = [row for row in rows if model.bad_beat(row[0].line, err_shift) is not None]
                clean = model.sample(tmu.table, word, 0, test_mode=bool(test_mode)).pixel
                found.pixels += 1
                if bad:
                    found.error_pixels += 1
                    want.append((lane, 1, clean & 0x00FFFFFF))
                else:
                    found.clean_pixels += 1
                    want.append((lane, 0, clean))
                    found.refilled |= {(pipe, slot) for _, slot, _, read in rows if read and after_bad[pipe][slot]}
                if len(bad) == 1:
                    texel, slot, filled, read = bad[0]
                    if read:
                        found.lone += 1
                        found.places.setdefault((pipe, slot, texel.bank), []).append(
                            ("fill" if filled else "hit", segment, answered, lane, clean))
                    else:
                        found.lone_unread += 1
            pending = (out, want)
        elif kind == gen.EXPECT:
            if pending is None:
                found.problems.append(f"line {number}: EXPECT record with no answered beat")
                continue
            (keep, err, data), want = pending
            pending = None
            found.expects += 1
            file_keep, file_err, file_data = payload >> 66 & 3, payload >> 64 & 3, payload & MASK64
            where = f"segment {segment} beat {answered}"
            if (file_keep, file_err, file_data) != (keep, err, data):
                found.problems.append(f"{where}: the file expects keep={file_keep:02b} err={file_err:02b} "
                                      f"data={file_data:016x}, the model gives keep={keep:02b} err={err:02b} data={data:016x}")
            for lane, want_err, want_pixel in want:
                got_err, got_pixel = file_err >> lane & 1, file_data >> (32 * lane) & MASK32
                if (got_err, got_pixel) != (want_err, want_pixel):
                    found.problems.append(f"{where} lane {lane}: the texels call for err {want_err} alpha "
                                          f"{want_pixel >> 24:02x}, the file has err {got_err} alpha {got_pixel >> 24:02x}"
                                          f" (pixel {want_pixel:08x} against {got_pixel:08x})")
            answered += 1
        elif kind == gen.RESET:
            tmu.reset()
            segment += 1
            answered = 0
            line_bad = [[False] * model.SLOTS for _ in range(PIPES)]
            after_bad = [[False] * model.SLOTS for _ in range(PIPES)]
        elif kind == gen.FILLS:
            pipe, count = payload & 0xFFFF, payload >> 16
            if pipe >= PIPES or tmu.requests()[pipe] != count:
                found.problems.append(f"line {number}: FILLS of pipe {pipe} is {count}, the model reads {tmu.requests()}")
        elif kind == gen.END:
            found.fills = tmu.requests()
            break
    else:
        found.problems.append("no END record")
    return found


def report(found, label):
    """Print the counts; true if every place is covered and every beat agrees."""
    ways = {way: PLACES - len(found.short(way)) - len(found.uncovered()) for way in ("fill", "hit")}
    print(f"{label}: pixels {found.pixels}, error pixels {found.error_pixels}, clean pixels {found.clean_pixels}, "
          f"expected beats {found.expects}, line reads a pipe {found.fills}")
    print(f"{label}: pixels with a lone bad texel read {found.lone}, with one that no bank reads {found.lone_unread}")
    print(f"{label}: places covered {PLACES - len(found.uncovered())} of {PLACES}, "
          f"on the fill {ways['fill']}, on a hit {ways['hit']}")
    print(f"{label}: clean reads of a slot refilled over a bad line in {len(found.refilled)} "
          f"of {PIPES * SLOTS} pipe and slot pairs")
    for problem in found.problems:
        print(f"mismatch {problem}")
    for place in found.uncovered():
        print("uncovered pipe {} slot {} bank {}".format(*place))
    for way in ("fill", "hit"):
        for place in found.short(way):
            print(f"no {way} on pipe {place[0]} slot {place[1]} bank {place[2]}")
    gaps = len(found.uncovered()) + len(found.short("fill")) + len(found.short("hit"))
    if found.problems:
        print(f"own errors: FAIL {len(found.problems)} mismatches between the file, the model and the texels")
    if gaps:
        print(f"own errors: FAIL {len(found.uncovered())} of {PLACES} places uncovered, "
              f"{len(found.short('fill'))} more never on a fill and {len(found.short('hit'))} more never on a hit")
    return not found.problems and not gaps


def design(found, log, label):
    """Compare the places and lone pixels that each partition's monitor saw with the replay's."""
    pipes = {}
    for line in log.read_text().splitlines() if log.exists() else []:
        if match := DESIGN_LINE.match(line):
            pipes[int(match.group(1))] = (int(match.group(2)), int(match.group(3), 16))
    if sorted(pipes) != list(range(PIPES)):
        print(f"mismatch {log.name} reports the places of pipes {sorted(pipes)}, not of all {PIPES}")
        return False
    places = {(pipe, bit // BANKS, bit % BANKS) for pipe, (_, covered) in pipes.items()
              for bit in range(covered.bit_length()) if covered >> bit & 1}
    lone = sum(count for count, _ in pipes.values())
    print(f"{label}: the design reads a lone bad texel in {lone} pixels and under {len(places)} places")
    good = lone == found.lone
    if not good:
        print(f"mismatch the design's {lone} pixels with a lone bad texel against the replay's {found.lone}")
    for place in sorted(places ^ set(found.places)):
        print("mismatch pipe {} slot {} bank {}: ".format(*place)
              + ("only the design" if place in places else "only the replay") + " has it")
        good = False
    return good


# bad inputs

def altered(gen, text, segment, beat, change):
    """The case text with expected beat (segment, beat) changed, and the beat as the design gives it."""
    lines = []
    seen = {}
    original = None
    current = 0
    for line in text.splitlines():
        if line and not line.startswith("//"):
            value = int(line, 16)
            kind = value >> 156
            if kind == gen.RESET:
                current += 1
            elif kind == gen.EXPECT:
                index = seen.get(current, 0)
                seen[current] = index + 1
                if (current, beat) == (segment, index):
                    original = value
                    line = f"{change(value):040x}"
                    assert change(value) != value, f"segment {segment} beat {beat} not changed"
        lines.append(line)
    assert original is not None, f"no segment {segment} beat {beat}"
    beat_text = f"keep={original >> 66 & 3:02b} err={original >> 64 & 3:02b} data={original & MASK64:016x}"
    return "\n".join(lines) + "\n", beat_text


def write_bad(path, text, segment, beat, beat_text, what):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    # the bench must stop on this beat, which the design gives as the good case expects
    path.with_suffix(".beat").write_text(f"{segment} {beat} {beat_text}\n")
    print(f"{path}: {what}, segment {segment} beat {beat}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="source tree whose model and tests/gen_cases.py to use")
    parser.add_argument("--out", type=Path, help="case file to write and count")
    parser.add_argument("--check", type=Path, help="case file to count only")
    parser.add_argument("--design-log", type=Path, help="bench log of the --check case, whose monitor counts must match")
    parser.add_argument("--gap", type=int, nargs=3, default=(2, 17, 1), metavar=("PIPE", "SLOT", "BANK"),
                        help="the place that --gap-out leaves out")
    parser.add_argument("--gap-out", type=Path, help="the case with the --gap place left out")
    parser.add_argument("--alpha-out", type=Path, help="the case with one lone-bad lane expecting its clean alpha")
    parser.add_argument("--err-out", type=Path, help="the case with one lone-bad lane expecting no error bit")
    args = parser.parse_args()
    if (args.out is None) == (args.check is None):
        parser.error("give exactly one of --out and --check")
    if args.design_log and not args.check:
        parser.error("--design-log goes with --check")

    gen, model = load(args.root)
    clip_levels = gen.package_clip_levels()
    print(f"model of {args.root}: {model.SLOTS} slots a pipe")

    if args.check:
        found = replay(gen, model, clip_levels, args.check.read_text())
        good = report(found, args.check.name)
        if args.design_log and not design(found, args.design_log, args.check.name):
            print("own errors: FAIL the design's count differs from the replay's")
            good = False
        return 0 if good else 1

    case, taken = build(gen, model, clip_levels)
    text = case.text()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: {case.summary().strip()}")
    print(f"{NAME}: blocks a pipe {taken}")
    found = replay(gen, model, clip_levels, args.out.read_text())
    good = report(found, NAME)

    if args.gap_out:
        gap = tuple(args.gap)
        gap_case, _ = build(gen, model, clip_levels, gap)
        args.gap_out.parent.mkdir(parents=True, exist_ok=True)
        args.gap_out.write_text(gap_case.text())
        print(f"{args.gap_out}: pipe {gap[0]} slot {gap[1]} bank {gap[2]} left out")

    # the first pixel on the fill of the last place whose clean alpha is not zero
    if args.alpha_out or args.err_out:
        pixels = [pixel for place in sorted(found.places, reverse=True) for pixel in found.places[place]
                  if pixel[0] == "fill" and pixel[4] >> 24]
        _, segment, beat, lane, clean = pixels[0]
        if args.alpha_out:
            bad_text, beat_text = altered(gen, text, segment, beat, lambda value: value | (clean >> 24) << (32 * lane + 24))
            write_bad(args.alpha_out, bad_text, segment, beat, beat_text, f"lane {lane} expects alpha {clean >> 24:02x}")
        if args.err_out:
            bad_text, beat_text = altered(gen, text, segment, beat, lambda value: value & ~(1 << (64 + lane)))
            write_bad(args.err_out, bad_text, segment, beat, beat_text, f"lane {lane} expects no error bit")

    print(f"own errors: {'PASS' if good else 'FAIL'} with {model.SLOTS} slots")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
