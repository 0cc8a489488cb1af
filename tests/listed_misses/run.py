#!/usr/bin/env python3
"""scripts/listed_misses.py on a stand-in check whose rows are given."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/listed_misses.py"


def stand_in(folder, rows, status):
    path = Path(folder) / f"check_{abs(hash((rows, status)))}.py"
    path.write_text(f"import sys\nprint({rows!r})\nsys.exit({status})\n")
    return path


def run(folder, rows, status, misses):
    listed = Path(folder) / "misses.txt"
    listed.write_text(misses)
    result = subprocess.run([sys.executable, str(SCRIPT), "--misses", str(listed), "--",
                             sys.executable, str(stand_in(folder, rows, status))], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()


def main():
    good = "pass  partition  utilization    57.9 %  >= 56\nFAIL  partition  spare share of the cells    3.23 %  2 to 3 %"
    new = good + "\nFAIL  partition  scan chain 0    601 flops  <= 600"
    healed = good.replace("FAIL  partition  spare share", "pass  partition  spare share")
    cases = [
        ("the listed miss alone", good, 1, "partition spare share of the cells\n", 0),
        ("a new failure", new, 1, "partition spare share of the cells\n", 1),
        ("a listed miss that passes", healed, 0, "partition spare share of the cells\n", 1),
        ("a listed row not checked", good, 1, "partition spare share of the cells\ntop die aspect\n", 1),
        ("no row printed", "check crashed", 1, "partition spare share of the cells\n", 1),
        ("exit 0 with a failing row", good, 0, "partition spare share of the cells\n", 1),
        ("an empty list", good, 1, "# nothing\n", 1),
    ]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, rows, status, misses, wanted in cases:
            code, last = run(folder, rows, status, misses)
            good_case = (code == 0) == (wanted == 0)
            wrong += not good_case
            print(f"{'ok' if good_case else 'WRONG':5} {name}: exit {code}, {last}")
    print(f"listed misses test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
