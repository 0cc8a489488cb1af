#!/usr/bin/env python3
"""Hazards of the DR-1 and DR-6 cases, counted in the model and by revd/hazards.sv in a bench run.

DR-1 holds a read at the banks while the next lookup of its pipe misses,
so that the fill goes to the slot of the held read once it has left. DR-6
fills a slot that the same lookup hit. Both are counted for every pipe and
reset segment: from the model of the tree, by replaying the case, and from
the bench logs, where revd/hazards.sv prints the same counts for every
partition. The run fails unless the design's counts equal the model's and
every segment of the case meets its hazard at least once.
"""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

# case, and the count that must be reached in each of its segments
HAZARDS = {"dr1_hold": "held", "dr1_release": "held", "dr6": "own"}
LINE = re.compile(r"^- HAZARDS \S*\.u_pipe(\d)\.u_hazard_count segment (\d+) held_fills (\d+) own_fills (\d+)$")


def load_model(root):
    spec = importlib.util.spec_from_file_location("hazard_model", Path(root) / "model" / "tmu_model.py")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def clip_levels(root):
    package = (Path(root) / "rtl" / "tmu_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+CLIP_LEVELS\s*=\s*(\d+)\s*;", package).group(1))


def model_counts(model, levels, path):
    """{(pipe, segment): {"held": n, "own": n}} from a replay of the case."""
    records = [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]
    setup = records[0]
    tmu = model.Tmu(levels, True, setup & 0xFF, bool(setup >> 64 & 1))
    counts = {}
    segment = 0
    previous = {}
    for record in records[1:]:
        kind = record >> 156
        if kind == 3:
            tmu.reset()
            segment += 1
            previous = {}
        if kind != 2:
            continue
        tmu.beat(record >> 131 & 1, record >> 128 & 3, record & ((1 << 128) - 1))
        for result in tmu.last_lookups:
            for trace in result.lookups:
                count = counts.setdefault((result.pipe, segment), {"held": 0, "own": 0})
                hit = {slot for slot in trace.hits if slot is not None}
                for slot, _, _, evicted in trace.fills:
                    count["own"] += evicted is not None and slot in hit
                    count["held"] += evicted is not None and slot in previous.get(result.pipe, set())
                previous[result.pipe] = hit
    return counts


def bench_counts(log):
    counts = {}
    for line in log.read_text().splitlines():
        match = LINE.match(line)
        if match:
            pipe, segment, held, own = map(int, match.groups())
            counts[(pipe, segment)] = {"held": held, "own": own}
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, type=Path, help="source tree whose model and cases to use")
    parser.add_argument("--logs", required=True, type=Path, help="folder of the bench logs of its cases")
    args = parser.parse_args()

    model = load_model(args.root)
    levels = clip_levels(args.root)
    failures = []
    for name, hazard in HAZARDS.items():
        case = args.root / "tests" / "cases" / f"{name}.hex"
        log = args.logs / f"verilator.test={name}.log"
        if not case.exists() or not log.exists():
            failures.append(f"{name}: {case if not case.exists() else log} is missing")
            continue
        expected = model_counts(model, levels, case)
        found = bench_counts(log)
        segments = sorted({segment for _, segment in expected})
        if not found:
            failures.append(f"{name}: the log holds no hazard counts")
            continue
        for segment in segments:
            row = []
            for pipe in range(4):
                want = expected.get((pipe, segment), {"held": 0, "own": 0})
                have = found.get((pipe, segment))
                row.append(f"pipe {pipe} {want[hazard]}/{have[hazard] if have else '-'}")
                if have != want:
                    failures.append(f"{name} segment {segment} pipe {pipe}: the design counts {have}, "
                                    f"the model {want}")
            reached = sum(expected.get((pipe, segment), {hazard: 0})[hazard] for pipe in range(4))
            print(f"{name} segment {segment}: {hazard} fills, model/design, " + ", ".join(row))
            if not reached:
                failures.append(f"{name} segment {segment}: no pipe meets the {hazard} hazard")
        extra = sorted(set(found) - set(expected) - {(pipe, segment) for pipe in range(4) for segment in segments})
        if extra:
            failures.append(f"{name}: counts for segments the case does not have: {extra}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hazards: {'FAIL' if failures else 'PASS'} on {args.root}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
