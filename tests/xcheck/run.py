#!/usr/bin/env python3
"""scripts/xcheck.py on a small netlist whose handshake outputs are sound, unknown after reset, or high in reset."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODELS = [KIT / "sg13g2_stdcell.v", KIT / "sg13g2_udp.v"]

# frag_ready rises after reset, pix_valid is a cleared register
SOUND = """
 sg13g2_dfrbpq_1 ready_q (.Q(frag_ready), .CLK(clk), .RESET_B(rst_n), .D(1'b1));
 sg13g2_dfrbpq_1 valid_q (.Q(pix_valid), .CLK(clk), .RESET_B(rst_n), .D(pix_valid));
"""
# pix_valid has no reset and only holds its own value, so it stays unknown
UNKNOWN = """
 sg13g2_dfrbpq_1 ready_q (.Q(frag_ready), .CLK(clk), .RESET_B(rst_n), .D(1'b1));
 sg13g2_dfrbpq_1 valid_q (.Q(pix_valid), .CLK(clk), .RESET_B(1'b1), .D(pix_valid));
"""
# frag_ready is the inverse of a cleared register, so it is high in reset
HIGH = """
 wire ready_n;
 sg13g2_dfrbpq_1 ready_q (.Q(ready_n), .CLK(clk), .RESET_B(rst_n), .D(1'b1));
 sg13g2_inv_1 ready_inv (.A(ready_n), .Y(frag_ready));
 sg13g2_dfrbpq_1 valid_q (.Q(pix_valid), .CLK(clk), .RESET_B(rst_n), .D(pix_valid));
"""


def netlist(body):
    return ("module tiny (clk, rst_n, frag_ready, pix_valid);\n input clk;\n input rst_n;\n"
            " output frag_ready;\n output pix_valid;\n" + body + "endmodule\n")


def run_case(folder, name, body, expect):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "tiny.v").write_text(netlist(body))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/xcheck.py"), "--simulator", os.environ["CHECK_SIM"],
                             "--top", "tiny", "--label", "test", "--files", str(case / "tiny.v"), *map(str, MODELS),
                             "--outputs", "frag_ready,pix_valid", "--low-in-reset", "frag_ready,pix_valid",
                             "--cycles", "6", "--out", str(case / "out")],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "xcheck: PASS" in output
    else:
        good = result.returncode != 0 and "xcheck: FAIL" in output and expect in output
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    if not good:
        print(output)
    return good


def main():
    if not os.environ.get("CHECK_SIM"):
        print("FAIL CHECK_SIM is not set, no simulator to run")
        return 1
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/xcheck")
    cases = [
        ("sound", SOUND, None),
        ("unknown", UNKNOWN, "pix_valid is x after reset, first at cycle 8"),
        ("high", HIGH, "frag_ready is 1 while rst_n is low, first at cycle -1"),
    ]
    results = [run_case(folder, *case) for case in cases]
    print(f"xcheck test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
