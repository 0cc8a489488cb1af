#!/usr/bin/env python3
"""Compare the pixels of two recordings of the same bench runs, in order and without their cycles."""

import argparse
import re
import sys
from pathlib import Path

MAGIC = "# loach_tmu pixel trace 1"
UNIT_COLUMNS = "# unit cycle keep:2 err:2 data:64"
PIPE_COLUMNS = "# pipe cycle lane:1 last:1 err:1 data:32"
UNIT_FIELDS = (("keep", 1), ("err", 1), ("data", 16))
PIPE_FIELDS = (("lane", 1), ("last", 1), ("err", 1), ("data", 8))
DIGITS = re.compile(r"^[0-9a-fxz]+$")

# The bench checks each pipe's line reads only after every expected beat is
# out and 64 quiet cycles have passed, so a run stopped there holds all its
# pixels. Any other failure can stop a run before its last pixel.
FILL_CHECK = re.compile(r"BENCH FAIL pipe \d+ made \d+ line reads, expected \d+")


class PixelError(Exception):
    pass


class Recording:
    """One run of one side: its bench verdict and its streams of pixels."""

    def __init__(self, folder, run, label):
        self.label = f"{label} {run}"
        self.path = folder / f"{run}.pixels"
        self.verdict, self.failure = self.read_bench(folder / f"{run}.bench")
        self.pipes = None
        self.streams = {}
        self.whole = False
        self.read()

    def fail(self, text):
        raise PixelError(f"{self.label}: {text}")

    def read_bench(self, path):
        if not path.is_file():
            self.fail(f"bench verdict {path} is missing")
        lines = path.read_text().splitlines()
        if not lines or not re.fullmatch(r"exit -?\d+", lines[-1]):
            self.fail(f"bench verdict {path} does not end in its exit status")
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            return "fail", failures[0]
        if lines[-1] == "exit 0" and "BENCH PASS" in lines:
            return "pass", ""
        return "fail", f"no BENCH PASS, {lines[-1]}"

    def read(self):
        if not self.path.is_file():
            self.fail(f"pixel trace {self.path} is missing")
        text = self.path.read_text()
        if not text:
            self.fail(f"pixel trace {self.path} is empty")
        if not text.endswith("\n"):
            self.fail(f"{self.path} ends in the middle of a line")
        lines = text.splitlines()
        if len(lines) < 5 or lines[0] != MAGIC or not lines[1].startswith("# scope ") \
                or lines[3] != UNIT_COLUMNS or lines[4] != PIPE_COLUMNS:
            self.fail(f"{self.path} does not open with the pixel trace's header")
        match = re.fullmatch(r"# pipes ([1-9]\d*)", lines[2])
        if not match:
            self.fail(f"{self.path} line 3: unparsed {lines[2]!r}")
        self.pipes = int(match.group(1))
        self.streams = {"unit": []} | {f"pipe{p}": [] for p in range(self.pipes)}
        last_cycle = 0
        for number, line in enumerate(lines[5:], start=6):
            where = f"{self.path} line {number}"
            if self.whole:
                self.fail(f"{where}: line after the end line: {line[:80]!r}")
            if line.startswith("# end "):
                match = re.fullmatch(r"# end cycles=(\d+)", line)
                if not match or int(match.group(1)) <= last_cycle:
                    self.fail(f"{where}: unparsed end line {line!r}")
                self.whole = True
                continue
            fields = line.split(" ")
            stream = fields[0]
            if stream not in self.streams:
                self.fail(f"{where}: unknown stream in {line[:80]!r}")
            layout = UNIT_FIELDS if stream == "unit" else PIPE_FIELDS
            if len(fields) != 2 + len(layout):
                self.fail(f"{where}: {len(fields)} fields where {2 + len(layout)} are due: {line[:80]!r}")
            if not fields[1].isdigit() or int(fields[1]) < last_cycle:
                self.fail(f"{where}: cycle {fields[1]!r} after cycle {last_cycle}")
            last_cycle = int(fields[1])
            for (name, digits), value in zip(layout, fields[2:]):
                if len(value) != digits or not DIGITS.match(value):
                    self.fail(f"{where}: {name}={value!r} is not {digits} hex digits")
            self.streams[stream].append((last_cycle, tuple(fields[2:])))


