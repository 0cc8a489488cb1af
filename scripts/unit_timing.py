#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"unit_timing: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def ports_of(netlist, top):
    text = read(netlist)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"{netlist} has no module {top}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        fail(f"{netlist}: module {top} declares no port")
    return ports


def wrapper(ports, top, name):
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{port};" for direction, width, port in ports]
    connections = ",\n    ".join(f".{port}({port})" for _, _, port in ports)
    lines += [f" {top} u_unit ({connections});", "endmodule", ""]
    return "\n".join(lines)


# The wrapper keeps the level's own constraints for its ports. Port delays
# that count from a register inside the level count from the clock edge at
# the pin instead, moved by sign-off's mean clock arrival at the level's
# registers: an input arrives that much later and an output is captured
# that much later. The arrival is derated late for the longest paths and
# early for the shortest, as the timer derates the reference register's
# clock. The model's setup and hold arcs carry the derates already, and its
# delay arcs are nominal, which the derates then turn late and early.
def wrapper_sdc(sdc, text, arrival):
    derates = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", text, re.M))
    if set(derates) != {"early", "late"}:
        fail(f"{sdc} has no plain early and late derate")
    out = []
    for line in text.splitlines():
        if re.match(r"\s*current_design\b", line):
            continue
        if re.match(r"\s*set_(input|output)_delay\b", line):
            match = re.match(r"(\s*set_(?:input|output)_delay\s+)([-0-9.eE]+)(.*)$", line)
            if not match or "-reference_pin" not in line or not re.search(r"\s-(max|min)\s", line):
                fail(f"{sdc}: port delay without a reference register or a side: {line}")
            derate = float(derates["late" if " -max " in line else "early"])
            shift = arrival * derate if line.lstrip().startswith("set_input_delay") else -arrival * derate
            rest = re.sub(r"\s*-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", match.group(3))
            line = f"{match.group(1)}{float(match.group(2)) + shift:.6f}{rest}"
        out.append(line)
    return "\n".join(out) + "\n"


# Each data input driven by a ramp of the slew that its driving cell gives
# in the level, in place of the cell. The driving cell sees the port's wire
# as a lumped capacitance on the model, and as a network in the level.
def ramp_sdc(text, slews, clock_ports):
    out = []
    for line in text.splitlines():
        port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if line.lstrip().startswith("set_driving_cell") and port and port.group(1) not in clock_ports:
            continue
        out.append(line)
    for port, (rise, fall) in sorted(slews.items()):
        out.append(f"set_input_transition -rise {rise:.6f} [get_ports {{{port}}}]")
        out.append(f"set_input_transition -fall {fall:.6f} [get_ports {{{port}}}]")
    return "\n".join(out) + "\n"


SLEWS = """
set clock_ports [get_property [get_clocks] sources]
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    puts "SLEW [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
}
"""


QUERY = """
proc worst {{side pattern direction delay}} {{
  set ports {{}}
  foreach port [get_ports -quiet $pattern] {{
    if {{[get_property $port direction] eq $direction}} {{
      lappend ports $port
    }}
  }}
  if {{[llength $ports] == 0}} {{
    return "none"
  }}
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {{
    set slack [get_property $path slack]
    if {{$worst eq "" || $slack < $worst}} {{
      set worst $slack
    }}
  }}
  if {{$worst eq ""}} {{
    return "untimed"
  }}
  return $worst
}}

foreach {{group pattern}} {{{groups}}} {{
  foreach {{side direction}} {{-from input -to output}} {{
    foreach delay {{max min}} {{
      puts "SLACK $group $direction $delay [worst $side $pattern $direction $delay]"
    }}
  }}
}}
"""


def session(layout, script, log):
    with open(log, "w") as handle:
        result = subprocess.run(layout.split() + [script], stdout=handle, stderr=subprocess.STDOUT)
    text = read(log)
    if result.returncode != 0:
        fail(f"{script} stopped with exit code {result.returncode}, see {log}")
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error", line)]
    if errors:
        fail(f"{log}: {errors[0]}")
    slacks = {}
    slews = {}
    for line in text.splitlines():
        if line.startswith("SLEW "):
            fields = line.split()
            try:
                slews[fields[1]] = (float(fields[2]), float(fields[3]))
            except (IndexError, ValueError):
                fail(f"{log}: unparsed line {line}")
        if line.startswith("SLACK "):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{log}: unparsed line {line}")
            group, direction, delay, value = fields[1:]
            if value not in ("none", "untimed"):
                try:
                    value = float(value)
                except ValueError:
                    fail(f"{log}: unparsed slack in {line}")
            slacks[(group, direction, delay)] = value
    return slacks, slews


