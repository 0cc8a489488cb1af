#!/usr/bin/env python3
"""Flat timing of a top with its blocks' netlists and parasitics, one session for each mode and corner,
against each level's own sign-off."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
KINDS = ("setup", "hold")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script given last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="blocks' netlists first, then the top's")
    parser.add_argument("--blocks", required=True, help="block instances, comma separated")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB[,LIB]")
    parser.add_argument("--signoff-corner", action="append", default=[], metavar="CORNER=NAME",
                        help="sign-off's name of the corner, in its figures and SDC variables")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE", help="the top's parasitics")
    parser.add_argument("--block-spef", action="append", required=True, metavar="CORNER=FILE",
                        help="parasitics of the block, read for each instance")
    parser.add_argument("--estimated", action="store_true",
                        help="parasitics estimated from placement, with ideal clocks since there is no tree")
    parser.add_argument("--level-report", action="append", default=[], metavar="LEVEL=FILE",
                        help="sign-off's report.json of one level alone, the partition first")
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


def report_paths(text, where):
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
                fail(f"{where}: cannot read a path that starts at {start}")
            paths.append((which, kind, float(slack.group(1)), start, end.group(1), group.group(1) if group else "?"))
    if not any(path[0] == "worst" for path in paths):
        fail(f"{where}: the session reported no worst path")
    return paths


def unknown_pins(text):
    """Warnings of SPEF pins that the netlist lacks; the count stops at the tool's message limit."""
    count = len(re.findall(r"^\[WARNING STA-1647\] (?!message limit)", text, re.M))
    return f"{count}+" if re.search(r"^\[WARNING STA-1647\] message limit", text, re.M) else str(count)


def session(arguments, mode, sdc, corner, libs, spef, block_spef, folder, signoff_corner):
    blocks = [name for name in arguments.blocks.split(",") if name]
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       SIGNOFF_CORNER=signoff_corner,
                       SIGNOFF_ROLE=corner,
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
    references = re.findall(r"^FLAT reference (\S+) (\S+)(?: mean (\S+) registers (\d+))?", text, re.M)
    return {
        "log": log_path,
        "setup": number(r"^worst slack max (\S+)", text, where),
        "hold": number(r"^worst slack min (\S+)", text, where),
        "setup_tns": number(r"^tns max (\S+)", text, where),
        "hold_tns": number(r"^tns min (\S+)", text, where),
        "unannotated": int(number(r"^FLAT unannotated open \d+ connected (\d+)", text, where)),
        "open_outputs": int(number(r"^FLAT unannotated open (\d+) connected", text, where)),
        "unknown_pins": unknown_pins(text),
        "references": references,
        "paths": report_paths(text, where),
    }


def level_figures(name, path, modes, corners, signoff_corners):
    """A level's own worst setup and hold by mode and corner, or the reason why there are none."""
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"the figures of {name} cannot be read from {path} ({error})"
    found = {}
    for mode in modes:
        for corner in corners:
            for kind in KINDS:
                key = f"{kind}_slack_{mode}_{signoff_corners.get(corner, corner)}_ns"
                value = figures.get(key)
                # a recorded run keeps each figure with its record, others the bare number
                if isinstance(value, dict):
                    value = value.get("value")
                if not isinstance(value, (int, float)):
                    return None, f"{path} has no figure {key}"
                found[(mode, corner, kind)] = float(value)
    return found, None


def comparison(mode, corner, result, levels):
    """Lines that set the flat slack beside each level's own."""
    names = list(levels)
    lines = [f"{'':6} {'flat':>8} " + " ".join(f"{name:>10}" for name in names) + f" {'flat - lowest':>14}"]
    for kind in KINDS:
        own = [levels[name][(mode, corner, kind)] for name in names]
        lines.append(f"{kind:6} {result[kind]:>8.3f} " + " ".join(f"{value:>10.3f}" for value in own)
                     + f" {result[kind] - min(own):>14.4f}")
    return lines


def path_lines(results, which, count):
    lines = [f"{'check':6} {'mode':6} {'corner':6} {'group':12} {'slack ns':>9}  startpoint -> endpoint"]
    for (mode, corner), result in results.items():
        for kind in KINDS:
            paths = sorted((path for path in result["paths"] if path[:2] == (which, kind)), key=lambda path: path[2])
            for _, _, slack, start, end, group in paths[:count]:
                lines.append(f"{kind:6} {mode:6} {corner:6} {group:12} {slack:>9.3f}  {start} -> {end}")
    return lines


