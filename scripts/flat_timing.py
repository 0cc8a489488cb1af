#!/usr/bin/env python3
"""Flat timing of a top with its blocks' netlists and parasitics, one session for each mode and corner."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script given last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="blocks' netlists first, then the top's")
    parser.add_argument("--blocks", required=True, help="block instances, comma separated")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB[,LIB]")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE", help="the top's parasitics")
    parser.add_argument("--block-spef", action="append", required=True, metavar="CORNER=FILE",
                        help="parasitics of the block, read for each instance")
    parser.add_argument("--estimated", action="store_true",
                        help="parasitics estimated from placement, with ideal clocks since there is no tree")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the top alone")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def fail(message):
    print(f"flat_timing: FAIL {message}")
    sys.exit(1)


def pairs(entries, what):
    found = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if not name or not value:
            fail(f"cannot read {what} '{entry}'")
        found[name] = value
    return found


def number(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{where}: no line matches '{pattern}' in the log")
    return float(match.group(1))


def report_paths(text):
    """(set, check, slack, startpoint, endpoint, group) of each reported path."""
    paths = []
    sections = re.split(r"^FLAT paths (\w+) (\w+)\n", text.split("FLAT paths end")[0], flags=re.M)
    for which, kind, part in zip(sections[1::3], sections[2::3], sections[3::3]):
        for block in part.split("Startpoint: ")[1:]:
            start = block.split()[0]
            end = re.search(r"Endpoint: (\S+)", block)
            slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
            group = re.search(r"Path Group: (\S+)", block)
            if not end or not slack:
                fail(f"cannot read a path that starts at {start}")
            paths.append((which, kind, float(slack.group(1)), start, end.group(1), group.group(1) if group else "?"))
    if not any(path[0] == "worst" for path in paths):
        fail("the session reported no worst path")
    return paths


def session(arguments, mode, sdc, corner, libs, spef, block_spef, folder):
    blocks = [name for name in arguments.blocks.split(",") if name]
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       FLAT_LIBS=" ".join(libs.split(",")),
                       FLAT_NETLISTS=" ".join(arguments.netlists),
                       FLAT_TOP=arguments.top,
                       FLAT_SPEF=spef,
                       FLAT_BLOCK_SPEF=" ".join(f"{block} {block_spef}" for block in blocks),
                       FLAT_BLOCKS=" ".join(blocks),
                       FLAT_SDC=sdc,
                       FLAT_PROPAGATED="0" if arguments.estimated else "1")
    log_path = folder / f"{mode}.{corner}.log"
    command = shlex.split(arguments.layout) + [str(SCRIPT)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{mode} at {corner}: the session timed out after {arguments.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"{mode} at {corner}: the layout tool could not start ({error})")
    text = log_path.read_text(errors="replace")
    where = f"{mode} at {corner} ({log_path})"
    if result.returncode != 0 or "FLAT paths end" not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        fail(f"{where}: the session ended with exit {result.returncode} before its last report: {tail}")
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR|Error:", line)]
    if errors:
        fail(f"{where}: {errors[0]}")
    unannotated = re.search(r"(\d+) nets have no parasitics", text)
    return {
        "setup": number(r"^worst slack max (\S+)", text, where),
        "hold": number(r"^worst slack min (\S+)", text, where),
        "setup_tns": number(r"^tns max (\S+)", text, where),
        "hold_tns": number(r"^tns min (\S+)", text, where),
        "unannotated": int(unannotated.group(1)) if unannotated else 0,
        "unknown_pins": unknown_pins(text),
        "paths": report_paths(text),
    }


def unknown_pins(text):
    """Warnings of SPEF pins that the netlist lacks; the count stops at the tool's message limit."""
    count = len(re.findall(r"^\[WARNING STA-1647\] (?!message limit)", text, re.M))
    return f"{count}+" if re.search(r"^\[WARNING STA-1647\] message limit", text, re.M) else str(count)