def signoff_item(report, name):
    for item in json.loads(read(report))["checks"].get("slack", {}).get("items", []):
        if item["name"] == name:
            match = re.match(r"([-0-9.eE]+) ns", item["text"])
            if not match:
                fail(f"{report}: unparsed item {name}: {item['text']}")
            return float(match.group(1))
    fail(f"{report} has no slack item {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in sign-off's timer")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEFs of the level's cells and blocks")
    parser.add_argument("--model-lef", required=True, help="LEF abstract of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", required=True, help="Liberty model of the level")
    parser.add_argument("--driver-lib", required=True, help="Liberty of the port's driving cell")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty views of the level's cells and blocks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the level's stand-alone SDC for this mode and corner")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--signoff-corner", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--group", nargs="+", required=True, help="NAME=PATTERN of a port group")
    parser.add_argument("--bound", type=float, required=True, help="largest slack difference, ns")
    parser.add_argument("--bind-driven", action="store_true",
                        help="bound the inputs with the driving cells too, for a level whose ports are buffered at their pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    groups = []
    for value in args.group:
        name, sep, pattern = value.partition("=")
        if not sep or not pattern:
            fail(f"--group {value} is not NAME=PATTERN")
        groups.append((name, pattern))
    query = QUERY.format(groups=" ".join(f"{name} {{{pattern}}}" for name, pattern in groups))
    figures = json.loads(read(args.report)).get("figures", {})
    key = f"clock_arrival_clk_{args.mode}_{args.signoff_corner}_ns"
    if key not in figures:
        fail(f"{args.report} has no figure {key}")
    arrival = figures[key]

    sdc = read(args.sdc)
    clock_ports = re.findall(r"^\s*create_clock\b.*\[get_ports \{?([^}\]]+)\}?\]\s*$", sdc, re.M)
    if not clock_ports:
        fail(f"{args.sdc} creates no clock on a port")

    def level_session(label, constraints):
        script = os.path.join(args.out, f"level_{label}.tcl")
        with open(os.path.join(args.out, f"level_{label}.sdc"), "w") as handle:
            handle.write(constraints)
        with open(script, "w") as handle:
            handle.write("".join(f"read_lef {lef}\n" for lef in [args.tech_lef] + args.lefs))
            handle.write("".join(f"read_liberty {lib}\n" for lib in args.libs))
            handle.write(f"read_verilog {args.netlist}\nlink_design {args.top}\nread_spef {args.spef}\n")
            handle.write(f"read_sdc {os.path.join(args.out, f'level_{label}.sdc')}\n{SLEWS}{query}")
        return session(args.timer, script, script.replace(".tcl", ".log"))

    name = f"{args.top}_wrapper"
    with open(os.path.join(args.out, "wrapper.v"), "w") as handle:
        handle.write(wrapper(ports_of(args.netlist, args.top), args.top, name))

    def model_session(label, constraints):
        script = os.path.join(args.out, f"model_{label}.tcl")
        with open(os.path.join(args.out, f"model_{label}.sdc"), "w") as handle:
            handle.write(constraints)
        with open(script, "w") as handle:
            handle.write(f"read_lef {args.tech_lef}\nread_lef {args.model_lef}\n")
            handle.write(f"read_liberty {args.driver_lib}\nread_liberty {args.model}\n")
            handle.write(f"read_verilog {os.path.join(args.out, 'wrapper.v')}\nlink_design {name}\n")
            handle.write(f"read_sdc {os.path.join(args.out, f'model_{label}.sdc')}\n{query}")
        return session(args.timer, script, script.replace(".tcl", ".log"))[0]

    # as sign-off times the level, with the driving cells
    level, slews = level_session("driven", sdc)
    model = model_session("driven", wrapper_sdc(args.sdc, sdc, arrival))
    if not slews:
        fail("the level reports no input slew")

    # with the level's slews at the pins, which the writer is held to
    ramped = ramp_sdc(sdc, slews, clock_ports)
    level_ramp, _ = level_session("ramp", ramped)
    model_ramp = model_session("ramp", wrapper_sdc(args.sdc, ramped, arrival))

    # the level must give sign-off's own worst output slacks
    misses = []
    anchors = []
    for delay, item in (("max", "output_setup"), ("min", "output_hold")):
        values = [value for (group, direction, kind), value in level.items()
                  if direction == "output" and kind == delay and isinstance(value, float)]
        signed = signoff_item(args.report, f"{item}/{args.mode}/{args.signoff_corner}")
        if not values:
            fail(f"the level times no output for {item}")
        anchors.append((item, min(values), signed))
        if abs(min(values) - signed) > 0.001:
            misses.append(f"the level's {item} of {min(values):.4f} ns is not sign-off's {signed:.5g} ns")

    def difference(key, ours, theirs, label, bounded):
        if key not in ours or key not in theirs:
            fail(f"no slack for {' '.join(key)}")
        if isinstance(ours[key], float) and isinstance(theirs[key], float):
            value = ours[key] - theirs[key]
            if bounded and abs(value) > args.bound:
                misses.append(f"{label}: model {ours[key]:.4f} ns, level {theirs[key]:.4f} ns")
            return value
        misses.append(f"{label}: model {ours[key]}, level {theirs[key]}")
        return None

    rows = []
    for group, _ in groups:
        for direction in ("input", "output"):
            for delay in ("max", "min"):
                key = (group, direction, delay)
                if level.get(key) == "none" and model.get(key) == "none":
                    continue
                label = f"{group} {direction}s {'setup' if delay == 'max' else 'hold'}"
                # an output's timing does not depend on the inputs' drive
                driven = difference(key, model, level, label, direction == "output" or args.bind_driven)
                ramp = difference(key, model_ramp, level_ramp, f"{label} at the level's slews", True)
                rows.append((label, level[key], model[key], driven, ramp))

    number = lambda value: f"{value:9.4f}" if isinstance(value, float) else f"{value:>9}"
    picos = lambda value: f"{value * 1000:+8.1f}" if value is not None else f"{'-':>8}"
    out = [f"Ports of {args.top} in {args.mode} at {args.signoff_corner}: its Liberty model in a wrapper "
           f"against the level's netlist and parasitics", "",
           f"Port delays count from the clock pin plus sign-off's mean clock arrival of {arrival:.4f} ns.",
           "Slacks in ns, differences of the model from the level in ps, with the specification's driving",
           "cell at each input and with a ramp of the slew that the cell gives at the level's pin.", "",
           f"{'ports':<24} {'level':>9} {'model':>9} {'driven':>8} {'ramp':>8}"]
    for label, theirs, ours, driven, ramp in rows:
        out.append(f"{label:<24} {number(theirs)} {number(ours)} {picos(driven)} {picos(ramp)}")
    worst = max(abs(row[4]) for row in rows if row[4] is not None)
    driven_worst = max(abs(row[3]) for row in rows if row[3] is not None)
    out += ["", f"Largest difference at the level's slews: {worst * 1000:.1f} ps; bound {args.bound * 1000:.0f} ps,"]
    if args.bind_driven:
        out += [f"also with the driving cells, where the largest is {driven_worst * 1000:.1f} ps: the level buffers its",
                "ports at their pins, so the model's pin capacitance holds no long wire."]
    else:
        out += ["also for outputs with the driving cells. Inputs with the driving cells are not bound, since the",
                f"model lumps each port's wire into its pin capacitance; the largest with them is {driven_worst * 1000:.1f} ps."]
    out += ["", "The level's worst output slacks against sign-off's own:"]
    for item, ours, signed in anchors:
        out.append(f"{item:<14} {ours:9.4f} ns, sign-off {signed:.5g} ns")
    out.append("")
    out += [f"FAIL: {miss}" for miss in misses] or [f"PASS: within {args.bound * 1000:.0f} ps of the level"]
    with open(os.path.join(args.out, "unit_timing.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
