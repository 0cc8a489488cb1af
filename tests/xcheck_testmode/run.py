#!/usr/bin/env python3
"""scripts/xcheck_testmode.py on small banks: data gated by test mode, open, and held by a clock gate."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODELS = [KIT / "sg13g2_stdcell.v", KIT / "sg13g2_udp.v"]

# an SRAM whose output is never known
SRAM = """module RM_IHPSG13_unknown (A_CLK, A_DOUT);
  input A_CLK;
  output [1:0] A_DOUT;
  assign A_DOUT = 2'bxx;
endmodule
"""


def netlist(style):
    lines = ["module bank (clk, rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;",
             " input [0:0] scan_in;", " output [0:0] scan_out;",
             " wire [1:0] dout;", " wire live;", " wire d0;", " wire d1;", " wire q0;", " wire q1;",
             " RM_IHPSG13_unknown u_macro (.A_CLK(clk), .A_DOUT(dout));",
             " sg13g2_inv_1 live_inv (.A(test_mode), .Y(live));"]
    # the held style keeps Q in test mode, as a capture gate closed by test mode does
    for bit in range(2):
        if style == "gated":
            lines.append(f" sg13g2_and2_1 gate{bit} (.A(dout[{bit}]), .B(live), .X(d{bit}));")
        elif style == "held":
            lines.append(f" sg13g2_mux2_1 gate{bit} (.A0(dout[{bit}]), .A1(q{bit}), .S(test_mode), .X(d{bit}));")
        else:
            lines.append(f" sg13g2_buf_1 gate{bit} (.A(dout[{bit}]), .X(d{bit}));")
    lines += [" sg13g2_sdfrbpq_1 \\u_banks.texel[0]$_DFF_P_  (.Q(q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), "
              ".D(d0), .SCE(scan_en));",
              " sg13g2_sdfrbpq_1 \\u_banks.texel[1]$_DFF_P_  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(q0), "
              ".D(d1), .SCE(scan_en));",
              " assign scan_out[0] = q1;", "endmodule"]
    return "\n".join(lines) + "\n"


def run_case(folder, name, style, mode, expect):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "bank.v").write_text(netlist(style))
    (case / "sram.v").write_text(SRAM)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/xcheck_testmode.py"),
                             "--simulator", os.environ["CHECK_SIM"], "--top", "bank", "--netlist", str(case / "bank.v"),
                             "--models", *map(str, MODELS), str(case / "sram.v"),
                             "--registers", r"u_banks\.texel\[\d+\]", "--count", "2", "--expect", mode,
                             "--out", str(case / "out")],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "xcheck_testmode: PASS" in output
    else:
        good = result.returncode != 0 and "xcheck_testmode: FAIL" in output and expect in output
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    if not good:
        print(output)
    return good


def main():
    if not os.environ.get("CHECK_SIM"):
        print("FAIL CHECK_SIM is not set, no simulator to run")
        return 1
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/xcheck_testmode")
    cases = [
        ("gated", "gated", "zero", None),
        ("open", "open", "zero", "2 bank output registers read other than 0 after the capture, first u_banks.texel[0]$_DFF_P_ = x"),
        ("held", "held", "keep", None),
        ("open_keep", "open", "keep", "2 bank output registers read other than 1 after the capture, first u_banks.texel[0]$_DFF_P_ = x"),
        ("gated_keep", "gated", "keep", "2 bank output registers read other than 1 after the capture, first u_banks.texel[0]$_DFF_P_ = 0"),
    ]
    results = [run_case(folder, *case) for case in cases]
    print(f"xcheck_testmode test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
