#!/usr/bin/env python3
"""The spare reach must count only the clock pins of the level's own registers and clock gates on the free clock of
its own phase, and a spare flop's own pin on such a net, so that a spare flop whose only near pin lies on a macro's or
a partition's clock net, on the port's net, on an inverted net or on another spare flop is out of reach. It must print each chosen pin's arrival against the registers' at both
corners, and fail on a level without a free clock, a free-clock pin or a spare flop, on arrivals that are missing,
cut short or lack a chosen pin, and on any input that it cannot read."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/spare_reach.py"


def pin(name, rect, direction="INPUT"):
    return f"""  PIN {name}
    DIRECTION {direction} ;
    PORT
      LAYER Metal1 ;
        RECT {rect} ;
    END
  END {name}
"""


LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  MACRO kind STRING ;
END PROPERTYDEFINITIONS

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.48 BY 3.78 ;
{pin("CLK", "11.0 1.0 11.6 1.6")}{pin("D", "2.0 1.0 2.4 1.4")}{pin("Q", "0.2 0.8 0.6 3.0", "OUTPUT")}  OBS
    LAYER Metal1 ;
      RECT 0 0 12.48 0.3 ;
  END
END sg13g2_sdfrbpq_1

MACRO sg13g2_buf_8
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
{pin("A", "0.5 1.5 0.9 1.9")}  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        POLYGON 3.5 1.0 3.9 1.0
          3.9 2.5 3.5 2.5 ;
    END
  END X
END sg13g2_buf_8

MACRO sg13g2_inv_8
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
{pin("A", "0.5 1.5 0.9 1.9")}{pin("Y", "2.9 1.0 3.3 2.5", "OUTPUT")}END sg13g2_inv_8

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 7.2 BY 3.78 ;
{pin("CLK", "6.0 1.2 6.4 1.6")}{pin("GATE", "0.3 1.0 0.7 1.4")}{pin("GCLK", "4.0 2.0 4.4 2.6", "OUTPUT")}\
END sg13g2_slgcp_1

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 0.96 BY 3.78 ;
{pin("A", "0.3 1.0 0.6 2.0")}END sg13g2_antennanp

MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
{pin("A_CLK", "0 20 1 21")}END tiny_ram

MACRO tiny_part
  CLASS BLOCK ;
  SIZE 60 BY 60 ;
{pin("clk", "0 20 1 21")}END tiny_part
"""

