#!/usr/bin/env python3
"""The clock arrival script must time every register, clock gate and macro clock pin of a routed level, and fail on
parasitics of another layout and on a clock that the constraints lack."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/clock_arrival.tcl"


def run(timer, folder, name, settings):
    out = folder / f"{name}.arrival"
    out.unlink(missing_ok=True)
    env = dict(os.environ, ARRIVAL_OUT=str(out), **settings)
    result = subprocess.run([*shlex.split(timer), str(SCRIPT)], env=env, capture_output=True, text=True, timeout=900)
    return result, out


def judge(name, result, out, expect):
    output = result.stdout + result.stderr
    faults = []
    if expect is None:
        text = out.read_text() if out.is_file() else ""
        kinds = re.findall(r"^pin (register|gate|macro) \S+ \^ \S+ \S+$", text, re.M)
        end = re.search(r"^end (\d+)$", text, re.M)
        if result.returncode != 0 or not end:
            faults.append(f"exit {result.returncode} without a whole arrival file")
        elif not {"register", "gate", "macro"} <= set(kinds):
            faults.append("no arrival of a register, a clock gate and a macro")
        elif int(end[1]) != len(re.findall(r"^pin ", text, re.M)):
            faults.append(f"end {end[1]} does not count the pins")
    elif result.returncode == 0 or expect not in output or out.exists():
        faults.append(f"exit {result.returncode}, not a failure naming '{expect}'")
    last = [line for line in output.splitlines() if line.strip()]
    print(f"{'WRONG' if faults else 'ok':5} {'pass' if expect is None else 'fail'} {name}: exit {result.returncode}, "
          f"{last[-1] if last else 'no output'}")
    for fault in faults:
        print(f"      {fault}")
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the static timer")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--other-spef", required=True, help="parasitics of another layout")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    settings = {"ARRIVAL_LEFS": " ".join(args.lef), "ARRIVAL_LIBS": " ".join(args.lib), "ARRIVAL_DEF": args.def_file,
                "ARRIVAL_SDC": args.sdc, "ARRIVAL_SPEF": args.spef, "ARRIVAL_CLOCK": "clk", "ARRIVAL_CORNER": "slow"}
    cases = {
        "own": ({}, None),
        "other_spef": ({"ARRIVAL_SPEF": args.other_spef}, "connected drivers without parasitics"),
        "other_clock": ({"ARRIVAL_CLOCK": "clk_absent"}, "the constraints define no clock clk_absent"),
    }
    results = []
    for name, (change, expect) in cases.items():
        result, out = run(args.timer, folder, name, {**settings, **change})
        results.append(judge(name, result, out, expect))
    print(f"clock arrival test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
