#!/usr/bin/env python3
"""The floorplan check with revision C's settings must pass C's placed levels and fail where a spare flop is
clocked from the free clock instead of a gate of SPARE_CLOCK_GATES: on revision B0's placed levels, and on C's
partition with one spare flop moved back to the clock port's net."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/check_floorplan.py"
PIPE_CONFIG = ROOT / "flow/tmu_pipe_c/config.mk"
TOP_CONFIG = ROOT / "flow/loach_tmu_c/config.mk"


def check(pipe_def, top_def, pipe_lef):
    command = [sys.executable, str(CHECK), "--pipe-config", str(PIPE_CONFIG), "--top-config", str(TOP_CONFIG),
               "--pipe-lef", str(pipe_lef), "--pipe-def", str(pipe_def), "--top-def", str(top_def)]
    return subprocess.run(command, capture_output=True, text=True)


def clock_rows(result):
    return [line for line in result.stdout.splitlines() if "spare flop clocks" in line]


def free_clock_flop(text):
    """C's partition with its first spare flop taken off its gate and put on the net of the clk port."""
    flop = re.search(r"^\s*-\s+(spare_c\d+r\d+_flop)\s", text, re.M)[1]
    nets = text[text.index("\nNETS "):]
    clock = re.search(r"^\s*-\s+(\S+)\s[^;]*?\(\s*PIN\s+clk\s*\)", nets, re.M | re.S)[1]
    pin = f"( {flop} CLK )"
    if text.count(pin) != 1:
        raise SystemExit(f"gated spares test: {pin} found {text.count(pin)} times")
    text = text.replace(pin, "")
    start = text.index(f"\n    - {clock} ", text.index("\nNETS "))
    end = start + len(f"\n    - {clock} ")
    return flop, text[:end] + pin + " " + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-def", default=ROOT / "build/tmu_pipe_c/gpl.def")
    parser.add_argument("--top-def", default=ROOT / "build/loach_tmu_c/place.def")
    parser.add_argument("--pipe-lef", default=ROOT / "build/tmu_pipe_c/tmu_pipe.lef")
    parser.add_argument("--b0-pipe-def", default=ROOT / "build/tmu_pipe_b0/gpl.def")
    parser.add_argument("--b0-top-def", default=ROOT / "build/loach_tmu_b0/place.def")
    parser.add_argument("--b0-pipe-lef", default=ROOT / "build/tmu_pipe_b0/tmu_pipe.lef")
    arguments = parser.parse_args()
    for path in vars(arguments).values():
        if not Path(path).exists():
            print(f"gated spares test: FAIL {path} is missing")
            return 1

    failures = 0
    good = check(arguments.pipe_def, arguments.top_def, arguments.pipe_lef)
    print("revision C as placed:")
    print("\n".join(clock_rows(good)))
    if good.returncode != 0 or len(clock_rows(good)) != 2:
        print("\n".join(line for line in good.stdout.splitlines() if line.startswith("FAIL")))
        print("gated spares test: FAIL the check did not pass revision C")
        failures += 1

    bad = check(arguments.b0_pipe_def, arguments.b0_top_def, arguments.b0_pipe_lef)
    rows = [line for line in clock_rows(bad) if line.startswith("FAIL")]
    print("revision B0 with C's settings:", "fails as it must" if bad.returncode and len(rows) == 2 else "NOT caught")
    failures += not (bad.returncode and len(rows) == 2)

    with tempfile.TemporaryDirectory() as folder:
        flop, text = free_clock_flop(Path(arguments.pipe_def).read_text())
        path = Path(folder) / "free_clock.def"
        path.write_text(text)
        bad = check(path, arguments.top_def, arguments.pipe_lef)
        rows = [line for line in clock_rows(bad) if line.startswith("FAIL")]
        print(f"{flop} on the clk net:", "fails as it must" if bad.returncode and rows else "NOT caught")
        print("\n".join(rows))
        failures += not (bad.returncode and rows)

    print(f"gated spares test: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