# Pins in um: the port clk at x 0, y 300; u_gate CLK at 156.0 to 156.4, 301.2 to 301.6; u_reg CLK (FS) at
# 211.0 to 211.6, 302.18 to 302.78; u_near CLK at 611.0 to 611.6, 301.0 to 301.6; u_again CLK at 351.0 to 351.6,
# 201.0 to 201.6. spare_c00r00_flop (FN) has its CLK at 180.88 to 181.48, 331.0 to 331.6, and spare_c01r00_flop
# (N) at 631.0 to 631.6, 331.0 to 331.6, 48.80 um from u_near's and 408.80 um from u_again's.
COMPONENTS = [
    "    - clkbuf_0 sg13g2_buf_8 + PLACED ( 100000 300000 ) N ;",
    "    - u_gate sg13g2_slgcp_1 + PLACED ( 150000 300000 ) N ;",
    "    - u_reg sg13g2_sdfrbpq_1 + PLACED ( 200000 300000 ) FS ;",
    "    - u_greg sg13g2_sdfrbpq_1 + PLACED ( 150000 350000 ) N ;",
    "    - clkbuf_1 sg13g2_buf_8 + PLACED ( 500000 300000 ) N ;",
    "    - u_near sg13g2_sdfrbpq_1 + PLACED ( 600000 300000 ) N ;",
    "    - clkinv_0 sg13g2_inv_8 + PLACED ( 300000 200000 ) N ;",
    "    - clkinv_1 sg13g2_inv_8 + PLACED ( 320000 200000 ) N ;",
    "    - u_again sg13g2_sdfrbpq_1 + PLACED ( 340000 200000 ) N ;",
    "    - sram_branch sg13g2_buf_8 + PLACED ( 700000 100000 ) N ;",
    "    - sram_trim sg13g2_buf_8 + PLACED ( 750000 100000 ) N ;",
    "    - sram_diode sg13g2_antennanp + PLACED ( 760000 100000 ) N ;",
    "    - u_ram tiny_ram + FIXED ( 800000 50000 ) N ;",
    "    - clkbuf_2 sg13g2_buf_8 + PLACED ( 700000 500000 ) N ;",
    "    - u_part tiny_part + FIXED ( 800000 450000 ) N ;",
    "    - spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 180000 330000 ) FN ;",
    "    - spare_c01r00_flop sg13g2_sdfrbpq_1 + PLACED ( 620000 330000 ) N ;",
]
NETS = [
    "    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK\n"
    "      + ROUTED Metal3 ( 0 300000 ) ( 100700 * ) Via2_YX\n"
    "      NEW Metal2 ( 100700 300000 ) ( * 301700 ) ;",
    "    - clk_free ( clkbuf_0 X ) ( u_gate CLK ) ( u_reg CLK ) ( clkbuf_1 A ) ( clkinv_0 A ) ( sram_branch A )\n"
    "      ( clkbuf_2 A ) + USE CLOCK\n"
    "      + ROUTED Metal2 ( 103700 301700 ) ( 156200 * )\n"
    "      NEW Metal2 ( 156200 301700 ) ( * 301400 )\n"
    "      NEW Metal1 ( 156200 301400 ) Via1_XY\n"
    "      NEW Metal2 ( 156200 301700 ) ( 211300 * ) ( * 302480 )\n"
    "      NEW Metal1 ( 211300 302480 ) RECT ( -100 -100 100 100 ) ;",
    "    - clk_leaf ( clkbuf_1 X ) ( u_near CLK ) + USE CLOCK ;",
    "    - clk_inv ( clkinv_0 Y ) ( clkinv_1 A ) + USE CLOCK ;",
    "    - clk_again ( clkinv_1 Y ) ( u_again CLK ) + USE CLOCK ;",
    "    - sram_clock_branch_0 ( sram_branch X ) ( sram_trim A ) ( sram_diode A ) + USE CLOCK ;",
    "    - sram_clock_0 ( sram_trim X ) ( u_ram A_CLK ) + USE CLOCK ;",
    "    - part_clk ( clkbuf_2 X ) ( u_part clk ) + USE CLOCK ;",
    "    - gclk ( u_gate GCLK ) ( u_greg CLK ) ( spare_c00r00_flop CLK ) ( spare_c01r00_flop CLK ) + USE CLOCK\n"
    "      + ROUTED Metal2 ( 154200 302300 ) ( 181000 * ) ( * 331300 ) ;",
    "    - spare_q ( spare_c00r00_flop Q ) ( u_reg D ) + USE SIGNAL ;",
]

CLOCK_PORT = ("    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
              "        + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + FIXED ( 0 300000 ) N ;\n")


def good_def():
    return "\n".join([
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 1000000 600000 ) ;", f"COMPONENTS {len(COMPONENTS)} ;", *COMPONENTS, "END COMPONENTS",
        "PINS 1 ;", CLOCK_PORT + "END PINS", f"NETS {len(NETS)} ;", *NETS, "END NETS", "END DESIGN", ""])


# Each clock pin's early and late arrival in ns, as the arrival script gives them. The registers other than the
# spare flops have a median of 1.955 ns at slow and 0.760 ns at fast.
ARRIVALS = {
    "slow": [("register", "u_reg/CLK", 1.90, 1.96), ("register", "u_greg/CLK", 2.00, 2.08),
             ("register", "u_near/CLK", 1.95, 2.01), ("register", "u_again/CLK", 1.70, 1.76),
             ("register", "spare_c00r00_flop/CLK", 2.00, 2.06), ("register", "spare_c01r00_flop/CLK", 2.00, 2.06),
             ("gate", "u_gate/CLK", 1.30, 1.36), ("macro", "u_ram/A_CLK", 1.20, 1.26),
             ("macro", "u_part/clk", 0.80, 0.86)],
    "fast": [("register", "u_reg/CLK", 0.74, 0.76), ("register", "u_greg/CLK", 0.80, 0.82),
             ("register", "u_near/CLK", 0.76, 0.78), ("register", "u_again/CLK", 0.66, 0.68),
             ("register", "spare_c00r00_flop/CLK", 0.80, 0.82), ("register", "spare_c01r00_flop/CLK", 0.80, 0.82),
             ("gate", "u_gate/CLK", 0.50, 0.52), ("macro", "u_ram/A_CLK", 0.48, 0.50),
             ("macro", "u_part/clk", 0.30, 0.32)],
}


