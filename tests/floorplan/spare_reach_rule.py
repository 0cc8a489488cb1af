#!/usr/bin/env python3
"""D's floorplan check with a spare flop on the wrong side of the reach rule must fail."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/check_floorplan.py"
PIPE_CONFIG = ROOT / "flow/tmu_pipe_d/config.mk"


def check(pipe_def):
    command = [sys.executable, str(CHECK), "--bank-rows", "--pipe-config", str(PIPE_CONFIG), "--pipe-def", str(pipe_def)]
    return subprocess.run(command, capture_output=True, text=True)


def clock_row(result):
    return next((line for line in result.stdout.splitlines() if "spare flop clocks" in line), "")


def net_pins(text):
    """Each net's name and the flops whose CLK pin it holds."""
    nets = text[text.index("\nNETS "):]
    found = {}
    for block in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
        for inst in re.findall(r"\(\s*(\S+)\s+CLK\s*\)", block[2]):
            found[inst] = block[1]
    gated = {name for name, pins in [(m[1], m[2]) for m in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S)]
             if re.search(r"\(\s*\S+\s+GCLK\s*\)", pins)}
    clock = re.search(r"^\s*-\s+(\S+)\s[^;]*?\(\s*PIN\s+clk\s*\)", nets, re.M | re.S)[1]
    return found, gated, clock


def move_pin(text, flop, target):
    pin = f"( {flop} CLK )"
    if text.count(pin) != 1:
        raise SystemExit(f"spare reach rule test: {pin} found {text.count(pin)} times")
    text = text.replace(pin, "")
    start = text.index(f"\n    - {target} ", text.index("\nNETS "))
    end = start + len(f"\n    - {target} ")
    return text[:end] + pin + " " + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-def", default=ROOT / "build/tmu_pipe_d/gpl.def")
    arguments = parser.parse_args()
    if not Path(arguments.pipe_def).exists():
        print(f"spare reach rule test: FAIL {arguments.pipe_def} is missing")
        return 1
    text = Path(arguments.pipe_def).read_text()
    good = check(arguments.pipe_def)
    print("D as placed:", clock_row(good))
    failures = int(not clock_row(good).startswith("pass"))

    clocks, gated, clock = net_pins(text)
    spares = sorted(name for name in clocks if re.fullmatch(r"spare_c\d+r\d+_flop", name))
    free = [name for name in spares if clocks[name] == clock]
    behind = [name for name in spares if clocks[name] in gated]
    if not free or not behind:
        print(f"spare reach rule test: FAIL needs spare flops on both sides, {len(free)} free and {len(behind)} gated")
        return 1

    # a far flop put behind a gate, and a near one put on the free clock
    cases = [(f"{free[0]} behind a gate", move_pin(text, free[0], clocks[behind[0]])),
             (f"{behind[0]} on the free clock", move_pin(text, behind[0], clock))]
    with tempfile.TemporaryDirectory() as folder:
        for name, changed in cases:
            path = Path(folder) / "bad.def"
            path.write_text(changed)
            bad = check(path)
            row = clock_row(bad)
            caught = bad.returncode != 0 and row.startswith("FAIL")
            print(f"{name}:", "fails as it must" if caught else "NOT caught")
            print(row)
            failures += not caught
    print("spare reach rule test:", "PASS" if not failures else f"FAIL, {failures} wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
