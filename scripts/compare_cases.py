#!/usr/bin/env python3
"""Compare two folders of testbench case files record by record; only the expected latencies may differ.

Other rules allow other differences: the alpha of error pixels (revision B1),
or the fill counts and the leading fills of a larger cache (derivative D).
"""

import argparse
import collections
import pathlib
import re
import sys

# bench cases: 160-bit records, kind in bits 159:156
BENCH_KINDS = {1: "SETUP", 2: "BEAT", 3: "RESET", 4: "EXPECT", 5: "IDLE", 6: "MARK", 7: "PIXHOLD",
               8: "FILLS", 15: "END"}

# fields as (name, low bit, width)
FRAGMENT_LANES = [(f"lane {lane} {name}", 64 * lane + low, width)
                  for lane in range(2) for name, low, width in (("s", 0, 28), ("t", 28, 28), ("lod", 56, 8))]
CONFIG_PACKET = [("config level", 0, 4), ("config centre s", 4, 20), ("config centre t", 24, 20),
                 ("config base", 44, 32), ("config ignored bits", 76, 52)]
BENCH_FIELDS = {
    "SETUP": [("error shift", 0, 8), ("pix_ready low share", 8, 8), ("arready low share", 16, 8),
              ("rvalid gap share", 24, 8), ("memory latency min", 32, 8), ("memory latency max", 40, 8),
              ("interleave", 48, 1), ("fragment gap share", 56, 8), ("test mode", 64, 1)],
    "BEAT": [("keep", 128, 2), ("cfg", 131, 1)],
    "RESET": [("wait cycles", 0, 16), ("hold cycles", 16, 16)],
    "EXPECT": [("pixel lane 0", 0, 32), ("pixel lane 1", 32, 32), ("err", 64, 2), ("keep", 66, 2)],
    "IDLE": [("cycles", 0, 16)],
    "MARK": [("flags", 0, 16), ("probe latency", 16, 8), ("throttle pattern", 24, 8),
             ("held fragments", 32, 8), ("fill to pixel", 40, 8), ("next hit", 48, 8), ("pipe", 56, 2)],
    "PIXHOLD": [("cycles", 0, 16), ("release beat", 16, 8)],
    "FILLS": [("pipe", 0, 2), ("line reads", 16, 16)],
    "END": [],
}

# Expected latencies in cycles, each counted only when its mark flag is set,
# because the bench reads the field only then. The SETUP memory latencies
# are stimulus for the memory model, not expectations, so they must match.
LATENCY_FIELDS = {"probe latency": 2, "fill to pixel": 9, "next hit": 10}

# region unit test vectors: 80-bit records, kind in bits 79:76
REGION_KINDS = {1: "CFG", 2: "CHECK", 3: "RESET", 15: "END"}
REGION_FIELDS = {
    "CFG": [("level", 0, 4), ("corner s", 4, 20), ("corner t", 24, 20)],
    "CHECK": [("s", 0, 28), ("t", 28, 28), ("inside", 56, 16)],
    "RESET": [],
    "END": [],
}

FORMATS = {40: ("bench", 156, BENCH_KINDS), 20: ("region", 76, REGION_KINDS)}
SHOWN_PER_FILE = 10
RULES = ("latency", "alpha-on-error", "cache-size")

# Cases of the cache-size rule that may take leading fills, and the notes of
# the reference before which they may stand. Each note opens an episode or
# a hazard whose pointer must wrap the whole cache, so every such note must
# have its fills.
LEADING_FILLS = {
    "dr1_hold.hex": ("episode ",),
    "dr1_release.hex": ("episode ",),
    "dr6.hex": ("lines of banks 1, 2 and 3 ", "single fills of level 15 lines "),
}


class CaseError(Exception):
    pass


class Record:
    def __init__(self, index, line, value, kind):
        self.index = index
        self.line = line
        self.value = value
        self.kind = kind