def arrival_text(corner):
    lines = [f"corner {corner}", "design tiny", "clock clk"]
    lines += [f"pin {kind} {name} ^ {early:.4f} {late:.4f}" for kind, name, early, late in ARRIVALS[corner]]
    return "\n".join(lines + [f"end {len(ARRIVALS[corner])}", ""])


NEAR = "( u_near CLK )"
LEAF = "( clkbuf_1 X ) ( u_near CLK )"

# The pin of u_near moved onto another net, to which the nearest spare flop must not reach.
def near_on(net_head):
    return [(LEAF, "( clkbuf_1 X )"), (net_head, f"{net_head} {NEAR}")]


# name: (edits of the good DEF, edits of the arrivals as {corner: [(old, new)]} or "missing", what must show,
# checks). A passing case names rows of the report: ("row", flop, clocked by, reach, nearest pin), ("chosen", pin,
# net, spare flops, slow, offset, fast, offset), ("left", net, reason) and ("beyond", flop); a failing one names the
# text of its error.
CASES = {
    "own": ([], {}, "2 spare flops, 2 in reach, farthest spare_c00r00_flop at 53.88 um, 0 beyond 100 um", [
        ("row", "spare_c00r00_flop", "u_gate", "53.88", "u_gate/CLK"),
        ("row", "spare_c01r00_flop", "u_gate", "48.80", "u_near/CLK"),
        ("chosen", "u_gate/CLK", "clk_free", "1", "1.330", "-0.625", "0.510", "-0.250"),
        ("chosen", "u_near/CLK", "clk_leaf", "1", "1.980", "+0.025", "0.770", "+0.010"),
        ("left", "clk", "net of the clk port"),
        ("left", "clk_inv", "opposite phase"),
        ("left", "sram_clock_branch_0", "ahead of u_ram/A_CLK (tiny_ram) alone"),
        ("left", "sram_clock_0", "into u_ram/A_CLK (tiny_ram)"),
        ("left", "part_clk", "into u_part/clk (tiny_part)")]),
    "moved_far": ([("spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 180000 330000 )",
                    "spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 980000 580000 )")], {},
                  "farthest spare_c00r00_flop at 648.68 um, 1 beyond 100 um",
                  [("row", "spare_c00r00_flop", "u_gate", "648.68", "u_near/CLK"), ("beyond", "spare_c00r00_flop")]),
    # a spare flop already on the free clock is in reach, but another spare flop's pin never counts
    "own_pin_on_free_clock": ([("( spare_c01r00_flop CLK ) ", ""), (LEAF, f"{LEAF} ( spare_c01r00_flop CLK )")], {},
                              "0 beyond 100 um",
                              [("row", "spare_c01r00_flop", "free clock", "0.00", "spare_c01r00_flop/CLK"),
                               ("chosen", "spare_c01r00_flop/CLK", "clk_leaf", "1", "2.030", "+0.075", "0.810",
                                "+0.050")]),
    "other_spare_pin": ([(LEAF, "( clkbuf_1 X ) ( spare_c00r00_flop CLK )"),
                         ("( spare_c00r00_flop CLK ) ( spare_c01r00_flop CLK )",
                          "( u_near CLK ) ( spare_c01r00_flop CLK )"),
                         ("( 180000 330000 ) FN", "( 640000 330000 ) FN")], {},
                        "1 in reach, farthest spare_c01r00_flop at 408.80 um, 1 beyond 100 um",
                        [("row", "spare_c00r00_flop", "free clock", "0.00", "spare_c00r00_flop/CLK"),
                         ("row", "spare_c01r00_flop", "u_gate", "408.80", "u_again/CLK"),
                         ("beyond", "spare_c01r00_flop")]),
    # RD-10: the macro's clock net and the inverted net
    "near_on_macro_net": (near_on("- sram_clock_0 ( sram_trim X ) ( u_ram A_CLK )"), {},
                          "1 in reach, farthest spare_c01r00_flop at 408.80 um, 1 beyond 100 um",
                          [("row", "spare_c01r00_flop", "u_gate", "408.80", "u_again/CLK"),
                           ("beyond", "spare_c01r00_flop"), ("left", "sram_clock_0", "into u_ram/A_CLK (tiny_ram)")]),
    "near_on_inverted_net": (near_on("- clk_inv ( clkinv_0 Y ) ( clkinv_1 A )"), {},
                             "1 in reach, farthest spare_c01r00_flop at 408.80 um, 1 beyond 100 um",
                             [("row", "spare_c01r00_flop", "u_gate", "408.80", "u_again/CLK"),
                              ("beyond", "spare_c01r00_flop"), ("left", "clk_inv", "opposite phase")]),
    # two inversions give the clock's own phase back
    "near_behind_two_inverters": (near_on("- clk_again ( clkinv_1 Y ) ( u_again CLK )"), {}, "0 beyond 100 um",
                                  [("row", "spare_c01r00_flop", "u_gate", "48.80", "u_near/CLK"),
                                   ("chosen", "u_near/CLK", "clk_again", "1", "1.980", "+0.025", "0.770", "+0.010")]),
    # RD-9: the net into a partition's clk pin and the port's net
    "near_on_partition_net": (near_on("- part_clk ( clkbuf_2 X ) ( u_part clk )"), {},
                              "1 in reach, farthest spare_c01r00_flop at 408.80 um, 1 beyond 100 um",
                              [("row", "spare_c01r00_flop", "u_gate", "408.80", "u_again/CLK"),
                               ("beyond", "spare_c01r00_flop"), ("left", "part_clk", "into u_part/clk (tiny_part)")]),
    "near_on_port_net": (near_on("- clk ( PIN clk ) ( clkbuf_0 A )"), {},
                         "1 in reach, farthest spare_c01r00_flop at 408.80 um, 1 beyond 100 um",
                         [("row", "spare_c01r00_flop", "u_gate", "408.80", "u_again/CLK"),
                          ("beyond", "spare_c01r00_flop"), ("left", "clk", "net of the clk port")]),
    "no_free_clock_pin": ([("( PIN clk ) ( clkbuf_0 A )", "( PIN clk ) ( u_again CLK )"),
                           ("( clkinv_1 Y ) ( u_again CLK )", "( clkinv_1 Y )")], {},
                          "so there is no free-clock pin", []),
    "free_nets_removed": ([(NETS[0] + "\n", ""), (NETS[1] + "\n", ""), ("NETS 10 ;", "NETS 8 ;")], {},
                          "no net on the clock port clk", []),
    "port_net_alone": ([("( PIN clk ) ( clkbuf_0 A )", "( PIN clk )")], {}, "reaches no cell", []),
    "no_clock_port": ([("PINS 1 ;", "PINS 0 ;"), (CLOCK_PORT, "")], {}, "the design has no port clk", []),
    "no_spare_flop": ([("spare_c0", "extra_c0")], {}, "holds no spare flop", []),
    "other_flop_master": ([("spare_c01r00_flop sg13g2_sdfrbpq_1", "spare_c01r00_flop sg13g2_dfrbpq_1")], {},
                          "not a sg13g2_sdfrbpq_", []),
    "unplaced_flop": ([("sg13g2_sdfrbpq_1 + PLACED ( 620000 330000 ) N", "sg13g2_sdfrbpq_1")], {},
                      "spare_c01r00_flop is not placed", []),
    "broken_net": ([("( u_reg CLK ) (", "( u_reg CLK (")], {}, "cannot read the net clk_free", []),
    "short_section": ([("COMPONENTS 17 ;", "COMPONENTS 18 ;")], {}, "declares 18 records and holds 17", []),
    "unreadable_wiring": ([("( * 301400 )", "( * 301400 7 8 )")], {}, "cannot read the wiring", []),
    "unrouted": ([(NETS[0].split("\n", 1)[1], "      ;"), (NETS[1].split("\n", 2)[2], "      ;"),
                  (NETS[8].split("\n", 1)[1], "      ;")], {}, "not a routed level", []),
    "unknown_orientation": ([("( 180000 330000 ) FN", "( 180000 330000 ) XY")], {},
                            "cannot read the orientation XY", []),
    "empty_def": (None, {}, "has no DESIGN", []),
    "missing_def": (None, {}, "No such file", []),
    "lef_without_gate": (None, {}, "u_gate is a sg13g2_slgcp_1, which no LEF defines", []),
    "lef_unclosed": (None, {}, "has no END tiny_part", []),
    "missing_lef": (None, {}, "No such file", []),
    # arrivals that are missing, unreadable or without a chosen pin
    "arrival_missing": ([], {"slow": "missing"}, "No such file", []),
    "arrival_without_chosen_pin": ([], {"fast": [("pin register u_near/CLK ^ 0.7600 0.7800\n", ""),
                                                 ("end 9", "end 8")]},
                                   "lacks 1 of the 4 free-clock pins, first u_near/CLK", []),
    "arrival_without_time": ([], {"slow": [("u_near/CLK ^ 1.9500 2.0100", "u_near/CLK none")]},
                             "u_near/CLK has no arrival of clk", []),
    "arrival_from_falling_edge": ([], {"fast": [("u_near/CLK ^", "u_near/CLK v")]},
                                  "u_near/CLK is timed from the falling edge of clk", []),
    "arrival_unreadable": ([], {"slow": [("pin gate u_gate/CLK ^ 1.3000", "pin gate u_gate/CLK ^ 1.3.0")]},
                           "line 10: cannot read pin gate u_gate/CLK", []),
    "arrival_cut_short": ([], {"fast": [("end 9\n", "")]}, "has no end line", []),
    "arrival_other_design": ([], {"slow": [("design tiny", "design other")]},
                             "line 2: design other where 'design tiny' belongs", []),
    "arrival_other_corner": ([], {"fast": [("corner fast", "corner slow")]},
                             "line 1: corner slow where 'corner fast' belongs", []),
    "arrival_without_registers": ([], {"slow": [("pin register u_", "pin gate u_")]},
                                  "times no register of the level", []),
}
PASSES = {"own", "moved_far", "own_pin_on_free_clock", "other_spare_pin", "near_on_macro_net", "near_on_inverted_net",
          "near_behind_two_inverters", "near_on_partition_net", "near_on_port_net"}


