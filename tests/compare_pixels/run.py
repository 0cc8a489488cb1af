#!/usr/bin/env python3
"""scripts/compare_pixels.py on real recordings of one tree and on copies changed in one way each."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "compare_pixels.py"
RECORD = ROOT / "tests" / "port_trace" / "record.py"
RUN = "+test=random +seed=1"
NAME = "test=random,seed=1"
CASE = "random"
FILLS, EXPECT = "8", "4"


def flip(value, bit=0):
    """The hex value with one bit of its lowest digit inverted."""
    return value[:-1] + f"{int(value[-1], 16) ^ (1 << bit):x}"


class Pixels:
    """A pixel trace as header lines, transfer lines (split) and its end line."""

    def __init__(self, path):
        lines = path.read_text().splitlines()
        self.header = lines[:5]
        self.rows = [line.split(" ") for line in lines[5:] if not line.startswith("# end ")]
        self.end = lines[-1]
        assert self.end.startswith("# end "), f"{path} must be whole"

    def copy(self):
        other = object.__new__(Pixels)
        other.header = list(self.header)
        other.rows = [list(row) for row in self.rows]
        other.end = self.end
        return other

    def find(self, stream, nth=0):
        """Row index of the nth transfer of a stream, counted from the end when nth is negative."""
        rows = [index for index, row in enumerate(self.rows) if row[0] == stream]
        return rows[nth]

    def text(self, end=True):
        lines = self.header + [" ".join(row) for row in self.rows] + ([self.end] if end else [])
        return "\n".join(lines) + "\n"


def edited_tree(src, folder, kind, change):
    """A copy of src whose case has the first record of a kind changed, for a run the bench stops."""
    tree = folder / "src"
    shutil.copytree(src, tree, ignore=shutil.ignore_patterns("__pycache__"))
    path = tree / "tests" / "cases" / f"{CASE}.hex"
    lines = path.read_text().splitlines()
    records = [index for index, line in enumerate(lines) if line.startswith(kind)]
    if not records:
        raise SystemExit(f"compare_pixels test: FAIL {path} holds no record of kind {kind}")
    index = records[len(records) // 2] if kind == EXPECT else records[0]
    lines[index] = change(lines[index])
    path.write_text("\n".join(lines) + "\n")
    return tree


def record(tree, folder, jobs):
    command = [sys.executable, str(RECORD), str(tree), str(folder / "pixels"), "--build", str(folder / "build"),
               "--jobs", str(jobs), "--pixel-trace", "--runs", RUN]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, folder / "pixels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("src", type=Path, help="source tree whose bench passes its own random case")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    src = args.src.resolve()
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # real runs: the tree as it is, one stopped at the fill count, one stopped on a pixel
    status, own = record(src, work / "own", args.jobs)
    if status != 0:
        print(f"compare_pixels test: FAIL the tree's own run does not pass, see {own / 'bench.txt'}")
        return 1

    def one_more_fill(line):
        value = int(line, 16) + (1 << 16)
        return f"{value:040x}"

    def data_bit(line):
        return flip(line)

    status_fills, fills = record(edited_tree(src, work / "fills", FILLS, one_more_fill), work / "fills", args.jobs)
    status_beat, beat = record(edited_tree(src, work / "beat", EXPECT, data_bit), work / "beat", args.jobs)
    fills_bench = (fills / f"{NAME}.bench").read_text() if (fills / f"{NAME}.bench").exists() else ""
    beat_bench = (beat / f"{NAME}.bench").read_text() if (beat / f"{NAME}.bench").exists() else ""
    if status_fills == 0 or "line reads, expected" not in fills_bench \
            or "# end " in (fills / f"{NAME}.pixels").read_text():
        print(f"compare_pixels test: FAIL one more fill in the case did not stop the bench at its fill count "
              f"without an end line: {fills_bench.strip()!r}")
        return 1
    if status_beat == 0 or "expected keep=" not in beat_bench:
        print(f"compare_pixels test: FAIL a changed pixel in the case did not stop the bench: {beat_bench.strip()!r}")
        return 1

    real = Pixels(own / f"{NAME}.pixels")
    cases = []

    def case(name, a, b, expect, *needles):
        cases.append((name, a, b, expect, needles))

    def pair(name, pixels=None, bench=None, a_pixels=None):
        """Folders A and B copied from the own run, B's (or A's) trace or bench replaced."""
        folders = []
        for side, text, verdict in (("a", a_pixels, None), ("b", pixels, bench)):
            folder = work / "cases" / name / side
            shutil.copytree(own, folder)
            if text is not None:
                (folder / f"{NAME}.pixels").write_text(text)
            if verdict is not None:
                (folder / f"{NAME}.bench").write_text(verdict)
            folders.append(folder)
        return folders

    fill_failure = "BENCH FAIL pipe 0 made 31 line reads, expected 32\nexit 1\n"
    pixel_failure = ("BENCH FAIL cycle 900: segment 0 beat 40: expected keep=11 err=00 data=0, "
                     "got keep=11 err=00 data=1\nexit 1\n")

    # real recordings
    case("the tree against itself", own, own, 0)
    case("run stopped at the fill count, every pixel out", own, fills, 0)
    case("run stopped on a changed expected pixel", own, beat, 1, "stopped the run before its end")
    case("A's run stopped at the fill count", fills, own, 1, "A ", "the bench failed")

    # one pixel changed, for the unit's output and for a pipe
    for stream, fields in (("unit", (("data", 4), ("err", 3), ("keep", 2))),
                           ("pipe2", (("data", 5), ("err", 4), ("lane", 2)))):
        row = real.find(stream, 7)
        for name, column in fields:
            changed = real.copy()
            changed.rows[row][column] = flip(changed.rows[row][column])
            case(f"{stream} pixel 7: {name} changed", *pair(f"{stream}_{name}", changed.text()), 1,
                 f"{stream} pixel 7:")

    # two neighbouring pixels that differ swapped, in place of each other's cycle
    for stream in ("unit", "pipe1"):
        rows = [k for k, row in enumerate(real.rows) if row[0] == stream]
        nth = next(n for n in range(len(rows) - 1) if real.rows[rows[n]][2:] != real.rows[rows[n + 1]][2:])
        first, second = rows[nth], rows[nth + 1]
        changed = real.copy()
        changed.rows[first][2:], changed.rows[second][2:] = real.rows[second][2:], real.rows[first][2:]
        case(f"{stream} pixels {nth} and {nth + 1} swapped", *pair(f"{stream}_swap", changed.text()), 1,
             f"{stream} pixel {nth}:")

    # the last pixel dropped, with the bench passing or stopped at the fill count
    for stream in ("unit", "pipe3"):
        shorter = real.copy()
        del shorter.rows[real.find(stream, -1)]
        count = sum(1 for row in real.rows if row[0] == stream)
        case(f"{stream}: last pixel dropped", *pair(f"{stream}_drop", shorter.text()), 1,
             f"{stream}: A has {count} pixels and B {count - 1}")
        case(f"{stream}: last pixel dropped, run stopped at the fill count",
             *pair(f"{stream}_drop_cut", shorter.text(end=False), fill_failure), 1,
             f"{stream}: A has {count} pixels and B {count - 1}")

    # cuts, verdicts and cycles
    case("no end line, run stopped at the fill count", *pair("cut_fill", real.text(end=False), fill_failure), 0)
    case("no end line, bench passed", *pair("cut_pass", real.text(end=False)), 1, "has no end line")
    case("every pixel, run stopped on a pixel", *pair("stopped_whole", real.text(end=False), pixel_failure), 1,
         "stopped the run before its end")
    case("A without its end line", *pair("cut_a", a_pixels=real.text(end=False)), 1, "A ", "has no end line")
    case("bench verdict without its exit status", *pair("bench_exit", bench="BENCH PASS\n"), 1,
         "does not end in its exit status")
    case("bench verdict exit 0 without BENCH PASS", *pair("bench_quiet", bench="exit 0\n"), 1, "no BENCH PASS")
    later = real.copy()
    for row in later.rows:
        row[1] = str(int(row[1]) + 5)
    later.end = f"# end cycles={int(real.end.split('=')[1]) + 5}"
    case("every cycle 5 later", *pair("later", later.text()), 0)

    # traces that cannot be read
    lines = real.text().splitlines(keepends=True)
    case("garbage line", *pair("garbage", "".join(lines[:40] + ["hello world\n"] + lines[40:])), 1,
         "unknown stream")
    broken = real.copy()
    broken.rows[20][-1] = broken.rows[20][-1][1:]
    case("data with a digit missing", *pair("short_field", broken.text()), 1, "is not")
    broken = real.copy()
    broken.rows[20][1] = "3"
    case("cycle out of order", *pair("cycle_order", broken.text()), 1, "after cycle")
    broken = real.copy()
    broken.rows[20][0] = "pipe7"
    case("stream of a fifth pipe", *pair("pipe7", broken.text()), 1, "unknown stream")
    broken = real.copy()
    broken.header[2] = "# pipes 3"
    case("header of three pipes", *pair("pipes3", broken.text()), 1, "unknown stream")
    case("line after the end line", *pair("after_end", real.text() + lines[10]), 1, "after the end line")
    case("trace cut in the middle of a line", *pair("cut_line", real.text()[:-9]), 1, "middle of a line")
    case("empty pixel trace", *pair("empty", ""), 1, "is empty")
    missing = pair("missing")
    (missing[1] / f"{NAME}.pixels").unlink()
    case("pixel trace missing", *missing, 1, "is missing")
    missing = pair("missing_bench")
    (missing[1] / f"{NAME}.bench").unlink()
    case("bench verdict missing", *missing, 1, "is missing")
    other = pair("runs_other")
    (other[1] / "runs.txt").write_text("other\n")
    (other[1] / f"{NAME}.pixels").rename(other[1] / "other.pixels")
    case("B holds another run", *other, 1, "different run lists")
    stray = pair("stray")
    (stray[1] / "stray.pixels").write_text(real.text())
    case("B holds a trace that runs.txt does not list", *stray, 1, "does not list")

    failed = 0
    for name, a, b, expect, needles in cases:
        result = subprocess.run([sys.executable, str(COMPARE), str(a), str(b)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        reason = next((line for line in output.splitlines() if line.startswith("PIXELS FAIL")),
                      output.strip().splitlines()[-1] if output.strip() else "")
        ok = result.returncode == expect and all(needle in output for needle in needles)
        failed += not ok
        print(f"{'ok  ' if ok else 'BAD '} expect {'pass' if expect == 0 else 'fail'}, exit {result.returncode}: {name}")
        print(f"       {reason[:220]}")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
