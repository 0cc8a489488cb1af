#!/usr/bin/env python3
"""The victim order check must pass C's tree and fail a copy whose victim pointer reads bit 2 inverted."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RECORD = ROOT / "tests/port_trace/record.py"
RUNS = ["+test=workload", "+test=random +seed=1"]

# bit 2 of the pointer inverted at the register output: the slots are only
# renumbered, which no port shows
MUTATION = [
    ("  logic [3:0] pointer;\n", "  logic [3:0] pointer;\n  logic [3:0] pointer_q;\n"),
    ("      pointer <= '0;\n", "      pointer_q <= '0;\n"),
    ("      pointer <= pointer + 4'd1;\n", "      pointer_q <= pointer + 4'd1;\n"),
    ("  // request pins\n\n", "  assign pointer = pointer_q ^ 4'b0100;\n\n  // request pins\n\n"),
]


def record(src, work):
    command = [sys.executable, str(RECORD), str(src), str(work / "traces"), "--build", str(work / "build"), "--runs", *RUNS]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("src", type=Path, help="C's source tree")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    if not (arguments.src / "rtl/tmu_miss.sv").exists():
        print(f"victim order test: FAIL {arguments.src} has no rtl/tmu_miss.sv")
        return 1
    shutil.rmtree(arguments.work, ignore_errors=True)
    failures = 0

    good = record(arguments.src, arguments.work / "good")
    print("C as it is:", "passes" if good.returncode == 0 else "FAILS")
    if good.returncode:
        print(good.stdout[-2000:])
        failures += 1

    mutant = arguments.work / "mutant/src"
    shutil.copytree(arguments.src, mutant)
    path = mutant / "rtl/tmu_miss.sv"
    text = path.read_text()
    for old, new in MUTATION:
        if text.count(old) != 1:
            print(f"victim order test: FAIL cannot apply the mutation at {old.strip()!r}")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    bad = record(mutant, arguments.work / "mutant")
    logs = "".join(log.read_text() for log in (arguments.work / "mutant/build/logs").glob("*.log"))
    caught = bad.returncode != 0 and "victim slot" in logs
    print("pointer bit 2 inverted:", "fails on the victim order as it must" if caught else "NOT caught")
    failures += not caught

    print(f"victim order test: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