def edited(name, text, edits):
    for old, new in edits:
        if text.count(old) < 1 or (name not in ("no_spare_flop", "arrival_without_registers") and text.count(old) != 1):
            raise SystemExit(f"WRONG case {name}: its edit does not apply once: {old.strip()[:40]}")
        text = text.replace(old, new)
    return text


def section(text, heading):
    """Rows of the report's table under a heading, as lists of cells without their quotes."""
    part = text.split(f"\n{heading}\n", 1)[-1] if f"\n{heading}\n" in text else ""
    rows, rules = [], 0
    for line in part.splitlines():
        if line.startswith("="):
            rules += 1
            if rules == 3:
                break
        elif rules == 2 and line.strip():
            rows.append([cell.strip("`") for cell in re.split(r"\s{2,}", line.strip())])
    return rows


def check_report(text, wanted):
    every = {row[0]: row for row in section(text, "Every spare flop")}
    chosen = {row[0]: row for row in section(text, "Chosen free-clock pins")}
    left = {row[0]: row for row in section(text, "Free clock nets left out")}
    beyond = {row[0] for row in section(text, "Beyond the reach of 100 um")}
    faults = []
    for kind, key, *values in wanted:
        if kind == "row":
            row = every.get(key)
            found = row and (row[3], row[4], row[5])
            if found != tuple(values):
                faults.append(f"{key}: {found}, not {tuple(values)}")
        elif kind == "chosen":
            row = chosen.get(key)
            if not row or tuple(row[1:]) != tuple(values):
                faults.append(f"chosen {key}: {row and tuple(row[1:])}, not {tuple(values)}")
        elif kind == "left":
            row = left.get(key)
            if not row or row[1] != values[0]:
                faults.append(f"left out {key}: {row and row[1]}, not {values[0]}")
        elif kind == "beyond" and key not in beyond:
            faults.append(f"{key} is not in the table beyond the reach")
    return faults


