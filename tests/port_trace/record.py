#!/usr/bin/env python3
"""Record the port trace of loach_tmu in every locked bench run of a source tree."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODULE = HERE / "loach_port_trace.sv"
PIXEL_MODULE = HERE / "loach_pixel_trace.sv"
VICTIM_CHECK = HERE.parent / "victim_order" / "victim_check.sv"
TOP = "loach_tmu_tb"


def run_name(plusargs):
    """tb/run.sh's name of a run: leading + dropped, ' +' turned into ','."""
    return re.sub(r" \+", ",", re.sub(r"^\+", "", plusargs))


def macro_models(src):
    """The macro models that the tree's tb/run.sh compiles, in its order."""
    names = re.findall(r'^\s*echo\s+"\$sram/([A-Za-z0-9_]+\.v)"', (src / "tb" / "run.sh").read_text(), re.M)
    if not names:
        raise SystemExit(f"FAIL no macro model named in {src / 'tb' / 'run.sh'}")
    return names


def file_list(src, pixels=False):
    """The file list of tb/run.sh, in its order, then the trace modules and the victim order check."""
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    # bash sorts its globs by the collation of the locale; the names here are
    # lower case ASCII with underscores, which C order sorts the same way
    rtl = sorted(p.name for p in (src / "rtl").glob("*.sv"))
    tb = sorted(p.name for p in (src / "tb").glob("*.sv"))
    cells = sorted(p.name for p in (src / "tb" / "cells").glob("*.v"))
    lines = ["+define+FUNCTIONAL", "rtl/tmu_pkg.sv"]
    lines += [f"rtl/{name}" for name in rtl if name != "tmu_pkg.sv"]
    lines += [f"{sram}/{name}" for name in macro_models(src)]
    lines += [f"tb/cells/{name}" for name in cells]
    lines += ["tb/tmu_tb_pkg.sv"] + [f"tb/{name}" for name in tb if name != "tmu_tb_pkg.sv"]
    lines += [str(MODULE)] + ([str(PIXEL_MODULE)] if pixels else []) + [str(VICTIM_CHECK)]
    return lines


