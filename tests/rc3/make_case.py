#!/usr/bin/env python3
"""Write the case rc3_ufrac: the error bit of a pixel whose u fraction is zero."""

import argparse
import random
import sys
from pathlib import Path

NAME = "rc3_ufrac"
ERR_SHIFT = 2
SEED = 3141


def load(root):
    root = Path(root).resolve()
    for sub in ("tests", "model", "tests/region"):
        sys.path.insert(0, str(root / sub))
    import gen_cases  # noqa: E402
    if Path(gen_cases.__file__).resolve().parents[1] != root:
        raise SystemExit(f"gen_cases was imported from {gen_cases.__file__}, not from {root}")
    return gen_cases, gen_cases.model


def fractions(model, word, level):
    """(u0, fu, v0, fv) of the fragment on a level, as the interface's step 3 computes them."""
    s, t, _ = model.unpack_fragment(word)
    a_s = ((s >> level) - 128) % (1 << (28 - level))
    a_t = ((t >> level) - 128) % (1 << (28 - level))
    return a_s >> 8, a_s & 0xFF, a_t >> 8, a_t & 0xFF


def storage(table, level, u):
    """Storage coordinate of u on a level: toroidal on a clip level."""
    return u % 1024 if level < table.clip_levels else u


def describe(model, table, word, err_shift):
    """The footprint facts that the case relies on, per level of the pixel."""
    result = model.sample(table, word, err_shift)
    clean = model.sample(table, word, 0)
    levels = []
    for index, (level, texels) in enumerate(result.footprints):
        u0, fu, v0, fv = fractions(model, word, level)
        t00, t10, t01, t11 = texels
        levels.append({
            "level": level, "fu": fu, "fv": fv,
            "u_lines": {t00.line, t01.line}, "u1_lines": {t10.line, t11.line},
            "u_bad": any(model.bad_beat(t.line, err_shift) is not None for t in (t00, t01)),
            "u1_bad": all(model.bad_beat(t.line, err_shift) is not None for t in (t10, t11)),
            "any_bad": any(model.bad_beat(t.line, err_shift) is not None for t in texels),
            "u1_tags": {t10.tag, t11.tag},
            # u0 and u0 + 1 at their storage coordinates, each column one u
            "columns": (t00.u == t01.u == storage(table, level, u0)
                        and t10.u == t11.u == storage(table, level, (u0 + 1) % (1 << (20 - level)))),
        })
    return result, clean, levels


def error_on(levels, index):
    """Level index has u fraction 0, clean u line, bad u + 1 line; the other level is clean."""
    # The u + 1 texels weigh nothing at u fraction 0, yet their line's error
    # still sets the pixel's error bit (Loach-TMU interface, Sampling), so the
    # pixel's only error is a line that adds nothing to its colour.
    here, other = levels[index], levels[1 - index]
    return (here["fu"] == 0 and here["fv"] != 0 and here["columns"]
            and len(here["u_lines"]) == 1 and len(here["u1_lines"]) == 1
            and here["u_lines"] != here["u1_lines"]
            and not here["u_bad"] and here["u1_bad"] and not other["any_bad"]
            and here["level"] != other["level"])


def control(levels):
    return levels[0]["fu"] == 0 and not levels[0]["any_bad"] and not levels[1]["any_bad"]