def run(def_path, lefs, arrivals, out):
    out.unlink(missing_ok=True)
    command = [sys.executable, str(SCRIPT), "--def", str(def_path), "--lef", *map(str, lefs), "--arrival",
               *(f"{corner}={path}" for corner, path in arrivals), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def judge(name, result, out, passes, expect, extra=lambda text: []):
    output = result.stdout + result.stderr
    faults = []
    if passes:
        if result.returncode != 0 or not out.is_file():
            faults.append(f"exit {result.returncode} without a report")
        else:
            text = out.read_text()
            if expect not in result.stdout:
                faults.append(f"no '{expect}' in its summary")
            faults += extra(text)
    elif result.returncode != 1 or "FAIL" not in output or expect not in output or out.exists():
        faults.append(f"exit {result.returncode}, not a failure naming '{expect}'")
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    print(f"{'WRONG' if faults else 'ok':5} {'pass' if passes else 'fail'} {name}: exit {result.returncode}, {last}")
    for fault in faults:
        print(f"      {fault}")
    return not faults


def synthetic(folder):
    lef = folder / "cells.lef"
    lef.write_text(LEF)
    results = []
    for name, (edits, arrival_edits, expect, wanted) in CASES.items():
        path, lefs = folder / f"{name}.def", [lef]
        if name == "empty_def":
            path.write_text("")
        elif name == "missing_def":
            path = folder / "absent.def"
            path.unlink(missing_ok=True)
        else:
            path.write_text(edited(name, good_def(), edits or []))
        if name == "lef_without_gate":
            lefs = [folder / f"{name}.lef"]
            lefs[0].write_text(LEF.split("MACRO sg13g2_slgcp_1")[0])
        elif name == "lef_unclosed":
            lefs = [folder / f"{name}.lef"]
            lefs[0].write_text(LEF.replace("END tiny_part\n", ""))
        elif name == "missing_lef":
            lefs = [lef, folder / "absent.lef"]

        arrivals = []
        for corner in ARRIVALS:
            file = folder / f"{name}_{corner}.arrival"
            file.unlink(missing_ok=True)
            change = arrival_edits.get(corner, [])
            if change != "missing":
                file.write_text(edited(name, arrival_text(corner), change))
            arrivals.append((corner, file))

        out = folder / f"{name}.rst"
        result = run(path, lefs, arrivals, out)
        results.append(judge(name, result, out, name in PASSES, expect,
                             lambda text, wanted=wanted: check_report(text, wanted)))
    return results


def moved_in(text, flop, x, y):
    """The DEF with the flop placed at x, y (database units)."""
    found = re.subn(rf"^(\s*-\s+{re.escape(flop)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                    lambda match: f"{match[1]}( {x} {y} )", text, count=1, flags=re.M)
    if found[1] != 1:
        raise SystemExit(f"WRONG real case: {flop} is not placed in the DEF")
    return found[0]


def nets_section(text):
    begin = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("\nEND NETS", begin.end())
    return begin, end


def without_port_net(text, port):
    """The DEF without the net on the port, its NETS count lowered by one."""
    begin, _ = nets_section(text)
    body = text[begin.end():]
    found = re.search(rf"^\s*- \S+ [^;]*\( PIN {re.escape(port)} \)[^;]*;\n", body, re.M)
    if not found:
        raise SystemExit(f"WRONG real case: no net on the port {port}")
    body = body[:found.start()] + body[found.end():]
    return text[:begin.start()] + f"NETS {int(begin[1]) - 1} ;" + body


def pin_moved(text, instance, pin, net):
    """The DEF with the instance's pin taken off its net and put on another."""
    begin, end = nets_section(text)
    body = text[begin.end():end]
    member = f"( {instance} {pin} )"
    if body.count(member) != 1:
        raise SystemExit(f"WRONG real case: {member} is not on exactly one net")
    body = body.replace(member + " ", "", 1) if member + " " in body else body.replace(member, "", 1)
    head = re.search(rf"^\s*- {re.escape(net)} ", body, re.M)
    if not head:
        raise SystemExit(f"WRONG real case: no net {net}")
    body = body[:head.end()] + member + " " + body[head.end():]
    return text[:begin.end()] + body + text[end:]


def real(folder, def_path, lefs, arrivals):
    """The same faults put into a routed level: one spare flop 150 um beyond the die's upper right corner on
    both axes, the port's clock net taken out, and the nearest pin of the spare flop closest to the free clock
    moved onto a macro's clock net and onto the port's net."""
    results = []
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        print(f"WRONG real cases: {def_path}: {error.strerror}")
        return [False]
    flops = sorted(re.findall(r"^\s*- (spare_c\d+r\d+_flop) ", text, re.M))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not flops or not die or not units:
        print(f"WRONG real cases: {def_path} lacks spare flops, DIEAREA or UNITS")
        return [False]

    # the level as routed, for its nearest pins and their nets
    out = folder / "real_own.rst"
    result = run(def_path, lefs, arrivals, out)
    results.append(judge("real_own", result, out, True, "spare flops"))
    if not results[-1]:
        return results
    report = out.read_text()
    every = section(report, "Every spare flop")
    left = section(report, "Free clock nets left out")
    macro_nets = [row[0] for row in left if row[1].startswith("into ")]
    plain = [row for row in every if "[" not in row[5]]
    if not macro_nets or not plain:
        print("WRONG real cases: the level has no macro clock net, or no nearest pin without an index")
        return results + [False]
    closest = min(plain, key=lambda row: float(row[4]))

    flop = flops[0]
    margin = 150 * int(units[1])
    path = folder / "real_moved_far.def"
    path.write_text(moved_in(text, flop, int(die[3]) + margin, int(die[4]) + margin))
    out = folder / "real_moved_far.rst"

    def listed(report):
        rows = [row for row in section(report, "Every spare flop") if row[0] == flop]
        faults = check_report(report, [("beyond", flop)])
        if not rows or float(rows[0][4]) < 300:
            faults.append(f"{flop} is not measured at 300 um or more")
        return faults
    results.append(judge("real_moved_far", run(path, lefs, arrivals, out), out, True, f"farthest {flop} at", listed))

    path = folder / "real_free_nets_removed.def"
    path.write_text(without_port_net(text, "clk"))
    out = folder / "real_free_nets_removed.rst"
    results.append(judge("real_free_nets_removed", run(path, lefs, arrivals, out), out, False,
                         "no net on the clock port clk"))

    instance, pin = closest[5].rsplit("/", 1)
    for name, net in (("real_pin_on_macro_net", macro_nets[0]), ("real_pin_on_port_net", "clk")):
        path = folder / f"{name}.def"
        path.write_text(pin_moved(text, instance, pin, net))
        out = folder / f"{name}.rst"

        def moved(report, net=net):
            rows = {row[0]: row for row in section(report, "Every spare flop")}
            faults = []
            if closest[5] in {row[0] for row in section(report, "Chosen free-clock pins")}:
                faults.append(f"{closest[5]} on {net} is still chosen")
            row = rows.get(closest[0])
            if not row or float(row[4]) <= float(closest[4]):
                faults.append(f"{closest[0]} is not farther than {closest[4]} um")
            return faults
        results.append(judge(name, run(path, lefs, arrivals, out), out, True, "spare flops", moved))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/reach/tests")
    parser.add_argument("--real-def", help="a routed level into which the faults are also put")
    parser.add_argument("--real-lef", nargs="+", default=[])
    parser.add_argument("--real-arrival", nargs="+", default=[], metavar="CORNER=FILE")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    results = synthetic(folder)
    if args.real_def:
        arrivals = [tuple(value.split("=", 1)) for value in args.real_arrival]
        results += real(folder, args.real_def, args.real_lef, arrivals)
    else:
        print("routed level cases not run: no --real-def")
    print(f"spare reach test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
