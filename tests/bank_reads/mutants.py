#!/usr/bin/env python3
"""The bank read check on scratch copies of a low-power tree: plain, and with each power-only mutant."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE / "check.py"
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import check  # noqa: E402

# name, file, text, replacement, fault kind that must catch it
MUTANTS = [
    ("far_read_at_zero_level_weight", "rtl/tmu_pipe.sv",
     "level_weight == 4'd0", "1'b0", "reads"),
    ("bank2_address_always_loaded", "rtl/tmu_tags.sv",
     "end else if (used[bank]) begin", "end else if (bank == 2 || used[bank]) begin", "address"),
]


def make_copy(src, tree, edit):
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(src, tree, ignore=shutil.ignore_patterns("__pycache__"))
    if edit is None:
        return
    name, path, text, replacement, _ = edit
    target = tree / path
    source = target.read_text()
    if source.count(text) != 1:
        raise SystemExit(f"FAIL mutant {name}: '{text}' is in {path} {source.count(text)} times, not once")
    target.write_text(source.replace(text, replacement))


def run_check(tree, work, jobs, slots):
    result = work / "result.json"
    if result.exists():
        result.unlink()
    log = work / "check.log"
    work.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run([sys.executable, str(CHECK), str(tree), "--work", str(work), "--result", str(result),
                                 "--jobs", str(jobs), "--victim-slots", str(slots)], stdout=handle, stderr=subprocess.STDOUT).returncode
    verdict = json.loads(result.read_text()) if result.exists() else None
    return status, verdict, log


def bad_counts(good, folder):
    """Lines of the verdict on broken copies of a real counts file, each of which must be refused."""
    try:
        check.parse_counts(good)
    except check.CountError as error:
        return [f"FAIL  counts file of the plain copy refused: {error}"]
    lines = good.read_text().splitlines()
    bank = next(index for index, line in enumerate(lines) if line.startswith("bank "))
    lookup = next(index for index, line in enumerate(lines) if line.startswith("lookup "))
    cases = {
        "empty": [],
        "bank line missing": lines[:bank] + lines[bank + 1:],
        "unparsed line": lines + ["bank reads unknown"],
        "bank written twice": lines + [lines[bank]],
        "lookup count off by one": lines[:lookup] + [re.sub(r"count=(\d+)", lambda match: f"count={int(match[1]) + 1}",
                                                             lines[lookup])] + lines[lookup + 1:],
        "weight above 256": lines[:lookup] + [re.sub(r"weight_u=\d+", "weight_u=300", lines[lookup])]
        + lines[lookup + 1:],
    }
    report = ["PASS  counts file of the plain copy parsed"]
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in list(cases.items()) + [("no file", None)]:
        path = folder / (re.sub(r"\W+", "_", name) + ".txt")
        if path.exists():
            path.unlink()
        if text is not None:
            path.write_text("".join(line + "\n" for line in text))
        try:
            check.parse_counts(path)
            report.append(f"FAIL  counts file with {name} accepted")
        except check.CountError as error:
            report.append(f"PASS  counts file with {name} refused: {error}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("src", type=Path, help="low-power source tree to copy")
    parser.add_argument("--work", type=Path, required=True, help="own scratch folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--victim-slots", type=int, default=16, choices=(16, 32))
    args = parser.parse_args()

    src = args.src.resolve()
    work = args.work.resolve()
    cases = [("plain", None, None)] + [(mutant[0], mutant, mutant[4]) for mutant in MUTANTS]
    for name, edit, _ in cases:
        make_copy(src, work / "trees" / name, edit)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cases)) as pool:
        results = list(pool.map(lambda case: run_check(work / "trees" / case[0], work / "checks" / case[0], args.jobs,
                                                      args.victim_slots),
                                cases))

    report = []
    for (name, _, kind), (status, verdict, log) in zip(cases, results):
        if verdict is None:
            report.append(f"FAIL  {name}: the check wrote no result (exit {status}), see {log}")
            continue
        kinds = sorted({fault["kind"] for fault in verdict["faults"]})
        if kind is None:
            good = status == 0 and verdict["verdict"] == "PASS" and verdict["counted"] == verdict["runs"]
            text = f"check {verdict['verdict']} on {verdict['counted']} of {verdict['runs']} runs"
            text += f", faults {', '.join(kinds)}" if kinds else ""
        else:
            good = status == 1 and verdict["verdict"] == "FAIL" and kind in kinds
            text = f"check {verdict['verdict']} with faults {', '.join(kinds) or 'none'}, {kind} needed"
            first = next((fault["text"] for fault in verdict["faults"] if fault["kind"] == kind), "")
            text += f"; {first}" if first else ""
        report.append(f"{'PASS' if good else 'FAIL'}  {name}: {text}")
    report += bad_counts(work / "checks" / "plain" / "tree" / "counts" / "test=workload.txt", work / "bad_counts")

    print("\n".join(report))
    failed = sum(line.startswith("FAIL") for line in report)
    print(f"bank reads test: {'FAIL' if failed else 'PASS'}, {len(report) - failed} of {len(report)} as required")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
