#!/usr/bin/env python3
"""Check the texel bank reads of a low-power source tree against the rule of zero weights."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "port_trace"))
import record  # noqa: E402

MODULE = HERE / "bank_reads.sv"
TOP = "loach_tmu_tb"
PIPES = 4
BANKS = 4
FULL_WEIGHT = 256

BANK_LINE = re.compile(
    r"bank \S*\.u_pipe(\d)\.u_banks\.g_bank\[(\d)\]\.u_sram\.u_macro\.u_bank_read_count"
    r" edges=(\d+) reads=(\d+) changes=(\d+) idle_fill=(\d+) idle_test=(\d+) idle_reset=(\d+) idle_lookup=(\d+)"
    r" unused_fill=(\d+) unused_test=(\d+) unused_reset=(\d+) unused_lookup=(\d+)$")
BANK_FIELDS = ["edges", "reads", "changes", "idle_fill", "idle_test", "idle_reset", "idle_lookup",
               "unused_fill", "unused_test", "unused_reset", "unused_lookup"]
LOOKUP_LINE = re.compile(
    r"lookup \S*\.u_pipe(\d)\.u_bank_lookup_record\S* test_mode=([01]) far=([01]) level_weight=(\d+)"
    r" weight_u=(\d+) weight_v=(\d+) count=(\d+)$")
PIPE_LINE = re.compile(r"pipe \S*\.u_pipe(\d)\.u_bank_lookup_record edges=(\d+) lookups=(\d+)$")


class CountError(Exception):
    pass


def banks_needed(far, level_weight, weight_u, weight_v):
    """Banks whose texel has a non-zero weight in the pixel.

    A texel multiplied by a zero weight needs no read (Loach-TMU
    specification, section Revision C: power recovery, row PW-6). Each lerp
    weight is the share of the odd texel of its axis in 256ths, so the even
    texel has 256 minus it; the far level has the level weight in sixteenths
    and the near level the rest, which is never zero.
    """
    for weight in (weight_u, weight_v):
        if not 0 <= weight <= FULL_WEIGHT:
            raise CountError(f"lerp weight {weight} outside 0 to {FULL_WEIGHT}")
    if far and level_weight == 0:
        return []
    needed = []
    for bank in range(BANKS):
        share_u = weight_u if bank & 1 else FULL_WEIGHT - weight_u
        share_v = weight_v if bank & 2 else FULL_WEIGHT - weight_v
        if share_u * share_v != 0:
            needed.append(bank)
    return needed


def parse_counts(path):
    """Bank counts, lookup counts and expected reads of one run's file."""
    if not path.exists():
        raise CountError(f"no counts file {path}")
    banks = {}
    pipes = {}
    lookups = {pipe: [] for pipe in range(PIPES)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := BANK_LINE.match(line):
            key = (int(match.group(1)), int(match.group(2)))
            if key in banks:
                raise CountError(f"{path.name}:{number}: pipe {key[0]} bank {key[1]} written twice")
            banks[key] = dict(zip(BANK_FIELDS, (int(value) for value in match.groups()[2:])))
        elif match := LOOKUP_LINE.match(line):
            lookups[int(match.group(1))].append(tuple(int(value) for value in match.groups()[1:]))
        elif match := PIPE_LINE.match(line):
            pipe = int(match.group(1))
            if pipe in pipes:
                raise CountError(f"{path.name}:{number}: pipe {pipe} written twice")
            pipes[pipe] = {"edges": int(match.group(2)), "lookups": int(match.group(3))}
        else:
            raise CountError(f"{path.name}:{number}: unparsed line: {line[:120]}")
    missing = [f"pipe {p} bank {b}" for p in range(PIPES) for b in range(BANKS) if (p, b) not in banks]
    missing += [f"pipe {p} lookups" for p in range(PIPES) if p not in pipes]
    if missing:
        raise CountError(f"{path.name}: missing {', '.join(missing)}")
    edges = {entry["edges"] for entry in list(banks.values()) + list(pipes.values())}
    if len(edges) != 1 or 0 in edges:
        raise CountError(f"{path.name}: instances counted different or no edges: {sorted(edges)}")

    for pipe in range(PIPES):
        entries = lookups[pipe]
        if sum(entry[-1] for entry in entries) != pipes[pipe]["lookups"]:
            raise CountError(f"{path.name}: pipe {pipe} lookups by weight do not add up to {pipes[pipe]['lookups']}")
        expected = [0] * BANKS
        functional = 0
        for test_mode, far, level_weight, weight_u, weight_v, count in entries:
            # test mode holds every macro idle
            if test_mode:
                continue
            functional += count
            for bank in banks_needed(far, level_weight, weight_u, weight_v):
                expected[bank] += count
        pipes[pipe]["functional"] = functional
        pipes[pipe]["expected"] = expected
    return banks, pipes


def build(src, build_dir, jobs, slots=16):
    (build_dir / "logs").mkdir(parents=True, exist_ok=True)
    lines = [line for line in record.file_list(src) if line != str(record.MODULE)] + [str(MODULE)]
    files = build_dir / "files.f"
    files.write_text("\n".join(lines) + "\n")
    log = build_dir / "logs" / "build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", TOP, f"+define+VICTIM_SLOTS={slots}",
               *(["+define+BANK_MACRO_512"] if slots == 32 else []),
               "-f", str(files), "-Mdir", str(build_dir / "verilator"), "-j", str(jobs)]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=src, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:20]
        raise CountError("build failed, see {}\n{}".format(log, "\n".join(errors)))
    return build_dir / "verilator" / f"V{TOP}"


