#!/usr/bin/env python3
"""scripts/check_lef.py and scripts/unit_timing.py on a small level: its own views, a moved pin and shifted arcs."""

import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

NETLIST = """module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire clock;
 wire into;
 wire mid;
 wire held;
 sg13g2_buf_4 clock_buffer (.A(clk), .X(clock));
 sg13g2_buf_1 input_buffer (.A(d), .X(into));
 sg13g2_dfrbpq_1 launch_q (.Q(mid), .CLK(clock), .RESET_B(1'b1), .D(into));
 sg13g2_dfrbpq_1 capture_q (.Q(held), .CLK(clock), .RESET_B(1'b1), .D(mid));
 sg13g2_buf_1 output_buffer (.A(held), .X(q));
endmodule
"""

# net: (driver, loads, capacitance in pF); a name without a colon is a port
NETS = {
    "clk": ("clk", ["clock_buffer:A"], 0.004),
    "clock": ("clock_buffer:X", ["launch_q:CLK", "capture_q:CLK"], 0.010),
    "d": ("d", ["input_buffer:A"], 0.030),
    "into": ("input_buffer:X", ["launch_q:D"], 0.003),
    "mid": ("launch_q:Q", ["capture_q:D"], 0.003),
    "held": ("capture_q:Q", ["output_buffer:A"], 0.003),
    "q": ("output_buffer:X", ["q"], 0.025),
}

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "tiny"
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

# in the form of a hand-off SDC: port delays from a register of the level
SDC = """current_design tiny
create_clock -name clk -period 2.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.100000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {launch_q/CLK}] [get_ports {d}]
set_input_delay 0.600000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {launch_q/CLK}] [get_ports {d}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {launch_q/CLK}] [get_ports {q}]
set_output_delay 0.600000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {launch_q/CLK}] [get_ports {q}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {d}]
set_load -pin_load 0.020000 [get_ports {d}]
set_load -pin_load 0.020000 [get_ports {q}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
"""

# the reference register's clock arrival and the worst output slacks, as sign-off reports them
FIGURES = """read_lef {tech}
read_lef {cells}
read_liberty {lib}
read_verilog {netlist}
link_design tiny
read_spef {spef}
read_sdc {sdc}
set path [lindex [find_timing_paths -to [get_ports q] -path_delay max] 0]
puts "FIGURE output_setup [get_property $path slack]"
set path [lindex [find_timing_paths -to [get_ports q] -path_delay min] 0]
puts "FIGURE output_hold [get_property $path slack]"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "FIGURE arrival [get_property [get_pins launch_q/CLK] arrival_max_rise]"
"""

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE {width} BY 40.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.58 0 19.78 0.72 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 {d_low} 0.72 {d_high} ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.6 20.06 40.32 20.26 ;
    END
  END q
  OBS
{obstructions}  END
END tiny
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 40320 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 19680 360 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 10160 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 39960 20160 ) N ;
END PINS
NETS 1 ;
    - d ( PIN d ) ( input_buffer A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 10160 ) ( 5000 * )
      NEW Metal2 ( 5000 10160 ) ( * 12000 ) ;