def read_case(path):
    """Records and notes of one case file; a line that is neither stops the check."""
    records = []
    notes = []
    digits = None
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CaseError(f"{path}: cannot read ({error})")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("//"):
            notes.append((len(records), line))
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", line) or len(line) not in FORMATS:
            raise CaseError(f"{path.name} line {number}: cannot parse {raw!r}")
        if digits is None:
            digits = len(line)
        elif len(line) != digits:
            raise CaseError(f"{path.name} line {number}: {len(line)} hex digits in a file of {digits}-digit records")
        _, kind_bit, kinds = FORMATS[digits]
        value = int(line, 16)
        kind = kinds.get(value >> kind_bit)
        if kind is None:
            raise CaseError(f"{path.name} line {number}: unknown record kind {value >> kind_bit}")
        records.append(Record(len(records), number, value, kind))
    if not records:
        raise CaseError(f"{path.name}: no records")
    return FORMATS[digits][0], records, notes


def fields_of(family, record):
    if family == "region":
        return REGION_FIELDS[record.kind]
    fields = list(BENCH_FIELDS[record.kind])
    if record.kind == "BEAT":
        fields += CONFIG_PACKET if record.value >> 131 & 1 else FRAGMENT_LANES
    return fields


def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def compare_record(family, reference, candidate, latency_free=True, skipped=()):
    """(latency differences, other differences) of one pair of records."""
    if reference.kind != candidate.kind:
        return [], [("kind", reference.kind, candidate.kind)]
    latency = []
    other = []
    covered = 0xF << (156 if family == "bench" else 76)
    flags = field(reference.value, 0, 16) if reference.kind == "MARK" else 0
    for name, low, width in fields_of(family, reference):
        covered |= ((1 << width) - 1) << low
        old = field(reference.value, low, width)
        new = field(candidate.value, low, width)
        if old == new or name in skipped:
            continue
        if (latency_free and reference.kind == "MARK" and name in LATENCY_FIELDS
                and flags >> LATENCY_FIELDS[name] & 1):
            latency.append((name, new - old))
        else:
            other.append((name, f"{old:x}", f"{new:x}"))
    if (reference.value ^ candidate.value) & ~covered:
        other.append(("unused bits", f"{reference.value & ~covered:x}", f"{candidate.value & ~covered:x}"))
    return latency, other


def compare_alpha(reference, candidate):
    """Faults of one pair of EXPECT records under the alpha rule, and counts of its error lanes."""
    faults = []
    counts = collections.Counter()
    keep = field(reference.value, 66, 2)
    err = field(reference.value, 64, 2)
    for lane in range(2):
        old = field(reference.value, 32 * lane, 32)
        new = field(candidate.value, 32 * lane, 32)

        # a lane without a fragment is empty on both sides
        if not keep >> lane & 1:
            for side, record in (("reference", reference), ("candidate", candidate)):
                data = field(record.value, 32 * lane, 32)
                bit = field(record.value, 64 + lane, 1)
                if data or bit:
                    faults.append(f"lane {lane} has its keep bit clear but pixel {data:08x} and error bit {bit} "
                                  f"in the {side}")
            continue

        if not err >> lane & 1:
            if old != new:
                faults.append(f"lane {lane} without the error bit: pixel {old:08x} in the reference, "
                              f"{new:08x} in the candidate")
            continue

        counts["error lanes"] += 1
        counts["non-zero alpha in the reference"] += bool(old >> 24)
        counts["alpha changed"] += old >> 24 != new >> 24
        if new >> 24:
            faults.append(f"lane {lane} with the error bit keeps alpha {new >> 24:02x} in the candidate")
        if (old ^ new) & 0xFFFFFF:
            faults.append(f"lane {lane} with the error bit: R, G, B {old & 0xFFFFFF:06x} in the reference, "
                          f"{new & 0xFFFFFF:06x} in the candidate")
    return faults, counts