def main():
    arguments = parse_arguments()
    modes = pairs(arguments.mode, "mode")
    corners = pairs(arguments.corner, "corner")
    signoff_corners = pairs(arguments.signoff_corner, "sign-off corner")
    spefs = pairs(arguments.spef, "SPEF")
    block_spefs = pairs(arguments.block_spef, "block SPEF")
    reports = pairs(arguments.level_report, "level report")
    needed = [*arguments.netlists, *modes.values(), *spefs.values(), *block_spefs.values(),
              *(lib for libs in corners.values() for lib in libs.split(","))]
    if not arguments.estimated:
        needed += reports.values()
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    for corner in corners:
        if corner not in spefs or corner not in block_spefs:
            fail(f"no parasitics given for the {corner} corner")
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # each level's own figures
    levels, missing_levels = {}, None
    if arguments.estimated:
        missing_levels = "not compared, since estimated parasitics have no sign-off counterpart"
    elif not reports:
        missing_levels = "no level's sign-off report was given"
    else:
        for name, path in reports.items():
            figures, reason = level_figures(name, path, modes, corners, signoff_corners)
            if figures is None:
                missing_levels = reason
                levels = {}
                break
            levels[name] = figures

    blocks = [name for name in arguments.blocks.split(",") if name]
    results = {}
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            result = session(arguments, mode, sdc, corner, libs, spefs[corner], block_spefs[corner], folder,
                             signoff_corners.get(corner, corner))
            results[(mode, corner)] = result
            print(f"flat_timing: {mode} {corner}: setup {result['setup']:+.3f} ns, hold {result['hold']:+.3f} ns")

            # the session's log ends with its place among the levels
            notes = ["", f"flat_timing: {mode} at {corner}"]
            notes += [f"port reference {clock}: {pin}" + (f", mean {mean} ns over {count} registers" if mean else "")
                      for clock, pin, mean, count in result["references"]]
            if levels:
                notes += ["against each level's own sign-off, ns:", *comparison(mode, corner, result, levels)]
            else:
                notes.append(missing_levels)
            notes += ["worst paths across the partition boundary:",
                      *path_lines({(mode, corner): result}, "crossing", 3)]
            with open(result["log"], "a") as log:
                log.write("\n".join(notes) + "\n")

    # summary
    if arguments.estimated:
        basis = "ESTIMATED from placement, ideal clocks: not a sign-off figure"
    else:
        basis = "extracted parasitics, propagated clocks"
    lines = [f"Flat timing of {arguments.top} with {', '.join(blocks)}",
             f"netlists: {', '.join(arguments.netlists)}", f"parasitics: {basis}"]
    lines += [f"  {corner}: {spefs[corner]}, blocks {block_spefs[corner]}" for corner in corners]
    lines += ["", f"{'mode':6} {'corner':6} {'setup ns':>9} {'setup TNS':>10} {'hold ns':>9} {'hold TNS':>9} "
                  f"{'drivers without RC':>19} {'SPEF pins not in netlist':>25}"]
    for (mode, corner), result in results.items():
        lines.append(f"{mode:6} {corner:6} {result['setup']:>9.3f} {result['setup_tns']:>10.3f} "
                     f"{result['hold']:>9.3f} {result['hold_tns']:>9.3f} {result['unannotated']:>19} "
                     f"{result['unknown_pins']:>25}")
    lines += ["", "Drivers without RC count connected outputs only. Outputs left open (spare gates) have no net:",
              ""]
    lines += [f"  {mode} {corner}: {result['open_outputs']} open outputs" for (mode, corner), result in results.items()]

    lines += ["", "The top's port delays count from its own register nearest the mean clock arrival:", ""]
    for (mode, corner), result in results.items():
        for clock, pin, mean, count in result["references"]:
            where = f"mean {mean} ns over {count} registers" if mean else "ideal clocks"
            lines.append(f"  {mode} {corner} {clock}: {pin} ({where})")

    lines += ["", "Against each level's own sign-off, the partition alone and the top with the partition's timing views:",
              ""]
    if levels:
        lines.append(f"{'mode':6} {'corner':6} {'check':6} {'flat':>8} "
                     + " ".join(f"{name:>10}" for name in levels) + f" {'flat - lowest':>14}")
        for (mode, corner), result in results.items():
            for line in comparison(mode, corner, result, levels)[1:]:
                lines.append(f"{mode:6} {corner:6} {line}")
    else:
        lines.append(missing_levels)
    for which, title in (("worst", "Worst path of each mode and corner:"),
                         ("crossing", "Worst paths across the partition boundary:")):
        lines += ["", title, "", *path_lines(results, which, 3)]
    summary = pathlib.Path(arguments.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")

    # verdict
    label = " (estimated)" if arguments.estimated else ""
    misses = [f"{kind} slack {result[kind]:.3f} ns in {mode} at {corner}"
              for (mode, corner), result in results.items() for kind in KINDS if result[kind] < 0]
    if misses:
        fail(f"negative {misses[0]}" + (f", and {len(misses) - 1} more" if len(misses) > 1 else "")
             + f"{label}, see {summary}")
    for (mode, corner), result in results.items():
        if result["unknown_pins"] != "0":
            fail(f"{mode} at {corner}: {result['unknown_pins']} SPEF pins are not in the netlists, so the inputs "
                 f"are not of one layout, see {result['log']}")
        if not arguments.estimated and result["unannotated"]:
            fail(f"{mode} at {corner}: {result['unannotated']} drivers lack parasitics, see {result['log']}")
        inside = [pin for _, pin, _, _ in result["references"] if pin.split("/")[0] in blocks]
        if inside:
            fail(f"{mode} at {corner}: the port reference {inside[0]} lies inside a partition")
    if not arguments.estimated and not levels:
        setup = min(result["setup"] for result in results.values())
        hold = min(result["hold"] for result in results.values())
        fail(f"{missing_levels}; the flat slack is setup {setup:+.3f} ns, hold {hold:+.3f} ns")
    setup = min(result["setup"] for result in results.values())
    hold = min(result["hold"] for result in results.values())
    print(f"flat_timing: PASS{label} setup {setup:+.3f} ns, hold {hold:+.3f} ns over "
          f"{len(modes)} modes and {len(corners)} corners, see {summary}")


if __name__ == "__main__":
    main()
