#!/usr/bin/env python3
"""scripts/power_table.py on B1's partition as signed off, and on copies of its files with one fault each."""

import json
import pathlib
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
FILES = {"report": "report.json", "rows": "power/instances.tsv", "activity": "activity/activity.tcl"}
CAPTIONS = ("Power by class", "Power by unit", "Clock gating", "Registers on the free clock", "Clock tree",
            "SRAM banks", "Hold and delay cells")


def replace_once(old, new):
    def edit(text):
        if text.count(old) != 1:
            raise ValueError(f"'{old[:40]}' is not in the file once")
        return text.replace(old, new)
    return edit


def clock_without_duty(text):
    edited, count = re.subn(r'^(set "::so::activity\(clk\)" \{\S+) \S+\}$', r"\1}", text, flags=re.M)
    if count != 1:
        raise ValueError("the activity of clk is not given once")
    return edited


def figures(change):
    def edit(text):
        report = json.loads(text)
        change(report["figures"])
        return json.dumps(report)
    return edit


def first_lines(share):
    def edit(text):
        lines = text.splitlines(keepends=True)
        return "".join(lines[:int(len(lines) * share)])
    return edit


def cut_inside_last_line(text):
    return text[:-7]


def drop_row(prefix):
    def edit(text):
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith(prefix)]
        if len(kept) != len(lines) - 1:
            raise ValueError(f"no single row begins with {prefix}")
        return "".join(kept)
    return edit


def raise_figure(name, milliwatts):
    def change(found):
        found[name] += milliwatts
    return change


def move_power(source, target, milliwatts):
    def change(found):
        found[source] -= milliwatts
        found[target] += milliwatts
    return change


IDLE_GATE = (" sg13g2_slgcp_1 \\u_idle_gate.u_cell  (.GATE(scan_en),\n    .SCE(scan_en),\n    .CLK(clk),\n"
             "    .GCLK(u_idle_gate_clk));\nendmodule")

# name: edits by file (None removes the file) and the text expected in the failure
CASES = {
    "rows_truncated": ({"rows": first_lines(0.5)}, "instances with no row in"),
    "rows_cut_inside_line": ({"rows": cut_inside_last_line}, "ends in the middle of a line"),
    "row_missing": ({"rows": drop_row("u_cfg_gate.u_cell\t")}, "has 1 instance with no row in"),
    "rows_empty": ({"rows": lambda text: ""}, "is empty"),
    "activity_line": ({"activity": clock_without_duty}, "cannot read 'set \"::so::activity(clk)\""),
    "activity_missing": ({"activity": None}, "cannot read"),
    "figure_missing": ({"report": figures(lambda found: found.pop("clock_power_mw"))},
                       "gives no figure clock_power_mw"),
    "classes_off_total": ({"report": figures(raise_figure("clock_power_mw", 0.01))},
                          "and power_mw is"),
    "class_misplaced": ({"report": figures(move_power("sequential_power_mw", "combinational_power_mw", 0.01))},
                        "classed sequential here"),
    "gate_without_flops": ({"netlist": replace_once("endmodule", IDLE_GATE),
                            "rows": lambda text: text + "u_idle_gate.u_cell\tsg13g2_slgcp_1\t0.0\t0.0\t0.0\t0.0\n"},
                           "the clock gate u_idle_gate.u_cell clocks no flop"),
    "netlist_cut": ({"netlist": first_lines(0.5)}, "cannot read"),
}


def run(arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/power_table.py"), *map(str, arguments)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout, result.stderr


def build_case(folder, signoff, netlist, edits):
    folder.mkdir(parents=True)
    paths = {key: signoff / name for key, name in FILES.items()} | {"netlist": netlist}
    made = {key: folder / name for key, name in FILES.items()} | {"netlist": folder / "final.v"}
    for key, source in paths.items():
        made[key].parent.mkdir(parents=True, exist_ok=True)
        if key not in edits:
            made[key].symlink_to(source.resolve())
        elif edits[key] is not None:
            made[key].write_text(edits[key](source.read_text()))
    return folder, made["netlist"]


def check_good(signoff, result, written):
    code, stdout, stderr = result
    power = json.loads((signoff / "report.json").read_text())["figures"]["power_mw"]
    problems = []
    if code != 0:
        problems.append(f"exit {code}: {stderr.strip()}")
    problems += [f"no table '{caption}'" for caption in CAPTIONS if f".. list-table:: {caption}" not in stdout]
    if f"     - {power:.3f}\n" not in stdout:
        problems.append(f"sign-off's power of {power:.3f} mW is in no total")
    if written != stdout:
        problems.append("--rst wrote other text than stdout shows")
    return problems


def main():
    signoff = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/signoff/tmu_pipe_b1")
    netlist = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else ROOT / "build/tmu_pipe_b1/final.v")
    missing = [path for path in [netlist] + [signoff / name for name in FILES.values()] if not path.is_file()]
    if missing:
        print(f"WRONG the real inputs are missing: {', '.join(map(str, missing))}")
        return 1

    with tempfile.TemporaryDirectory(prefix="power_table.") as scratch:
        scratch = pathlib.Path(scratch)
        jobs = {"signed_off": [signoff, netlist], "signed_off_rst": [signoff, netlist, "--rst", scratch / "b1.rst"]}
        for name, (edits, _) in CASES.items():
            try:
                jobs[name] = list(build_case(scratch / name, signoff, netlist, edits))
            except (OSError, ValueError) as error:
                print(f"WRONG case {name} cannot be built: {error}")
                return 1
        with ThreadPoolExecutor() as pool:
            results = dict(zip(jobs, pool.map(run, jobs.values())))

        outcomes = []
        written = (scratch / "b1.rst").read_text() if (scratch / "b1.rst").is_file() else None
        problems = check_good(signoff, results["signed_off"], written)
        if results["signed_off_rst"][0] != 0:
            problems.append(f"with --rst, exit {results['signed_off_rst'][0]}")
        print(f"{'ok' if not problems else 'WRONG':5} pass signed_off: exit {results['signed_off'][0]}, "
              f"{len(results['signed_off'][1].splitlines())} lines" + "".join(f"; {problem}" for problem in problems))
        outcomes.append(not problems)

        for name, (_, expect) in CASES.items():
            code, stdout, stderr = results[name]
            good = code == 1 and "power_table: FAIL" in stderr and expect in stderr and not stdout
            last = stderr.strip().splitlines()[-1] if stderr.strip() else "no message"
            print(f"{'ok' if good else 'WRONG':5} fail {name}: exit {code}, {last}")
            outcomes.append(good)

    print(f"power table test: {sum(outcomes)} of {len(outcomes)} cases as expected")
    return 0 if all(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