def cycles(delta):
    return f"{delta:+d} cycle{'' if abs(delta) == 1 else 's'}"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="case folder of the changed design")
    parser.add_argument("candidate", type=pathlib.Path, help="case folder to compare with it")
    parser.add_argument("--summary", type=pathlib.Path, help="also write the report here")
    parser.add_argument("--rule", choices=RULES, default=RULES[0],
                        help="what may differ: the expected latencies (default), only the alpha of error "
                        "pixels, which must be zero, or the fill counts and the leading fills of a larger cache")
    parser.add_argument("--tag-cycle", action="store_true",
                        help="with cache-size: the tag stage takes the spare cycle, so the expected latencies "
                        "may differ too")
    return parser.parse_args()


# cache-size rule

def same_record(family, reference, candidate, tag_cycle):
    """Whether a candidate record stands for the reference one: equal, but for a fill count or a latency."""
    if reference.value == candidate.value:
        return True
    if reference.kind != candidate.kind or reference.kind not in ("FILLS", "MARK"):
        return False
    skipped = ("line reads",) if reference.kind == "FILLS" else ()
    _, others = compare_record(family, reference, candidate, latency_free=tag_cycle, skipped=skipped)
    return not others


def fill_pairs(records):
    """For each index, how many fragment beats with their expected beat follow on from it."""
    pairs = [0] * (len(records) + 2)
    for index in range(len(records) - 2, -1, -1):
        beat, expect = records[index], records[index + 1]
        keep = field(beat.value, 128, 2)
        if (beat.kind == "BEAT" and not field(beat.value, 131, 1) and keep and expect.kind == "EXPECT"
                and field(expect.value, 66, 2) == keep):
            pairs[index] = 1 + pairs[index + 2]
    return pairs


