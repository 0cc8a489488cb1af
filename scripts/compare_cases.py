#!/usr/bin/env python3
"""Compare two folders of testbench case files record by record; only the expected latencies may differ."""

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
RULES = ("latency", "alpha-on-error")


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
                        help="what may differ: the expected latencies (default), or only the alpha of error "
                        "pixels, which must be zero")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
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