def signoff_figures(path):
    """Sign-off's slack of the top alone, or the reason why there is none."""
    if not path:
        return None, "no sign-off report was given"
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        # a whole run keeps each figure with its record, an early one the bare number
        values = {kind: figures[f"{kind}_slack_ns"] for kind in ("setup", "hold")}
        return {kind: float(value["value"] if isinstance(value, dict) else value)
                for kind, value in values.items()}, None
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"sign-off's slack of the top cannot be read from {path} ({error})"


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    modes = pairs(arguments.mode, "mode")
    corners = pairs(arguments.corner, "corner")
    spefs = pairs(arguments.spef, "SPEF")
    block_spefs = pairs(arguments.block_spef, "block SPEF")
    needed = [*arguments.netlists, *modes.values(), *spefs.values(), *block_spefs.values(),
              *(lib for libs in corners.values() for lib in libs.split(","))]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    for corner in corners:
        if corner not in spefs or corner not in block_spefs:
            fail(f"no parasitics given for the {corner} corner")
    if arguments.estimated:
        reference, missing_reference = None, "not compared, since estimated parasitics have no sign-off counterpart"
    else:
        reference, missing_reference = signoff_figures(arguments.signoff_report)

    results = {}
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            results[(mode, corner)] = session(arguments, mode, sdc, corner, libs, spefs[corner],
                                              block_spefs[corner], folder)
            result = results[(mode, corner)]
            print(f"flat_timing: {mode} {corner}: setup {result['setup']:+.3f} ns, hold {result['hold']:+.3f} ns")

    # summary
    if arguments.estimated:
        basis = "ESTIMATED from placement, ideal clocks: not a sign-off figure"
    else:
        basis = "extracted parasitics, propagated clocks"
    lines = [f"Flat timing of {arguments.top} with {arguments.blocks.replace(',', ', ')}", f"parasitics: {basis}"]
    lines += [f"  {corner}: {spefs[corner]}, blocks {block_spefs[corner]}" for corner in corners]
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup ns':>9} {'setup TNS':>10} {'hold ns':>9} {'hold TNS':>9} "
                 f"{'nets without RC':>16} {'SPEF pins not in netlist':>25}")
    for (mode, corner), result in results.items():
        lines.append(f"{mode:6} {corner:6} {result['setup']:>9.3f} {result['setup_tns']:>10.3f} "
                     f"{result['hold']:>9.3f} {result['hold_tns']:>9.3f} {result['unannotated']:>16} "
                     f"{result['unknown_pins']:>25}")
    if any(result["unknown_pins"] != "0" for result in results.values()):
        lines += ["", "A SPEF pin that the netlist lacks belongs to a cell that the netlist leaves out, such as an",
                  "antenna diode, so its load is missing from the timing above."]
    setup = min(result["setup"] for result in results.values())
    hold = min(result["hold"] for result in results.values())
    lines += ["", "Against sign-off of the top alone, with the partition as its timing views:", ""]
    if reference:
        lines.append(f"{'':8} {'flat':>8} {'sign-off':>9} {'flat - sign-off':>16}")
        for kind, flat in (("setup", setup), ("hold", hold)):
            lines.append(f"{kind:8} {flat:>8.3f} {reference[kind]:>9.3f} {flat - reference[kind]:>16.3f}")
    else:
        lines.append(missing_reference)
    for which, title in (("worst", "Worst path of each mode and corner:"),
                         ("crossing", "Worst paths across the partition boundary:")):
        lines += ["", title, ""]
        lines.append(f"{'check':6} {'mode':6} {'corner':6} {'group':12} {'slack ns':>9}  startpoint -> endpoint")
        for (mode, corner), result in results.items():
            for kind in ("setup", "hold"):
                paths = sorted((path for path in result["paths"] if path[:2] == (which, kind)), key=lambda path: path[2])
                for _, _, slack, start, end, group in paths[:3]:
                    lines.append(f"{kind:6} {mode:6} {corner:6} {group:12} {slack:>9.3f}  {start} -> {end}")
    summary = pathlib.Path(arguments.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")

    misses = [f"{kind} slack {result[kind]:.3f} ns in {mode} at {corner}"
              for (mode, corner), result in results.items() for kind in ("setup", "hold") if result[kind] < 0]
    label = " (estimated)" if arguments.estimated else ""
    if misses:
        fail(f"negative {misses[0]}" + (f", and {len(misses) - 1} more" if len(misses) > 1 else "")
             + f"{label}, see {summary}")
    if not arguments.estimated and reference is None:
        fail(f"{missing_reference}; the flat slack is setup {setup:+.3f} ns, hold {hold:+.3f} ns")
    print(f"flat_timing: PASS{label} setup {setup:+.3f} ns, hold {hold:+.3f} ns over "
          f"{len(modes)} modes and {len(corners)} corners, see {summary}")


if __name__ == "__main__":
    main()
