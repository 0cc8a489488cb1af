#!/usr/bin/env python3
"""scripts/scan_shift.py on a small netlist of two chains, whole and with one fault each."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODELS = [KIT / "sg13g2_stdcell.v", KIT / "sg13g2_udp.v"]
LENGTH = 5


def flop(name, scan_in, q, enable="scan_en"):
    return (f" sg13g2_sdfrbpq_1 \\{name}$_DFF_P_  (.Q({q}), .CLK(clk), .RESET_B(rst_n), .SCD({scan_in}), "
            f".D(1'b0), .SCE({enable}));")


def netlist(chains, extra=()):
    """chains: for each chain, (name, cell) of its stages in order; cell is flop, inv or buf."""
    lines = ["module tiny (clk, rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;",
             " input [1:0] scan_in;", " output [1:0] scan_out;"]
    for bit, stages in enumerate(chains):
        previous = f"scan_in[{bit}]"
        for index, (name, cell) in enumerate(stages):
            net = f"n{bit}_{index}"
            lines.append(f" wire {net};")
            if cell == "flop":
                lines.append(flop(name, previous, net))
            elif cell == "flop_off":
                lines.append(flop(name, previous, net, enable="1'b0"))
            elif cell == "buf":
                lines.append(f" sg13g2_buf_2 {name} (.A({previous}), .X({net}));")
            elif cell == "inv":
                lines.append(f" sg13g2_inv_1 {name} (.A({previous}), .Y({net}));")
            elif cell == "cut":
                lines.append(flop(name, "1'b0", net))
            previous = net
        lines.append(f" assign scan_out[{bit}] = {previous};")
    lines += list(extra) + ["endmodule"]
    return "\n".join(lines) + "\n"


def whole():
    """Two chains, the second with a buffer before its scan output as the stitch places one."""
    chains = [[(f"c{bit}_f{index}", "flop") for index in range(LENGTH)] for bit in range(2)]
    chains[1].append(("scan_out_buffer_1", "buf"))
    return chains


def report():
    return "".join(f"chain {bit}: {LENGTH} flops, first c{bit}_f0$_DFF_P_, last c{bit}_f{LENGTH - 1}$_DFF_P_\n"
                   for bit in range(2))


def run_case(folder, name, chains, expect, extra=()):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "tiny.v").write_text(netlist(chains, extra))
    (case / "scan_chains.rpt").write_text(report())
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), "--simulator", os.environ["CHECK_SIM"],
                             "--top", "tiny", "--netlist", str(case / "tiny.v"), "--models", *map(str, MODELS),
                             "--report", f"tiny={case / 'scan_chains.rpt'}", "--out", str(case / "out")],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "scan_shift: PASS" in output
    else:
        good = result.returncode != 0 and "scan_shift: FAIL" in output and expect in output
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    if not good:
        print(output)
    return good


def main():
    if not os.environ.get("CHECK_SIM"):
        print("FAIL CHECK_SIM is not set, no simulator to run")
        return 1
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/scan_shift")

    reordered = whole()
    reordered[0][0], reordered[0][1] = reordered[0][1], reordered[0][0]
    inverted = whole()
    inverted[1].insert(2, ("u_flip", "inv"))
    broken = whole()
    broken[0][3] = ("c0_f3", "cut")
    long = whole()
    long[1].insert(3, ("c1_extra", "flop"))
    # traced as whole, but the flop takes D in shift, which only the simulation sees
    deaf = whole()
    deaf[1][2] = ("c1_f2", "flop_off")

    cases = [
        ("whole", whole(), None),
        ("reordered", reordered, "chain 0: starts at c0_f1$_DFF_P_, the stitching report says c0_f0$_DFF_P_"),
        ("inverted", inverted, "chain 1: inverts"),
        ("broken", broken, "chain 0: broken after 3 flops"),
        ("long", long, "chain 1: 6 flops, the stitching report says 5"),
        ("deaf", deaf, "chain 1: never shows the pattern"),
        # a spare flop left out of the chains, clocked and enabled like the rest
        ("outside", whole(), "scan flops are in no chain",
         (" wire spare_q;", flop("spare_c00r00_flop", "1'b0", "spare_q"))),
    ]
    results = [run_case(folder, *case) for case in cases]
    print(f"scan_shift test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