def run_one(binary, src, build_dir, plusargs, period):
    """Bench verdict and counts of one run."""
    name = record.run_name(plusargs)
    counts = build_dir / "counts" / f"{name}.txt"
    counts.parent.mkdir(parents=True, exist_ok=True)
    if counts.exists():
        counts.unlink()
    log = build_dir / "logs" / f"verilator.{name}.log"
    args = plusargs.split() + [f"+period_ns={period}", f"+bank_reads={counts}"]
    with open(log, "w") as handle:
        status = subprocess.run([str(binary)] + args, cwd=src, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    body = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = status == 0 and bool(body) and body[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    verdict = "" if passed else f"bench exit {status}: " + next(
        (line for line in body if re.search(r"BENCH FAIL|%Error|Error", line)), body[-1] if body else "no output")
    try:
        banks, pipes = parse_counts(counts)
    except CountError as error:
        return name, verdict, None, None, str(error)
    return name, verdict, banks, pipes, ""


def run_tree(src, build_dir, runs, jobs, slots=16):
    src = src.resolve()
    build_dir = build_dir.resolve()
    period = json.loads((src / "design.json").read_text())["clocks"][0]["period_ns"]
    binary = build(src, build_dir, jobs, slots)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: run_one(binary, src, build_dir, run, period), runs))
    return {result[0]: result[1:] for result in results}