def build(src, build_dir, jobs, pixels, slots):
    (build_dir / "logs").mkdir(parents=True, exist_ok=True)
    files = build_dir / "files.f"
    files.write_text("\n".join(file_list(src, pixels)) + "\n")
    log = build_dir / "logs" / "build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", TOP,
               f"+define+VICTIM_SLOTS={slots}",
               "-f", str(files), "-Mdir", str(build_dir / "verilator"), "-j", str(jobs)]
    print(f"building {src} in {build_dir / 'verilator'}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=src, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:20]
        print("\n".join(errors))
        print(f"FAIL build, see {log}")
        return None
    return build_dir / "verilator" / f"V{TOP}"


def trace_counts(path):
    """Lines and transfers (frag, pix, ar, r) of a trace, or None if it has no end line."""
    columns = None
    counts = {"frag": 0, "pix": 0, "ar": 0, "r": 0}
    pairs = {"frag": ("frag_valid", "frag_ready"), "pix": ("pix_valid", "pix_ready"),
             "ar": ("m_axi_arvalid", "m_axi_arready"), "r": ("m_axi_rvalid", "m_axi_rready")}
    lines = 0
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("# columns "):
                columns = [field.split(":")[0] for field in line.split()[2:]]
                index = {name: columns.index(name) for name in columns}
            elif line.startswith("# end "):
                ended = True
            elif not line.startswith("#") and columns:
                values = line.split()
                lines += 1
                for key, (valid, ready) in pairs.items():
                    if values[index[valid]] == "1" and values[index[ready]] == "1":
                        counts[key] += 1
    return (lines, counts) if ended else None


def unit_beats(path):
    """Output beats of a pixel trace, or None if it has no end line."""
    beats = 0
    ended = False
    with open(path) as handle:
        for line in handle:
            beats += line.startswith("unit ")
            ended = ended or line.startswith("# end ")
    return beats if ended else None


def run_one(binary, src, out, log_dir, plusargs, period, extra, pixels):
    name = run_name(plusargs)
    trace = out / f"{name}.trace"
    pixel_trace = out / f"{name}.pixels"
    for old in (trace, pixel_trace):
        if old.exists():
            old.unlink()
    log = log_dir / f"verilator.{name}.log"
    args = plusargs.split() + shlex.split(extra) + [f"+period_ns={period}", f"+port_trace={trace}"]
    if pixels:
        args.append(f"+pixel_trace={pixel_trace}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run([str(binary)] + args, cwd=src, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = log.read_text()
    body = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = status == 0 and body and body[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    problems = []
    if not passed:
        first = next((line for line in body if re.search(r"BENCH FAIL|%Error|Error", line)), body[-1] if body else "")
        problems.append(f"bench exit {status}: {first}")
    if pixels:
        # the bench's own words, for the pixel comparison to judge a run cut short
        verdict = [line for line in body if line.startswith("BENCH ")]
        (out / f"{name}.bench").write_text("".join(f"{line}\n" for line in verdict) + f"exit {status}\n")
    counted = trace_counts(trace) if trace.exists() else None
    if counted is None:
        problems.append("trace missing or without its end line")
    # a trace sampled at the wrong moment shows in its transfer counts
    summary = re.search(r"BENCH SUMMARY .*beats_in=(\d+) beats_out=(\d+) reads=(\d+)/(\d+)/(\d+)/(\d+) cycles=(\d+)", text)
    if passed and counted and summary:
        lines, counts = counted
        beats_in, beats_out = int(summary.group(1)), int(summary.group(2))
        reads = sum(int(summary.group(k)) for k in range(3, 7))
        if (counts["frag"], counts["pix"], counts["ar"]) != (beats_in, beats_out, reads):
            problems.append(f"trace counts frag {counts['frag']} pix {counts['pix']} ar {counts['ar']} "
                            f"against the bench's beats_in {beats_in} beats_out {beats_out} reads {reads}")
        if pixels:
            beats = unit_beats(pixel_trace) if pixel_trace.exists() else None
            if beats != beats_out:
                problems.append(f"pixel trace holds {beats} output beats against the bench's beats_out {beats_out}")
    elif passed:
        problems.append("no BENCH SUMMARY line")
    detail = ""
    if counted:
        lines, counts = counted
        detail = f"cycles {lines}  " + " ".join(f"{key} {value}" for key, value in counts.items())
    return name, passed, problems, seconds, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("src", type=Path, help="source tree: rtl/ tb/ tests/ design.json")
    parser.add_argument("out", type=Path, help="folder for the traces, runs.txt and bench.txt")
    parser.add_argument("--build", type=Path, required=True, help="own build folder")
    parser.add_argument("--runs", nargs="*", help="plusarg sets instead of design.json's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--victim-slots", type=int, default=16, choices=(16, 32),
                        help="slots of the victim order check, the cache lines of the tree's pipe")
    parser.add_argument("--pixel-trace", action="store_true",
                        help="also write NAME.pixels (pixels of each pipe and of the unit) and NAME.bench")
    args = parser.parse_args()

    src = args.src.resolve()
    out = args.out.resolve()
    build_dir = args.build.resolve()
    design = json.loads((src / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = args.runs if args.runs else design["bench"]["plusargs"]
    names = [run_name(run) for run in runs]
    if len(set(names)) != len(names):
        print("FAIL two runs share a name")
        return 1

    binary = build(src, build_dir, args.jobs, args.pixel_trace, args.victim_slots)
    if binary is None:
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for pattern in ("*.trace", "*.pixels", "*.bench"):
        for old in out.glob(pattern):
            old.unlink()
    (out / "runs.txt").write_text("".join(f"{name}\n" for name in names))

    extra = os.environ.get("RUN_ARGS", "")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(binary, src, out, build_dir / "logs", run, period, extra,
                                                    args.pixel_trace), runs))

    failed = 0
    report = []
    for name, passed, problems, seconds, detail in results:
        verdict = "PASS" if passed and not problems else "FAIL"
        failed += verdict == "FAIL"
        line = f"{verdict}  {name:22s} {seconds:6.1f} s  {detail}"
        if problems:
            line += "  " + "; ".join(problems)
        print(line)
        report.append(line)
    (out / "bench.txt").write_text("\n".join(report) + "\n")
    print(f"{len(runs) - failed} of {len(runs)} runs recorded with the bench passing, traces in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
