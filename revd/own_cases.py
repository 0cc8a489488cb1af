#!/usr/bin/env python3
"""Write D's own cases of the cache size with the model and case helpers of a source tree.

own_reuse: every pipe walks a strip of 16 level 2 tiles, 24 lines with
their level 3 tiles, three times. A cache of 32 lines fetches each line once.
A cache of 16 lines has lost each line before the walk comes back to it and
fetches all 24 again on every pass.

own_wrap: every pipe walks a strip of 28 level 2 tiles, 42 lines, so the
victim pointer of a 32-line cache wraps and evicts the first 10 lines
filled. The walk then reads the fragments whose lines were among the last 32
filled, which a 32-line cache still holds, and then the first fragments
again, whose 10 lines it must fetch a second time (and one more, which
those fills evict in turn).

The fragments do not depend on the cache, so the tree of revision C (16
slots) and D's tree (32 slots) write the same records and differ only in the
FILLS counts, which the locked bench compares with each pipe's line reads.
"""

import argparse
import sys
from pathlib import Path

SEED = 2024
LINES_D = 32
PASSES = 3
VIEW = (0x3A5C1, 0x6D2B7)


def load(root):
    root = Path(root).resolve()
    for sub in ("tests", "model", "tests/region"):
        sys.path.insert(0, str(root / sub))
    import gen_cases  # noqa: E402
    if Path(gen_cases.__file__).resolve().parents[1] != root:
        raise SystemExit(f"gen_cases was imported from {gen_cases.__file__}, not from {root}")
    return gen_cases, gen_cases.model


def strip(gen, rng, pipe, tiles):
    """Fragments at the centres of a row of level 2 tiles, one row a pipe, from an even tile on."""
    first_s = ((VIEW[0] >> 5) - tiles // 2) & ~1
    tile_t = (VIEW[1] >> 5) - 4 + 2 * pipe
    return [gen.at(2, (8 * (first_s + index) + 4) * gen.TEXEL, (8 * tile_t + 4) * gen.TEXEL,
                   0x20 | rng.randrange(16), rng) for index in range(tiles)]


def lines_of(model, table, word):
    result = model.sample(table, word)
    assert result.levels == (2, 3), f"fragment {word:#x} samples levels {result.levels}, not (2, 3)"
    return [texel.tag for _, texels in result.footprints for texel in texels]


def send(case, walks):
    """The walks of the four pipes side by side, so that fragment k of each pipe goes out together."""
    for index in range(len(walks[0])):
        case.pair(walks[0][index], walks[1][index])
        case.pair(walks[2][index], walks[3][index])


def fill_order(model, table, walk):
    """Lines of a walk in the order of their first read."""
    order = []
    for word in walk:
        for tag in lines_of(model, table, word):
            if tag not in order:
                order.append(tag)
    return order


def case_reuse(gen, model, clip_levels):
    case = gen.Case("own_reuse", clip_levels, SEED, pix_low=10, ar_low=10, r_gap=10, latency=(8, 30))
    rng = case.rng
    case.config_view(*VIEW, gen.random_bases(rng))
    walks = [strip(gen, rng, pipe, 16) for pipe in range(4)]
    distinct = [len(fill_order(model, case.tmu.table, walk)) for walk in walks]
    assert all(16 < count <= LINES_D for count in distinct), f"distinct lines a pipe {distinct}"

    for number in range(PASSES):
        case.note(f"pass {number}: 16 level 2 tiles and their level 3 tiles in every pipe")
        before = case.tmu.requests()
        send(case, walks)
        fills = [now - then for now, then in zip(case.tmu.requests(), before)]
        print(f"own_reuse: pass {number} fills a pipe {fills}")
    case.finish()
    return case, distinct


def case_wrap(gen, model, clip_levels):
    case = gen.Case("own_wrap", clip_levels, SEED + 1, pix_low=10, ar_low=10, r_gap=10, latency=(8, 30))
    rng = case.rng
    case.config_view(*VIEW, gen.random_bases(rng))
    walks = [strip(gen, rng, pipe, 28) for pipe in range(4)]
    table = case.tmu.table
    orders = [fill_order(model, table, walk) for walk in walks]
    distinct = [len(order) for order in orders]
    assert all(count > LINES_D for count in distinct), f"distinct lines a pipe {distinct}"

    # the fragments whose lines a 32-line cache still holds after the walk, and the others
    held = [set(order[-LINES_D:]) for order in orders]
    kept = [[word for word in walk if set(lines_of(model, table, word)) <= lines] for walk, lines in zip(walks, held)]
    lost = [[word for word in walk if not set(lines_of(model, table, word)) <= lines]
            for walk, lines in zip(walks, held)]
    assert len({len(part) for part in kept}) == 1, "the pipes' walks do not line up"
    evicted = [len(order) - LINES_D for order in orders]

    case.note("28 level 2 tiles and their level 3 tiles in every pipe, past the last slot")
    send(case, walks)
    wrapped = case.tmu.requests()
    case.note("again, the fragments whose lines were among the last 32 filled")
    send(case, kept)
    again = case.tmu.requests()
    case.note("again, the first fragments, whose lines the wrap evicted")
    send(case, lost)
    last = case.tmu.requests()
    case.finish()

    parts = {"walk": wrapped, "kept": [b - a for a, b in zip(wrapped, again)],
             "first": [b - a for a, b in zip(again, last)]}
    print("own_wrap: fills a pipe " + ", ".join(f"{name} {counts}" for name, counts in parts.items())
          + f"; lines evicted by a 32-line pointer {evicted}")
    return case, distinct, parts, evicted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="source tree whose model and tests/gen_cases.py to use")
    parser.add_argument("--out", type=Path, required=True, help="folder for own_reuse.hex and own_wrap.hex")
    args = parser.parse_args()

    gen, model = load(args.root)
    slots = model.SLOTS
    clip_levels = gen.package_clip_levels()
    print(f"model of {args.root}: {slots} slots a pipe")
    failures = []

    reuse, distinct = case_reuse(gen, model, clip_levels)
    fills = reuse.tmu.requests()
    print(f"own_reuse: distinct lines a pipe {distinct}, line reads a pipe {fills}")
    if slots >= max(distinct) and fills != distinct:
        failures.append(f"own_reuse: {slots} slots hold every line, but the reads {fills} are not {distinct}")
    if slots < min(distinct) and not all(count > lines for count, lines in zip(fills, distinct)):
        failures.append(f"own_reuse: {slots} slots, but no pipe reads a line again ({fills} reads)")

    wrap, distinct, parts, evicted = case_wrap(gen, model, clip_levels)
    fills = wrap.tmu.requests()
    print(f"own_wrap: distinct lines a pipe {distinct}, line reads a pipe {fills}")
    if not all(count > lines for count, lines in zip(fills, distinct)):
        failures.append(f"own_wrap: no line is read twice ({fills} reads of {distinct} lines), so nothing is evicted")
    if slots == LINES_D:
        if any(parts["kept"]):
            failures.append(f"own_wrap: the fragments of the last 32 lines read {parts['kept']} lines again")
        if not all(count >= lines > 0 for count, lines in zip(parts["first"], evicted)):
            failures.append(f"own_wrap: the first fragments read {parts['first']} lines, "
                            f"fewer than the {evicted} that the wrap evicted")

    args.out.mkdir(parents=True, exist_ok=True)
    for case in (reuse, wrap):
        (args.out / f"{case.name}.hex").write_text(case.text())
        print(f"{args.out / case.name}.hex: {case.summary().strip()}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"own cases: {'FAIL' if failures else 'PASS'} with {slots} slots")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