def show(stream, pixel):
    names = UNIT_FIELDS if stream == "unit" else PIPE_FIELDS
    return " ".join(f"{name}={value}" for (name, _), value in zip(names, pixel[1]))


def compare_run(folder_a, folder_b, run):
    a = Recording(folder_a, run, "A")
    b = Recording(folder_b, run, "B")

    # A is the tree on its own cases and must pass its bench
    if a.verdict != "pass":
        raise PixelError(f"A {run}: the bench failed ({a.failure})")
    if not a.whole:
        raise PixelError(f"A {run}: {a.path} has no end line although the bench passed")
    if b.verdict == "pass":
        if not b.whole:
            raise PixelError(f"B {run}: {b.path} has no end line although the bench passed")
        note = "bench passes"
    elif FILL_CHECK.fullmatch(b.failure):
        note = "bench fails on the fill count only"
    else:
        raise PixelError(f"B {run}: the bench stopped the run before its end ({b.failure}), so its pixels are cut short")
    if a.pipes != b.pipes:
        raise PixelError(f"{run}: A has {a.pipes} pipes and B {b.pipes}")

    counts = []
    for stream in a.streams:
        pixels_a, pixels_b = a.streams[stream], b.streams[stream]
        if not pixels_a:
            raise PixelError(f"A {run}: stream {stream} holds no pixel, so there is nothing to compare")
        for index, (pixel_a, pixel_b) in enumerate(zip(pixels_a, pixels_b)):
            if pixel_a[1] != pixel_b[1]:
                raise PixelError(f"{run} {stream} pixel {index}: A {show(stream, pixel_a)} (cycle {pixel_a[0]}), "
                                 f"B {show(stream, pixel_b)} (cycle {pixel_b[0]})")
        if len(pixels_a) != len(pixels_b):
            shorter, longer, pixels = ("B", "A", pixels_a) if len(pixels_b) < len(pixels_a) else ("A", "B", pixels_b)
            index = min(len(pixels_a), len(pixels_b))
            raise PixelError(f"{run} {stream}: A has {len(pixels_a)} pixels and B {len(pixels_b)}; {shorter} ends "
                             f"before {longer}'s pixel {index}, {show(stream, pixels[index])} (cycle {pixels[index][0]})")
        counts.append(f"{stream} {len(pixels_a)}")
    return "  ".join(counts), note


def run_list(folder, label):
    manifest = folder / "runs.txt"
    if not manifest.is_file():
        raise PixelError(f"{label}: {manifest} is missing")
    runs = [line.strip() for line in manifest.read_text().splitlines() if line.strip()]
    if not runs:
        raise PixelError(f"{label}: {manifest} lists no run")
    if len(set(runs)) != len(runs):
        raise PixelError(f"{label}: {manifest} lists a run twice")
    stray = sorted(set(path.name[:-len(".pixels")] for path in folder.glob("*.pixels")) - set(runs))
    if stray:
        raise PixelError(f"{label}: pixel traces of runs that {manifest} does not list: {', '.join(stray)}")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a", type=Path, help="recording of a tree on its own cases, whose bench must pass")
    parser.add_argument("b", type=Path, help="recording of the other tree on the same cases")
    parser.add_argument("--summary", type=Path, help="write the per-run lines here as well")
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        runs = run_list(args.a, "A")
        if run_list(args.b, "B") != runs:
            raise PixelError(f"different run lists: A {runs}, B {run_list(args.b, 'B')}")
    except PixelError as problem:
        print(f"PIXELS FAIL {problem}")
        print(f"  A = {args.a}\n  B = {args.b}")
        return 1
    for run in runs:
        try:
            counts, note = compare_run(args.a, args.b, run)
            line = f"EQUAL  {run:22s} {counts}  (B: {note})"
        except PixelError as problem:
            line = f"PIXELS FAIL {problem}"
            failed += 1
        print(line, flush=True)
        lines.append(line)
    summary = f"{len(runs) - failed} of {len(runs)} runs give the same pixels in each pipe and at the unit's output"
    print(summary)
    if failed:
        print(f"  A = {args.a}\n  B = {args.b}")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines + [summary]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
