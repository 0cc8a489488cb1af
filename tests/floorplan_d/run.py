#!/usr/bin/env python3
"""D's floorplan generator must give C's die and feed points from C's partition outline, and must fail on a
missing or unreadable abstract, on partitions that leave no spine, and with --check on outputs that are missing
or were written for another outline."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/loach_tmu_d/floorplan.py"


def abstract(folder, name, size):
    path = Path(folder) / name
    text = "VERSION 5.8 ;\nMACRO tmu_pipe\n  CLASS BLOCK ;\n"
    if size:
        text += f"  SIZE {size[0]:.2f} BY {size[1]:.2f} ;\n"
    path.write_text(text + "END tmu_pipe\n\nEND LIBRARY\n")
    return path


def run(lef, output, sources, check=False):
    command = [sys.executable, str(SCRIPT), "--lef", str(lef), "--output", str(output), "--sources", str(sources)]
    if check:
        command.append("--check")
    return subprocess.run(command, capture_output=True, text=True)


def body(path):
    return Path(path).read_text().split("\n", 1)[1]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        settings = Path(folder) / "floorplan.mk"
        sources = Path(folder) / "power.toml"
        c_outline = abstract(folder, "c.lef", (827.04, 752.22))
        d_outline = abstract(folder, "d.lef", (940.32, 888.30))

        # C's partition gives C's die and feed points, headers aside
        result = run(c_outline, settings, sources)
        if result.returncode != 0:
            failures.append(f"C's outline: exit {result.returncode}: {result.stderr.strip()}")
        elif body(settings) != body(ROOT / "flow/loach_tmu/floorplan.mk") \
                or body(sources) != body(ROOT / "signoff/loach_tmu.power.toml"):
            failures.append("C's outline: settings or feed points differ from C's")
        elif run(c_outline, settings, sources, check=True).returncode != 0:
            failures.append("C's outline: --check fails on the outputs that it has just written")

        bad = {
            "missing abstract": (Path(folder) / "none.lef", False),
            "abstract without SIZE": (abstract(folder, "nosize.lef", None), False),
            "partitions that leave no spine": (abstract(folder, "wide.lef", (2000.16, 500.22)), False),
            "--check on outputs of another outline": (d_outline, True),
        }
        for name, (lef, check) in bad.items():
            result = run(lef, settings, sources, check=check)
            print(f"{name}: exit {result.returncode}: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ''}")
            if result.returncode == 0:
                failures.append(f"{name}: passed")

        settings.unlink()
        result = run(d_outline, settings, sources, check=True)
        print(f"--check with the settings missing: exit {result.returncode}")
        if result.returncode == 0 or settings.exists():
            failures.append("--check with the settings missing: passed or wrote them")

    for failure in failures:
        print(f"FAIL {failure}")
    passed = 6 - len(failures)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
