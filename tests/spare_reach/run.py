#!/usr/bin/env python3
"""The spare reach must list a spare flop that lies far from the free clock and must fail on a level without
a free clock, without a spare flop, or with an input that it cannot read."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/spare_reach.py"

LEF = """VERSION 5.8 ;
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
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 11.0 1.0 11.6 1.6 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 2.0 1.0 2.4 1.4 ;
    END
  END D
  PIN Q
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 0.8 0.6 3.0 ;
    END
  END Q
  OBS
    LAYER Metal1 ;
      RECT 0 0 12.48 0.3 ;
  END
END sg13g2_sdfrbpq_1

MACRO sg13g2_buf_8
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.5 1.5 0.9 1.9 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        POLYGON 3.5 1.0 3.9 1.0
          3.9 2.5 3.5 2.5 ;
    END
  END X
END sg13g2_buf_8

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 7.2 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 6.0 1.2 6.4 1.6 ;
    END
  END CLK
  PIN GATE
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.3 1.0 0.7 1.4 ;
    END
  END GATE
  PIN GCLK
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 4.0 2.0 4.4 2.6 ;
    END
  END GCLK
END sg13g2_slgcp_1
"""

# Pins in um: the port clk at x 0, y 150; clkbuf_0 X at 103.5 to 103.9, 101.0 to 102.5;
# u_gate CLK at 156.0 to 156.4, 101.2 to 101.6; u_reg CLK (FS) at 211.0 to 211.6,
# 102.18 to 102.78. spare_c00r00_flop (FN) has its CLK at 180.88 to 181.48, 131.0 to 131.6,
# and spare_c01r00_flop (S) at 20.88 to 21.48, 172.18 to 172.78.
COMPONENTS = [
    "    - clkbuf_0 sg13g2_buf_8 + PLACED ( 100000 100000 ) N ;",
    "    - u_gate sg13g2_slgcp_1 + PLACED ( 150000 100000 ) N ;",
    "    - u_reg sg13g2_sdfrbpq_1 + PLACED ( 200000 100000 ) FS ;",
    "    - u_greg sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;",
    "    - spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 180000 130000 ) FN ;",
    "    - spare_c01r00_flop sg13g2_sdfrbpq_1 + PLACED ( 20000 170000 ) S ;",
]
NETS = [
    "    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK\n"
    "      + ROUTED Metal3 ( 0 150000 ) ( 100700 * ) Via2_YX\n"
    "      NEW Metal2 ( 100700 150000 ) ( * 101700 ) ;",
    "    - clk_free ( clkbuf_0 X ) ( u_gate CLK ) ( u_reg CLK ) + USE CLOCK\n"
    "      + ROUTED Metal2 ( 103700 101700 ) ( 156200 * )\n"
    "      NEW Metal2 ( 156200 101700 ) ( * 101400 )\n"
    "      NEW Metal1 ( 156200 101400 ) Via1_XY\n"
    "      NEW Metal2 ( 156200 101700 ) ( 211300 * ) ( * 102480 )\n"
    "      NEW Metal1 ( 211300 102480 ) RECT ( -100 -100 100 100 ) ;",
    "    - gclk ( u_gate GCLK ) ( u_greg CLK ) ( spare_c00r00_flop CLK ) ( spare_c01r00_flop CLK ) + USE CLOCK\n"
    "      + ROUTED Metal2 ( 154200 102300 ) ( 181000 * ) ( * 131300 ) ;",
    "    - spare_q ( spare_c00r00_flop Q ) ( u_reg D ) + USE SIGNAL ;",
]


CLOCK_PORT = ("    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
              "        + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + FIXED ( 0 150000 ) N ;\n")


def good_def():
    return "\n".join([
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 400000 300000 ) ;", f"COMPONENTS {len(COMPONENTS)} ;", *COMPONENTS, "END COMPONENTS",
        "PINS 1 ;", CLOCK_PORT + "END PINS", f"NETS {len(NETS)} ;", *NETS, "END NETS", "END DESIGN", ""])


FREE_NETS = NETS[0] + "\n" + NETS[1] + "\n"

# name: edits of the good DEF as (old, new), and what must show. A passing case
# names rows of the report as (flop, clocked by, reach, nearest pin, wire), a
# failing one the text of its error.
CASES = {
    "own": ([], "2 spare flops, farthest spare_c00r00_flop at 53.88 um, 0 beyond 100 um",
            [("spare_c00r00_flop", "u_gate", "53.88", "u_gate/CLK", "29.30"),
             ("spare_c01r00_flop", "u_gate", "42.60", "port clk", "22.18")]),
    "moved_far": ([("spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 180000 130000 )",
                    "spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 380000 280000 )")],
                  "farthest spare_c00r00_flop at 347.50 um, 1 beyond 100 um",
                  [("spare_c00r00_flop", "u_gate", "347.50", "u_reg/CLK", "347.90")]),
    "on_free_clock": ([("( spare_c01r00_flop CLK ) ", ""), ("( u_reg CLK )", "( u_reg CLK ) ( spare_c01r00_flop CLK )")],
                      "0 beyond 100 um",
                      [("spare_c01r00_flop", "free clock", "0.00", "spare_c01r00_flop/CLK", "22.18")]),
    "free_nets_removed": ([(FREE_NETS, ""), ("NETS 4 ;", "NETS 2 ;")], "no net on the clock port clk", []),
    "port_net_alone": ([("( PIN clk ) ( clkbuf_0 A )", "( PIN clk )"), (NETS[1] + "\n", ""), ("NETS 4 ;", "NETS 3 ;")],
                       "reaches no cell", []),
    "no_clock_port": ([("PINS 1 ;", "PINS 0 ;"), (CLOCK_PORT, "")], "the design has no port clk", []),
    "no_spare_flop": ([("spare_c0", "extra_c0")], "holds no spare flop", []),
    "other_flop_master": ([("spare_c01r00_flop sg13g2_sdfrbpq_1", "spare_c01r00_flop sg13g2_dfrbpq_1")],
                          "not a sg13g2_sdfrbpq_", []),
    "unplaced_flop": ([("sg13g2_sdfrbpq_1 + PLACED ( 20000 170000 ) S", "sg13g2_sdfrbpq_1")],
                      "spare_c01r00_flop is not placed", []),
    "broken_net": ([("( u_reg CLK ) +", "( u_reg CLK +")], "cannot read the net clk_free", []),
    "short_section": ([("COMPONENTS 6 ;", "COMPONENTS 7 ;")], "declares 7 records and holds 6", []),
    "unreadable_wiring": ([("( * 101400 )", "( * 101400 7 8 )")], "cannot read the wiring", []),
    "unrouted": ([(NETS[0].split("\n", 1)[1], "      ;"), (NETS[1].split("\n", 1)[1], "      ;")], "not a routed level", []),
    "unknown_orientation": ([("( 180000 130000 ) FN", "( 180000 130000 ) XY")], "cannot read the orientation XY", []),
    "empty_def": (None, "has no DESIGN", []),
    "missing_def": (None, "No such file", []),
    "lef_without_gate": (None, "u_gate is a sg13g2_slgcp_1, which no LEF defines", []),
    "lef_unclosed": (None, "has no END sg13g2_slgcp_1", []),
    "missing_lef": (None, "No such file", []),
}
PASSES = {"own", "moved_far", "on_free_clock"}


def edited(name, edits):
    text = good_def()
    for old, new in edits:
        if text.count(old) < 1 or (name != "no_spare_flop" and text.count(old) != 1):
            raise SystemExit(f"WRONG case {name}: its edit does not apply once: {old.strip()[:40]}")
        text = text.replace(old, new)
    return text


def report_rows(text):
    """Rows of the table of every spare flop, as lists of cells."""
    part = text.split("Every spare flop", 1)[-1]
    rows = []
    for line in part.splitlines():
        if line.startswith("``spare_"):
            rows.append([cell.strip("`") for cell in re.split(r"\s{2,}", line.strip())])
    return rows


def check_rows(text, wanted):
    rows = {row[0]: row for row in report_rows(text)}
    faults = []
    for flop, source, reach, pin, wire in wanted:
        row = rows.get(flop)
        if row is None or len(row) != 8:
            faults.append(f"{flop}: no full row")
        elif (row[3], row[4], row[5], row[7]) != (source, reach, pin, wire):
            faults.append(f"{flop}: {row[3]}, {row[4]}, {row[5]}, {row[7]}, not {source}, {reach}, {pin}, {wire}")
    return faults


def run(name, def_path, lefs, out):
    out.unlink(missing_ok=True)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--lef", *map(str, lefs), "--out", str(out)],
                          capture_output=True, text=True, timeout=600)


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
    for name, (edits, expect, rows) in CASES.items():
        path, lefs = folder / f"{name}.def", [lef]
        if name == "empty_def":
            path.write_text("")
        elif name == "missing_def":
            path = folder / "absent.def"
            path.unlink(missing_ok=True)
        else:
            path.write_text(edited(name, edits or []))
        if name == "lef_without_gate":
            lefs = [folder / f"{name}.lef"]
            lefs[0].write_text(LEF.split("MACRO sg13g2_slgcp_1")[0])
        elif name == "lef_unclosed":
            lefs = [folder / f"{name}.lef"]
            lefs[0].write_text(LEF.replace("END sg13g2_slgcp_1\n", ""))
        elif name == "missing_lef":
            lefs = [lef, folder / "absent.lef"]
        out = folder / f"{name}.rst"
        result = run(name, path, lefs, out)
        results.append(judge(name, result, out, name in PASSES, expect, lambda text, rows=rows: check_rows(text, rows)))
    return results


def moved_in(text, flop, x, y):
    """The DEF with the flop placed at x, y (database units)."""
    found = re.subn(rf"^(\s*-\s+{re.escape(flop)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                    lambda match: f"{match[1]}( {x} {y} )", text, count=1, flags=re.M)
    if found[1] != 1:
        raise SystemExit(f"WRONG real case: {flop} is not placed in the DEF")
    return found[0]


def without_port_net(text, port):
    """The DEF without the net on the port, its NETS count lowered by one."""
    begin = re.search(r"^NETS (\d+) ;", text, re.M)
    body = text[begin.end():]
    found = re.search(rf"^\s*- \S+ [^;]*\( PIN {re.escape(port)} \)[^;]*;\n", body, re.M)
    if not found:
        raise SystemExit(f"WRONG real case: no net on the port {port}")
    body = body[:found.start()] + body[found.end():]
    return text[:begin.start()] + f"NETS {int(begin[1]) - 1} ;" + body


def real(folder, def_path, lefs):
    """The same faults put into a routed level: one spare flop 150 um beyond the die's upper right corner on
    both axes, and the port's clock net taken out."""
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
    flop = flops[0]
    margin = 150 * int(units[1])
    path = folder / "real_moved_far.def"
    path.write_text(moved_in(text, flop, int(die[3]) + margin, int(die[4]) + margin))
    out = folder / "real_moved_far.rst"

    def listed(report):
        beyond = report.split("Beyond the reach", 1)[-1].split("Every spare flop", 1)[0]
        rows = [row for row in report_rows(report) if row[0] == flop]
        faults = [] if f"``{flop}``" in beyond else [f"{flop} is not in the table beyond the reach"]
        if not rows or float(rows[0][4]) < 300:
            faults.append(f"{flop} is not measured at 300 um or more")
        return faults
    results.append(judge("real_moved_far", run("real_moved_far", path, lefs, out), out, True,
                         f"farthest {flop} at", listed))

    path = folder / "real_free_nets_removed.def"
    path.write_text(without_port_net(text, "clk"))
    out = folder / "real_free_nets_removed.rst"
    results.append(judge("real_free_nets_removed", run("real_free_nets_removed", path, lefs, out), out, False,
                         "no net on the clock port clk"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/reach/tests")
    parser.add_argument("--real-def", help="a routed level into which the faults are also put")
    parser.add_argument("--real-lef", nargs="+", default=[])
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    results = synthetic(folder)
    if args.real_def:
        results += real(folder, args.real_def, args.real_lef)
    else:
        print("routed level cases not run: no --real-def")
    print(f"spare reach test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