def find(gen, model, case, view, index, rng, want):
    """A fragment near the viewer whose footprint passes want(levels), with a non-zero clean alpha."""
    table = case.tmu.table
    for _ in range(20000):
        level = rng.choice((0, 1, 2, 3, 4))
        lod = (level << 4) | rng.randrange(1, 16)
        # the level that must have u fraction 0: L0 = level when every clip level counts
        target = level + index
        u0 = (((view[0] >> target) + rng.randrange(-200, 200)) & ~7) | 7
        v0 = (((view[1] >> target) + rng.randrange(-200, 200)) & ~7) | rng.randrange(0, 7)
        x = u0 * gen.TEXEL + 128
        y = v0 * gen.TEXEL + 128 + rng.randrange(1, 256)
        word = gen.at(target, x, y, lod, rng)
        result, clean, levels = describe(model, table, word, case.tmu.err_shift)
        if result.levels != (level, level + 1) or result.weight == 0:
            continue
        if want(levels) and clean.pixel >> 24 != 0:
            return word
    raise SystemExit(f"rc3: no fragment found for level index {index}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="source tree whose model and tests/gen_cases.py to use (B1's copy)")
    parser.add_argument("--out", type=Path, required=True, help="case file to write")
    parser.add_argument("--bad-out", type=Path, help="the same case with a non-zero alpha on its error lanes")
    args = parser.parse_args()

    gen, model = load(args.root)
    clip_levels = gen.package_clip_levels()
    case = gen.Case(NAME, clip_levels, SEED, err_shift=ERR_SHIFT, latency=(8, 24))
    rng = random.Random(SEED)
    view = (0x4B2D7, 0x1E6A3)
    case.config_view(*view, gen.random_bases(rng))

    p0 = find(gen, model, case, view, 0, rng, lambda levels: error_on(levels, 0))
    p1 = find(gen, model, case, view, 1, rng, lambda levels: error_on(levels, 1))
    q = find(gen, model, case, view, 0, rng, control)
    roles = {p0: "P0", p1: "P1", q: "Q"}

    # The facts of each fragment are asserted again on the final table, so
    # that a change of the model, the memory's error rule or the addressing
    # cannot leave a case that no longer tests the rule.
    facts = {}
    for word, role in roles.items():
        result, clean, levels = describe(model, case.tmu.table, word, ERR_SHIFT)
        if role == "Q":
            assert control(levels), f"{role}: footprint is not a clean zero-fraction one"
            assert result.err == 0 and result.pixel == clean.pixel and result.pixel >> 24 != 0, role
        else:
            index = int(role[1])
            assert error_on(levels, index), f"{role}: footprint is not as described"
            assert levels[index]["fu"] == 0
            bad_line = next(iter(levels[index]["u1_lines"]))
            good_line = next(iter(levels[index]["u_lines"]))
            assert model.bad_beat(bad_line, ERR_SHIFT) is not None and model.bad_beat(good_line, ERR_SHIFT) is None
            assert result.err == 1, f"{role}: model gives no error bit"
            assert result.pixel >> 24 == 0, f"{role}: model gives alpha {result.pixel >> 24:#x} on an error pixel"
            assert result.pixel == clean.pixel & 0x00FFFFFF, f"{role}: R, G or B differ from the clean pixel"
            assert clean.pixel >> 24 != 0, f"{role}: the clean alpha is zero, so the rule is not exercised"
        facts[role] = (word, result, clean, levels)
        s, t, lod = model.unpack_fragment(word)
        line = (f"{role}: s={s:#x} t={t:#x} lod={lod:#04x} levels {result.levels} weight {result.weight} "
                f"err {result.err} pixel {result.pixel:08x} (clean {clean.pixel:08x})")
        for index, info in enumerate(levels):
            line += (f"; L{index}={info['level']} fu={info['fu']} fv={info['fv']} "
                     f"u line {min(info['u_lines']):#x}{' BAD' if info['u_bad'] else ''} "
                     f"u+1 line {min(info['u1_lines']):#x}{' BAD' if info['u1_bad'] else ''}")
        print(line)

    # lanes: each pipe first reads P0 or P1 fresh, then P0 again as hits
    case.note("rc3: error bit of a pixel whose u fraction is zero, u + 1 texels in an error line")
    schedule = [(p0, q), (q, p0), (p1, p0), (p0, p1), (p0, p0), (p1, p1)]
    lanes = []
    fills_seen = {"P0": 0, "P1": 0}
    hits_seen = {"P0": 0, "P1": 0}
    for first, second in schedule:
        out = case.pair(first, second)
        for lane, result in enumerate(case.tmu.last_lookups):
            role = roles[(first, second)[lane]]
            lanes.append((role, out, lane))
            if role == "Q":
                continue
            index = int(role[1])
            _, _, _, levels = facts[role]
            bad_tags = levels[index]["u1_tags"]
            trace = result.lookups[index]
            filled = {tag for _, tag, _, _ in trace.fills}
            if bad_tags <= filled:
                fills_seen[role] += 1
            elif not trace.fills:
                hits_seen[role] += 1
    case.finish()

    for role, out, lane in lanes:
        keep, err, data = out
        pixel = data >> (32 * lane) & 0xFFFFFFFF
        _, _, clean, _ = facts[role]
        assert keep >> lane & 1, f"{role} lane {lane} not kept"
        if role == "Q":
            assert err >> lane & 1 == 0 and pixel == clean.pixel, f"Q lane {lane}: {err:b} {pixel:08x}"
        else:
            assert err >> lane & 1 == 1, f"{role} lane {lane}: expected error bit 0"
            assert pixel >> 24 == 0, f"{role} lane {lane}: expected alpha {pixel >> 24:#x}"
            assert pixel == clean.pixel & 0x00FFFFFF, f"{role} lane {lane}: R, G, B"
    assert fills_seen["P0"] >= 3 and fills_seen["P1"] >= 2, f"the u + 1 line is not filled often: {fills_seen}"
    assert hits_seen["P0"] >= 1, f"P0 is never read again from a filled line: {hits_seen}"

    text = case.text()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    error_lanes = sum(1 for role, _, _ in lanes if role != "Q")
    print(f"{args.out}: {case.summary().strip()}")
    print(f"rc3: {error_lanes} error lanes with alpha 0 (P0, P1), {len(lanes) - error_lanes} clean lanes (Q); "
          f"u + 1 line filled {fills_seen}, read again as hits {hits_seen}")

    # the error lanes with their clean alpha, as B0 gives them, for the bench to refuse
    if args.bad_out:
        bad_lines = []
        changed = 0
        clean_of = {role: facts[role][2].pixel for role in facts}
        lane_roles = iter(lanes)
        for line in text.splitlines():
            if line.startswith("//") or (int(line, 16) >> 156) != gen.EXPECT:
                bad_lines.append(line)
                continue
            value = int(line, 16)
            for lane in range(2):
                role, _, _ = next(lane_roles)
                if value >> (64 + lane) & 1:
                    alpha = clean_of[role] >> 24
                    value |= alpha << (32 * lane + 24)
                    changed += 1
            bad_lines.append(f"{value:040x}")
        assert changed == error_lanes, (changed, error_lanes)
        args.bad_out.write_text("\n".join(bad_lines) + "\n")
        print(f"{args.bad_out}: {changed} error lanes given their clean alpha back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