def align(family, reference, candidate, sites, tag_cycle):
    """Blocks (reference index, candidate index, length) whose removal leaves the reference, or None.

    Only runs of fragment beats, each with its expected beat, may be inserted,
    and only before a reference record in sites.
    """
    size = len(reference)
    spare = len(candidate) - size
    if spare < 0:
        return None
    pairs = fill_pairs(candidate)

    def same(index, other):
        return other < len(candidate) and same_record(family, reference[index], candidate[other], tag_cycle)

    # reachable[index][shift]: reference[index:] aligns with candidate[index + shift:]
    reachable = [[False] * (spare + 1) for _ in range(size + 1)]
    reachable[size][spare] = True
    for index in range(size - 1, -1, -1):
        row, below = reachable[index], reachable[index + 1]
        for shift in range(spare + 1):
            start = index + shift
            if below[shift] and same(index, start):
                row[shift] = True
            elif index in sites:
                row[shift] = any(below[shift + 2 * count] and same(index, start + 2 * count)
                                 for count in range(1, min(pairs[start], (spare - shift) // 2) + 1))
    if not reachable[0][0]:
        return None

    # a block is taken wherever one fits, since the generator writes one at every site
    blocks = []
    shift = 0
    for index in range(size):
        start = index + shift
        if index in sites:
            count = next((count for count in range(1, min(pairs[start], (spare - shift) // 2) + 1)
                          if reachable[index + 1][shift + 2 * count] and same(index, start + 2 * count)), None)
            if count is not None:
                blocks.append((index, start, 2 * count))
                shift += 2 * count
                continue
        if not (reachable[index + 1][shift] and same(index, start)):
            raise AssertionError("alignment lost its way")
    return blocks


def first_fault(name, family, reference, candidate, sites, tag_cycle):
    """The first place where the candidate leaves the reference, walked record by record."""
    pairs = fill_pairs(candidate)
    index = other = 0
    while index < len(reference) and other < len(candidate):
        old, new = reference[index], candidate[other]
        if same_record(family, old, new, tag_cycle):
            index += 1
            other += 1
            continue
        count = next((count for count in range(1, pairs[other] + 1) if other + 2 * count < len(candidate)
                      and same_record(family, old, candidate[other + 2 * count], tag_cycle)), None)
        if count is not None and index in sites:
            other += 2 * count
            continue
        if index in sites:
            ahead = next((step for step in range(1, len(candidate) - other)
                          if same_record(family, old, candidate[other + step], tag_cycle)), None)
            if ahead is not None:
                stray = next(step for step in range(0, ahead, 2) if pairs[other + step] == 0)
                odd = candidate[other + stray]
                return (f"{name}: {ahead} records inserted at candidate line {new.line}, before reference record "
                        f"{index} (line {old.line}), but leading fills take only fragment beats, each followed "
                        f"by its pixel, and candidate line {odd.line} holds a record of kind {odd.kind}")
        if count is not None:
            where = (f"{name} takes no leading fills" if not sites
                     else f"no part of {name} that takes leading fills starts there")
            return (f"{name}: {2 * count} records inserted at candidate line {new.line}, before reference "
                    f"record {index} (line {old.line}), but {where}")
        where = f"line {old.line}" if old.line == new.line else f"lines {old.line} and {new.line}"
        if old.kind != new.kind:
            return f"{name} record {index} ({where}), kind: {old.kind} in the reference, {new.kind} in the candidate"
        _, others = compare_record(family, old, new, latency_free=tag_cycle,
                                   skipped=("line reads",) if old.kind == "FILLS" else ())
        field_name, was, now = others[0]
        return (f"{name} record {index} ({where}), {old.kind} {field_name}: {was} in the reference, "
                f"{now} in the candidate")
    if index < len(reference):
        return f"{name}: the candidate ends before reference record {index} (line {reference[index].line})"
    return (f"{name}: {len(candidate) - other} records after the reference's last, from candidate line "
            f"{candidate[other].line}")


def note_faults(name, reference_notes, candidate_notes, blocks, mapping):
    """The reference's notes where its records went, and the candidate's other notes inside its blocks."""
    inside = [(start, start + length) for _, start, length in blocks]
    kept = [(position, text) for position, text in candidate_notes
            if not any(low <= position < high for low, high in inside)]
    wanted = [(mapping[position], text) for position, text in reference_notes]
    for have, want in zip(kept + [(None, None)], wanted + [(None, None)]):
        if have == want:
            continue
        if want[1] is None:
            return [f"{name}: note {have[1]!r} of the candidate stands outside its leading fills"]
        return [f"{name}: note {want[1]!r} of the reference does not stand where its records went "
                f"(the candidate has {have[1]!r} there)"]
    return []


def compare_cache_size(arguments):
    lines = [f"reference: {arguments.reference}", f"candidate: {arguments.candidate}", "rule: cache-size"
             + (", with the spare tag cycle" if arguments.tag_cycle else "")]

    def finish(status, message):
        lines.append(f"compare_cases: {status} {message}")
        text = "\n".join(lines) + "\n"
        if arguments.summary:
            arguments.summary.parent.mkdir(parents=True, exist_ok=True)
            arguments.summary.write_text(text)
        print(text, end="")
        return 0 if status == "PASS" else 1

    names = {}
    for side, folder in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not folder.is_dir():
            return finish("FAIL", f"the {side} folder {folder} does not exist")
        names[side] = {path.name for path in folder.glob("*.hex")}
        if not names[side]:
            return finish("FAIL", f"the {side} folder {folder} holds no case files")

    faults = []
    fills = []
    leading = []
    latency = collections.Counter()
    compared_files = 0
    compared_records = 0
    for name in sorted(names["reference"] | names["candidate"]):
        if name not in names["candidate"] or name not in names["reference"]:
            side = "candidate" if name not in names["candidate"] else "reference"
            faults.append(f"{name}: missing from the {side}")
            continue
        try:
            family, reference, reference_notes = read_case(arguments.reference / name)
            candidate_family, candidate, candidate_notes = read_case(arguments.candidate / name)
        except CaseError as error:
            return finish("FAIL", f"cannot run, {error}")
        compared_files += 1
        compared_records += len(reference)
        if family != candidate_family:
            faults.append(f"{name}: {family} records in the reference, {candidate_family} records in the candidate")
            continue

        # sites: the records right after the reference's opening notes
        sites = set()
        for prefix in LEADING_FILLS.get(name, ()):
            found = {position for position, text in reference_notes if text[2:].strip().startswith(prefix)}
            if not found:
                return finish("FAIL", f"cannot run, {name} of the reference has no note starting {prefix!r}, "
                              "before which its leading fills stand")
            sites |= found

        blocks = align(family, reference, candidate, sites, arguments.tag_cycle)
        if blocks is None:
            faults.append(first_fault(name, family, reference, candidate, sites, arguments.tag_cycle))
            continue

        # where each reference record went in the candidate
        mapping = []
        shift = 0
        starts = {index: length for index, _, length in blocks}
        for index in range(len(reference) + 1):
            shift += starts.get(index, 0)
            mapping.append(index + shift)
        faults += note_faults(name, reference_notes, candidate_notes, blocks, mapping)

        missing = sorted(sites - set(starts))
        for index in missing:
            faults.append(f"{name}: no leading fills before reference record {index} "
                          f"(line {reference[index].line}), so the pointer cannot wrap there")
        if blocks:
            beats = sum(length for _, _, length in blocks) // 2
            places = ", ".join(str(reference[index].line) for index, _, _ in blocks)
            leading.append(f"leading fills: {name} {len(blocks)} blocks, {beats} fragment beats in all, "
                           f"before reference lines {places}")

        for index, old in enumerate(reference):
            new = candidate[mapping[index]]
            if old.kind == "FILLS" and old.value != new.value:
                fills.append(f"fills: {name} pipe {field(old.value, 0, 2)} "
                             f"{field(old.value, 16, 16)} -> {field(new.value, 16, 16)}")
            if old.kind == "MARK" and old.value != new.value:
                for field_name, delta in compare_record(family, old, new)[0]:
                    latency[(name, field_name, delta)] += 1

    lines.append(f"compared: {compared_files} files, {compared_records} reference records")
    lines += leading
    lines += fills or ["fills: no fill count differs"]
    for (name, field_name, delta), count in sorted(latency.items()):
        lines.append(f"latency: {name} {field_name} {cycles(delta)} on {count} records")
    lines += [f"difference: {fault}" for fault in faults]
    if faults:
        plural = "difference" if len(faults) == 1 else "differences"
        return finish("FAIL", f"{len(faults)} {plural} other than fill counts and leading fills")
    filled = sorted(line.split()[2] for line in leading)
    return finish("PASS", f"the cases differ only in {len(fills)} fill counts"
                  + (f", the leading fills of {', '.join(filled)}" if filled else "")
                  + (" and the expected latencies" if latency else ""))


def main():
    arguments = parse_arguments()
    if arguments.rule == "cache-size":
        return compare_cache_size(arguments)
    if arguments.tag_cycle:
        print("compare_cases: FAIL --tag-cycle goes only with --rule cache-size")
        return 1
    alpha_rule = arguments.rule == "alpha-on-error"
    lines = [f"reference: {arguments.reference}", f"candidate: {arguments.candidate}"]
    if alpha_rule:
        lines.append(f"rule: {arguments.rule}")
    faults = []
    differences = 0
    latency = collections.Counter()
    latency_files = collections.defaultdict(set)
    compared_files = 0
    compared_records = 0
    expect_records = 0
    lane_counts = collections.defaultdict(collections.Counter)

    def finish(status, message):
        lines.append(f"compare_cases: {status} {message}")
        text = "\n".join(lines) + "\n"
        if arguments.summary:
            arguments.summary.parent.mkdir(parents=True, exist_ok=True)
            arguments.summary.write_text(text)
        print(text, end="")
        return 0 if status == "PASS" else 1

    # both folders must hold cases
    names = {}
    for side, folder in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not folder.is_dir():
            return finish("FAIL", f"the {side} folder {folder} does not exist")
        names[side] = {path.name for path in folder.glob("*.hex")}
        if not names[side]:
            return finish("FAIL", f"the {side} folder {folder} holds no case files")

    for name in sorted(names["reference"] | names["candidate"]):
        if name not in names["candidate"] or name not in names["reference"]:
            side = "candidate" if name not in names["candidate"] else "reference"
            faults.append(f"{name}: missing from the {side}")
            differences += 1
            continue
        try:
            family, reference, reference_notes = read_case(arguments.reference / name)
            candidate_family, candidate, candidate_notes = read_case(arguments.candidate / name)
        except CaseError as error:
            return finish("FAIL", f"cannot run, {error}")
        compared_files += 1
        compared_records += len(reference)

        found = []
        if family != candidate_family:
            faults.append(f"{name}: {family} records in the reference, {candidate_family} records in the candidate")
            differences += 1
            continue
        if len(reference) != len(candidate):
            found.append(f"{name}: {len(reference)} records in the reference, {len(candidate)} in the candidate")
        for old, new in zip(reference, candidate):
            where = f"line {old.line}" if old.line == new.line else f"lines {old.line} and {new.line}"
            if alpha_rule:
                pixels = old.kind == "EXPECT" and new.kind == "EXPECT"
                skipped = ("pixel lane 0", "pixel lane 1") if pixels else ()
                shifts, others = compare_record(family, old, new, latency_free=False, skipped=skipped)
                if pixels:
                    expect_records += 1
                    lane_faults, counts = compare_alpha(old, new)
                    lane_counts[name].update(counts)
                    found += [f"{name} record {old.index} ({where}), EXPECT {fault}" for fault in lane_faults]
            else:
                shifts, others = compare_record(family, old, new)
            for field_name, delta in shifts:
                latency[(field_name, delta)] += 1
                latency_files[(field_name, delta)].add(name)
            for field_name, was, now in others:
                label = field_name if field_name == "kind" else f"{old.kind} {field_name}"
                found.append(f"{name} record {old.index} ({where}), {label}: "
                             f"{was} in the reference, {now} in the candidate")
        if reference_notes != candidate_notes:
            for (position, text), other in zip(reference_notes + [(None, None)], candidate_notes + [(None, None)]):
                if (position, text) != other:
                    found.append(f"{name}: comment before record {position} differs ({text} against {other[1]})")
                    break
        differences += len(found)
        faults += found[:SHOWN_PER_FILE]
        if len(found) > SHOWN_PER_FILE:
            faults.append(f"{name}: {len(found) - SHOWN_PER_FILE} more differences not shown")

    lines.append(f"compared: {compared_files} files, {compared_records} reference records")
    if alpha_rule:
        total = sum(lane_counts.values(), collections.Counter())
        names = ("error lanes", "non-zero alpha in the reference", "alpha changed")
        lines.append(f"lanes: {expect_records} expected beats, "
                     + ", ".join(f"{label} {total[label]}" for label in names))
        for name, counts in sorted(lane_counts.items()):
            if counts["error lanes"]:
                lines.append(f"lanes: {name} " + ", ".join(f"{label} {counts[label]}" for label in names))
        lines += [f"difference: {fault}" for fault in faults]
        if faults:
            plural = "difference" if differences == 1 else "differences"
            return finish("FAIL", f"{differences} {plural} from the reference with the alpha of error lanes cleared")

        # the rule must have changed something to count as exercised
        if not total["error lanes"]:
            return finish("FAIL", "no lane has its error bit set, so the rule is not exercised")
        if not total["non-zero alpha in the reference"]:
            return finish("FAIL", "no error lane has a non-zero alpha in the reference, so the rule is not exercised")
        return finish("PASS", f"the cases differ only in the alpha of {total['alpha changed']} error lanes, "
                      "now zero")

    if latency:
        for (field_name, delta), count in sorted(latency.items()):
            files = ", ".join(sorted(latency_files[(field_name, delta)]))
            lines.append(f"latency: {field_name} {cycles(delta)} on {count} records ({files})")
    else:
        lines.append("latency: no expected latency differs")
    lines += [f"difference: {fault}" for fault in faults]
    if faults:
        plural = "difference" if differences == 1 else "differences"
        return finish("FAIL", f"{differences} {plural} other than the expected latencies")
    return finish("PASS", "the cases differ in nothing but the expected latencies"
                  if latency else "the cases are the same")


if __name__ == "__main__":
    sys.exit(main())