END NETS
END DESIGN
"""


def obstructions(layers):
    return "".join(f"    LAYER {layer} ;\n     RECT  0 0 40.32 40.32 ;\n" for layer in layers)


def spef():
    text = HEADER
    for net, (driver, loads, capacitance) in NETS.items():
        text += f"\n*D_NET {net} {capacitance}\n*CONN\n"
        for pin, role in [(driver, "O"), *((load, "I") for load in loads)]:
            if ":" in pin:
                text += f"*I {pin} {role}\n"
            else:
                text += f"*P {pin} {'I' if role == 'O' else 'O'}\n"
        text += f"*CAP\n1 {driver} {capacitance}\n*RES\n"
        text += "".join(f"{number} {driver} {load} 40\n" for number, load in enumerate(loads, 1))
        text += "*END\n"
    return text


def shift_arc(text, pin, timing_type, shift):
    """Every arc of a type on a pin, with each value of its tables moved by shift ns."""
    start = text.index(f'pin("{pin}")')
    stop = text.find("pin(", start + 1)
    stop = len(text) if stop < 0 else stop

    def moved(match):
        return '"' + ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(",")) + '"'

    arcs = text[start:stop].split("timing()")
    for number, arc in enumerate(arcs[1:], 1):
        if f"timing_type : {timing_type};" in arc:
            arcs[number] = re.sub(r'"([-0-9.,e]+)"', moved, arc)
    return text[:start] + "timing()".join(arcs) + text[stop:]


def raise_capacitance(text, pin, extra):
    """The pin's capacitances raised by extra pF, as a model that lumps a long wire into the pin would have them."""
    start = text.index(f'pin("{pin}")')
    stop = text.find("pin(", start + 1)
    stop = len(text) if stop < 0 else stop

    def raised(match):
        return f"{match.group(1)}{float(match.group(2)) + extra:.6f}"

    block = re.sub(r"(\b(?:rise_|fall_)?capacitance\s*:\s*)([0-9.eE+-]+)", raised, text[start:stop])
    block = re.sub(r"(\b(?:rise_|fall_)capacitance_range\s*\()([0-9.eE+-]+)", raised, block)
    block = re.sub(r"(\b(?:rise_|fall_)capacitance_range\s*\([0-9.eE+-]+,\s*)([0-9.eE+-]+)", raised, block)
    return text[:start] + block + text[stop:]


def judge(name, result, expect, verdict):
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "PASS" in output
    else:
        good = result.returncode != 0 and expect in output
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    print(f"{'ok' if good else 'WRONG':5} {verdict} {name}: exit {result.returncode}, {last}")
    if not good:
        print(output)
    return good


def lef_cases(folder):
    (folder / "tiny.def").write_text(DEF)
    used = ["Metal1", "Metal2", "Metal3"]
    cases = [
        ("own", {}, None),
        ("moved_pin", {"d_low": "10.54", "d_high": "10.74"}, "pin d: 1 shapes not in the DEF"),
        ("off_grid", {"d_low": "10.0605", "d_high": "10.2605"}, "off the database grid"),
        ("other_outline", {"width": "40.80"}, "outline 40.8 x 40.32 um"),
        ("open_layer", {"obstructions": obstructions(["Metal1", "Metal3"])}, "Metal2 is used inside the outline"),
    ]
    results = []
    for name, change, expect in cases:
        values = {"width": "40.32", "d_low": "10.06", "d_high": "10.26", "obstructions": obstructions(used)}
        values.update(change)
        lef = folder / f"{name}.lef"
        lef.write_text(LEF.format(**values))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/check_lef.py"), "--lef", str(lef),
                                 "--def", str(folder / "tiny.def"), "--macro", "tiny"],
                                capture_output=True, text=True, timeout=60)
        results.append(judge(name, result, expect, "lef"))
    return results


