#!/usr/bin/env python3
"""scripts/flat_timing.py on a small top with one block, at a period that it meets and one that it misses."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

BLOCK = """module leaf (clk, d, q);
 input clk;
 input d;
 output q;
 wire mid;
 wire mid_buffered;
 sg13g2_dfrbpq_1 first_q (.Q(mid), .CLK(clk), .RESET_B(1'b1), .D(d));
 sg13g2_buf_1 middle (.A(mid), .X(mid_buffered));
 sg13g2_dfrbpq_1 second_q (.Q(q), .CLK(clk), .RESET_B(1'b1), .D(mid_buffered));
endmodule
"""

TOP = """module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire into;
 wire back;
 sg13g2_dfrbpq_1 launch_q (.Q(into), .CLK(clk), .RESET_B(1'b1), .D(d));
 leaf u_leaf0 (.clk(clk), .d(into), .q(back));
 sg13g2_dfrbpq_1 capture_q (.Q(q), .CLK(clk), .RESET_B(1'b1), .D(back));
endmodule
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET {net} 0.002
*CONN
*I {driver} O
*{kind} {load} I
*CAP
1 {net} 0.002
*END
"""

SDC = """create_clock -name clk -period {period} [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
"""


def run_case(folder, name, period, expect, drop_spef=False):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "leaf.v").write_text(BLOCK)
    (case / "tiny.v").write_text(TOP)
    (case / "leaf.spef").write_text(SPEF.format(design="leaf", net="mid", driver="first_q:Q", load="middle:A", kind="I"))
    if not drop_spef:
        (case / "tiny.spef").write_text(SPEF.format(design="tiny", net="q", driver="capture_q:Q", load="q", kind="P"))
    (case / "tiny.sdc").write_text(SDC.format(period=period))
    (case / "report.json").write_text(json.dumps({"figures": {
        "setup_slack_ns": {"value": 0.5, "recorded": False, "scale": None},
        "hold_slack_ns": {"value": 0.1, "recorded": False, "scale": None}}}))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/flat_timing.py"),
                             "--layout", os.environ["CHECK_LAYOUT"], "--top", "tiny",
                             "--netlists", str(case / "leaf.v"), str(case / "tiny.v"), "--blocks", "u_leaf0",
                             "--mode", f"func={case / 'tiny.sdc'}", "--corner", f"slow={os.environ['STD_SLOW_LIB']}",
                             "--spef", f"slow={case / 'tiny.spef'}", "--block-spef", f"slow={case / 'leaf.spef'}",
                             "--signoff-report", str(case / "report.json"), "--timeout", "120",
                             "--out", str(case / "out"), "--summary", str(case / "flat_timing.txt")],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "flat_timing: PASS" in output
    else:
        good = result.returncode != 0 and "flat_timing: FAIL" in output and expect in output
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    if not good:
        print(output)
    return good


def main():
    for name in ("CHECK_LAYOUT", "STD_SLOW_LIB"):
        if not os.environ.get(name):
            print(f"FAIL {name} is not set")
            return 1
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/flat_timing")
    cases = [
        ("met", 10.0, None),
        ("missed", 0.05, "negative setup slack"),
        ("no_parasitics", 10.0, "missing input", True),
    ]
    results = [run_case(folder, *case) for case in cases]
    print(f"flat_timing test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