def check(src, b1, work, runs, jobs, slots=16):
    """Faults, kind and text, and the rows of the summary."""
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        tree_runs = pool.submit(run_tree, src, work / "tree", runs, jobs, slots)
        b1_runs = pool.submit(run_tree, b1, work / "b1", runs, jobs) if b1 else None
        tree_results = tree_runs.result()
        b1_results = b1_runs.result() if b1_runs else None

    rows = []
    for run in runs:
        name = record.run_name(run)
        verdict, banks, pipes, problem = tree_results[name]
        if verdict:
            faults.append(("bench", f"{name}: {verdict}"))
        if problem:
            faults.append(("counts", f"{name}: {problem}"))
            continue
        row = {"run": name, "lookups": 0, "expected": 0, "reads": 0, "b1": None}
        for field in ("idle_fill", "idle_lookup", "idle_test", "idle_reset", "unused_fill", "unused_test",
                      "unused_reset", "unused_lookup"):
            row[field] = sum(entry[field] for entry in banks.values())
        for pipe in range(PIPES):
            row["lookups"] += pipes[pipe]["functional"]
            for bank in range(BANKS):
                made = banks[pipe, bank]["reads"]
                expected = pipes[pipe]["expected"][bank]
                row["expected"] += expected
                row["reads"] += made
                if made != expected:
                    faults.append(("reads", f"{name}: pipe {pipe} bank {bank} read {made} times, "
                                            f"the rule needs {expected}"))
                if banks[pipe, bank]["unused_lookup"]:
                    faults.append(("address", f"{name}: pipe {pipe} bank {bank} took "
                                              f"{banks[pipe, bank]['unused_lookup']} lookup addresses "
                                              f"outside a line request that no access used"))
        if b1_results is not None:
            verdict, b1_banks, b1_pipes, problem = b1_results[name]
            if verdict:
                faults.append(("b1", f"{name}: B1 {verdict}"))
            if problem:
                faults.append(("b1", f"{name}: B1 {problem}"))
            else:
                row["b1"] = 0
                for pipe in range(PIPES):
                    functional = b1_pipes[pipe]["functional"]
                    if b1_pipes[pipe]["lookups"] != pipes[pipe]["lookups"]:
                        faults.append(("b1", f"{name}: pipe {pipe} advanced {pipes[pipe]['lookups']} "
                                             f"lookups, B1's {b1_pipes[pipe]['lookups']}"))
                    for bank in range(BANKS):
                        made = b1_banks[pipe, bank]["reads"]
                        row["b1"] += made
                        if made != functional:
                            faults.append(("b1", f"{name}: B1's pipe {pipe} bank {bank} read "
                                                 f"{made} times for {functional} lookups"))
        rows.append(row)
    return faults, rows


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def summary(rows, has_b1):
    head = (f"{'run':22s} {'lookups':>8s} {'expected':>9s} {'reads':>9s} {'B1 reads':>9s} {'saving':>7s}"
            f" {'idle fill':>9s} {'idle held':>9s} {'idle test':>9s} {'unused':>6s}")
    lines = [head]
    total = {key: 0 for key in ("lookups", "expected", "reads", "b1")}
    for row in rows:
        b1 = row["b1"]
        saving = percent(b1 - row["reads"], b1) if b1 is not None else "-"
        lines.append(f"{row['run']:22s} {row['lookups']:8d} {row['expected']:9d} {row['reads']:9d}"
                     f" {b1 if b1 is not None else '-':>9} {saving:>7s}"
                     f" {row['idle_fill']:9d} {row['idle_lookup']:9d} {row['idle_test'] + row['idle_reset']:9d}"
                     f" {row['unused_lookup']:6d}")
        for key in total:
            total[key] += row[key] or 0
    if rows:
        saving = percent(total["b1"] - total["reads"], total["b1"]) if has_b1 else "-"
        lines.append(f"{'all runs':22s} {total['lookups']:8d} {total['expected']:9d} {total['reads']:9d}"
                     f" {total['b1'] if has_b1 else '-':>9} {saving:>7s}")
    workload = next((row for row in rows if row["run"] == "test=workload"), None)
    if workload and workload["b1"]:
        lines.append(f"workload: {workload['reads']} bank reads against B1's {workload['b1']} for "
                     f"{workload['lookups']} lookups, {percent(workload['b1'] - workload['reads'], workload['b1'])} "
                     f"fewer")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("src", type=Path, help="low-power source tree: rtl/ tb/ tests/ design.json")
    parser.add_argument("--b1", type=Path, help="B1's source tree, which reads every bank on every lookup")
    parser.add_argument("--work", type=Path, required=True, help="own build and output folder")
    parser.add_argument("--runs", nargs="*", help="plusarg sets instead of design.json's")
    parser.add_argument("--summary", type=Path, help="file for the summary table")
    parser.add_argument("--result", type=Path, help="JSON file for the verdict and its faults")
    parser.add_argument("--jobs", type=int, default=min(os.cpu_count() or 1, 12))
    parser.add_argument("--victim-slots", type=int, default=16, choices=(16, 32),
                        help="slots of the victim order check; 32 is derivative D, whose banks are the 512 x 32 macro")
    args = parser.parse_args()

    runs = args.runs if args.runs else json.loads((args.src / "design.json").read_text())["bench"]["plusargs"]
    if not runs:
        faults, rows = [("counts", "no runs")], []
    else:
        try:
            faults, rows = check(args.src, args.b1, args.work.resolve(), runs, args.jobs, args.victim_slots)
        except CountError as error:
            faults, rows = [("counts", str(error))], []

    table = summary(rows, args.b1 is not None)
    print(table)
    for kind, text in faults:
        print(f"FAIL {kind}: {text}")
    verdict = "FAIL" if faults else "PASS"
    print(f"bank reads: {verdict}, {len(rows)} of {len(runs)} runs counted, {len(faults)} faults")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(table + "\n")
    if args.result:
        args.result.parent.mkdir(parents=True, exist_ok=True)
        args.result.write_text(json.dumps({"verdict": verdict, "runs": len(runs), "counted": len(rows),
                                           "faults": [{"kind": kind, "text": text} for kind, text in faults]},
                                          indent=1) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
