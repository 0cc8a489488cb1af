#!/usr/bin/env python3
"""scripts/flat_timing.py on a small top with one block: met, missed, and inputs that must not pass."""

import json
import os
import pathlib
import re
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

# the top without registers of its own
BARE_TOP = """module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 leaf u_leaf0 (.clk(clk), .d(d), .q(q));
endmodule
"""

HEADER = """*SPEF "ieee 1481-1999"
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
"""

# net: (driver, loads); a name without a colon is a port of the design
LEAF_NETS = {
    "clk": ("clk", ["first_q:CLK", "second_q:CLK"]),
    "d": ("d", ["first_q:D"]),
    "mid": ("first_q:Q", ["middle:A"]),
    "mid_buffered": ("middle:X", ["second_q:D"]),
    "q": ("second_q:Q", ["q"]),
}
TOP_NETS = {
    "clk": ("clk", ["launch_q:CLK", "u_leaf0:clk", "capture_q:CLK"]),
    "d": ("d", ["launch_q:D"]),
    "into": ("launch_q:Q", ["u_leaf0:d"]),
    "back": ("u_leaf0:q", ["capture_q:D"]),
    "q": ("capture_q:Q", ["q"]),
}
BARE_TOP_NETS = {
    "clk": ("clk", ["u_leaf0:clk"]),
    "d": ("d", ["u_leaf0:d"]),
    "q": ("u_leaf0:q", ["q"]),
}


def spef(design, nets):
    text = HEADER.format(design=design)
    for net, (driver, loads) in nets.items():
        text += f"\n*D_NET {net} 0.002\n*CONN\n"
        for pin, role in [(driver, "O"), *((load, "I") for load in loads)]:
            # a port is the design's input where it drives and its output where it is loaded
            if ":" in pin:
                text += f"*I {pin} {role}\n"
            else:
                text += f"*P {pin} {'I' if role == 'O' else 'O'}\n"
        text += f"*CAP\n1 {driver} 0.002\n*RES\n"
        text += "".join(f"{number} {driver} {load} 10\n" for number, load in enumerate(loads, 1))
        text += "*END\n"
    return text


# Stands in for sign-off's helper: its answer names a register inside the
# block, which the check must replace by one of the top's own.
HELPER = """proc at_mean_arrival {clock} {
  list -clock $clock -reference_pin [get_pins u_leaf0/first_q/CLK]
}
"""

SDC = """create_clock -name clk -period {period} [get_ports clk]
source {helper}
set outside [at_mean_arrival clk]
set_input_delay {{*}}$outside 0 [get_ports d]
set_output_delay {{*}}$outside 0 [get_ports q]
"""


def run_case(folder, name, period, expect, drop_spef=False, bare=False, ghost=False, figures="full",
             unloaded=False, lost_net=False):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "leaf.v").write_text(BLOCK)
    top = BARE_TOP if bare else TOP
    if unloaded:
        # a tie cell on a net of its own with no load, which the SPEF leaves out
        top = top.replace(" wire back;\n", " wire back;\n wire spare_hi;\n sg13g2_tiehi spare_tie (.L_HI(spare_hi));\n")
    (case / "tiny.v").write_text(top)
    leaf_nets = dict(LEAF_NETS)
    if lost_net:
        # a loaded net that the SPEF leaves out
        del leaf_nets["mid_buffered"]
    if ghost:
        # a pin of a cell that the netlist leaves out, as an antenna diode
        leaf_nets["mid"] = ("first_q:Q", ["middle:A", "diode_1:A"])
    (case / "leaf.spef").write_text(spef("leaf", leaf_nets))
    if not drop_spef:
        (case / "tiny.spef").write_text(spef("tiny", BARE_TOP_NETS if bare else TOP_NETS))
    (case / "helper.tcl").write_text(HELPER)
    (case / "tiny.sdc").write_text(SDC.format(period=period, helper=case / "helper.tcl"))
    reports = []
    for level, setup, hold in (("leaf", 0.6, 0.2), ("tiny", 0.5, 0.1)):
        values = {"setup_slack_func_slow_ns": setup, "hold_slack_func_slow_ns": {"value": hold, "recorded": False}}
        if figures == "worst only":
            values = {"setup_slack_ns": setup, "hold_slack_ns": hold}
        (case / f"{level}.json").write_text(json.dumps({"figures": values}))
        reports += ["--level-report", f"{level}={case / f'{level}.json'}"]
    summary = case / "flat_timing.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/flat_timing.py"),
                             "--layout", os.environ["CHECK_LAYOUT"], "--top", "tiny",
                             "--netlists", str(case / "leaf.v"), str(case / "tiny.v"), "--blocks", "u_leaf0",
                             "--mode", f"func={case / 'tiny.sdc'}", "--corner", f"slow={os.environ['STD_SLOW_LIB']}",
                             "--spef", f"slow={case / 'tiny.spef'}", "--block-spef", f"slow={case / 'leaf.spef'}",
                             *reports, "--timeout", "120",
                             "--out", str(case / "out"), "--summary", str(summary)],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "flat_timing: PASS" in output
        # the port reference is one of the top's registers, not the helper's answer
        text = summary.read_text() if summary.exists() else ""
        reference = re.search(r"^  func slow clk: (\S+)", text, re.M)
        good = good and reference is not None and reference.group(1) in ("launch_q/CLK", "capture_q/CLK")
        good = good and re.search(r"^func\s+slow\s+hold\s+\S+\s+0\.200\s+0\.100", text, re.M) is not None
    else:
        good = result.returncode != 0 and "flat_timing: FAIL" in output and expect in output
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {last}")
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
        ("met", 10.0, None, {}),
        ("missed", 0.05, "negative setup slack", {}),
        ("no_parasitics", 10.0, "missing input", {"drop_spef": True}),
        ("pin_not_in_netlist", 10.0, "SPEF pins are not in the netlists", {"ghost": True}),
        ("no_top_register", 10.0, "no register of the top", {"bare": True}),
        ("no_figure_by_mode", 10.0, "has no figure setup_slack_func_slow_ns", {"figures": "worst only"}),
        ("unloaded_tie", 10.0, None, {"unloaded": True}),
        ("loaded_net_without_parasitics", 10.0, "drivers lack parasitics", {"lost_net": True}),
    ]
    results = [run_case(folder, name, period, expect, **options) for name, period, expect, options in cases]
    print(f"flat_timing test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