def lib_cases(folder):
    env = os.environ
    (folder / "tiny.v").write_text(NETLIST)
    (folder / "tiny.spef").write_text(spef())
    (folder / "tiny.sdc").write_text(SDC)
    (folder / "tiny.lef").write_text(LEF.format(width="40.32", d_low="10.06", d_high="10.26",
                                                obstructions=obstructions(["Metal1", "Metal2", "Metal3"])))

    # the level's model, written as the hand-off writes it
    written = subprocess.run(env["CHECK_LAYOUT"].split() + [str(ROOT / "scripts/unit_lib.tcl")],
                             env={**env, "VIEW_LEFS": f"{env['TECH_LEF_KIT']} {env['STD_LEF']}",
                                  "VIEW_LIBS": env["STD_SLOW_LIB"], "VIEW_NETLIST": str(folder / "tiny.v"),
                                  "VIEW_TOP": "tiny", "VIEW_SPEF": str(folder / "tiny.spef"),
                                  "VIEW_SDC_IN": str(folder / "tiny.sdc"), "VIEW_SDC": str(folder / "view.sdc"),
                                  "VIEW_LIBRARY": "tiny_slow", "VIEW_LIB": str(folder / "own.lib")},
                             capture_output=True, text=True, timeout=120)
    if written.returncode != 0 or not (folder / "own.lib").exists():
        print(f"WRONG the model of the small level was not written:\n{written.stdout}{written.stderr}")
        return [False]

    script = folder / "figures.tcl"
    script.write_text(FIGURES.format(tech=env["TECH_LEF_KIT"], cells=env["STD_LEF"], lib=env["STD_SLOW_LIB"],
                                     netlist=folder / "tiny.v", spef=folder / "tiny.spef", sdc=folder / "tiny.sdc"))
    timed = subprocess.run(env["UNIT_TIMER"].split() + [str(script)], capture_output=True, text=True, timeout=120)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", timed.stdout, re.M))
    if set(figures) != {"output_setup", "output_hold", "arrival"}:
        print(f"WRONG the small level was not timed:\n{timed.stdout}{timed.stderr}")
        return [False]

    def report(setup_shift=0.0):
        return {"figures": {"clock_arrival_clk_func_slow_ns": float(figures["arrival"])},
                "checks": {"slack": {"items": [
                    {"name": "output_setup/func/slow", "status": "pass",
                     "text": f"{float(figures['output_setup']) + setup_shift:.5g} ns (at least 0), capture_q/Q to q"},
                    {"name": "output_hold/func/slow", "status": "pass",
                     "text": f"{float(figures['output_hold']):.5g} ns (at least 0), capture_q/Q to q"}]}}}

    own = (folder / "own.lib").read_text()
    # A pin 0.1 pF heavier only slows the driving cell: free without
    # --bind-driven, and a failure of the driven input rows with it.
    heavy = raise_capacitance(own, "d", 0.1)
    cases = [
        ("own", own, report(), None, []),
        ("own_bound", own, report(), None, ["--bind-driven"]),
        ("setup_arc_late", shift_arc(own, "d", "setup_rising", 0.05), report(), "d inputs setup at the level's slews", []),
        ("output_arc_late", shift_arc(own, "q", "rising_edge", 0.05), report(), "q outputs setup", []),
        ("other_signoff_run", own, report(0.02), "is not sign-off's", []),
        ("heavy_pin_free", heavy, report(), None, []),
        ("heavy_pin_bound", heavy, report(), "FAIL: d inputs setup: model", ["--bind-driven"]),
    ]
    results = []
    for name, model, signoff, expect, flags in cases:
        case = folder / name
        case.mkdir(exist_ok=True)
        (case / "tiny.lib").write_text(model)
        (case / "report.json").write_text(json.dumps(signoff))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/unit_timing.py"), "--timer", env["UNIT_TIMER"],
                                 "--top", "tiny", "--model", str(case / "tiny.lib"), "--model-lef", str(folder / "tiny.lef"),
                                 "--tech-lef", env["TECH_LEF_KIT"], "--lefs", env["STD_LEF"],
                                 "--driver-lib", env["STD_SLOW_LIB"], "--libs", env["STD_SLOW_LIB"],
                                 "--netlist", str(folder / "tiny.v"), "--spef", str(folder / "tiny.spef"),
                                 "--sdc", str(folder / "tiny.sdc"), "--report", str(case / "report.json"),
                                 "--signoff-corner", "slow", "--group", "d=d", "q=q", "--bound", "0.005",
                                 "--out", str(case / "out")] + flags, capture_output=True, text=True, timeout=300)
        results.append(judge(name, result, expect, "lib"))
    return results


def main():
    names = ("CHECK_LAYOUT", "UNIT_TIMER", "STD_SLOW_LIB", "TECH_LEF_KIT", "STD_LEF")
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        print(f"FAIL {', '.join(missing)} not set")
        return 1
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/unit_views")
    folder.mkdir(parents=True, exist_ok=True)
    results = lef_cases(folder) + lib_cases(folder)
    print(f"unit views test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
