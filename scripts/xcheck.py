#!/usr/bin/env python3
"""Four-state reset check: after reset no control output is unknown, and the handshakes stay low in reset."""

import argparse
import pathlib
import sys

import netlist
import simulate


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list and a top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", required=True, help="what is simulated, e.g. rtl, synth or final")
    parser.add_argument("--files", nargs="+", required=True, help="sources or netlists, then models")
    parser.add_argument("--ports-from", help="netlist or stub that declares the top's ports (default: the files)")
    parser.add_argument("--outputs", required=True, help="control outputs that must be known after reset")
    parser.add_argument("--low-in-reset", default="", help="outputs that must be 0 while rst_n is low")
    parser.add_argument("--period", type=float, default=7.299)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=40, help="cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(label, message):
    print(f"xcheck: FAIL {label}: {message}")
    sys.exit(1)


def ports(arguments):
    """Port names and widths of the top, read from a netlist or from an ANSI header."""
    sources = [arguments.ports_from] if arguments.ports_from else arguments.files
    for path in sources:
        try:
            modules = netlist.read([path])
        except (netlist.NetlistError, IndexError, ValueError, KeyError):
            continue
        if arguments.top in modules and modules[arguments.top].direction:
            return modules[arguments.top]
    fail(arguments.label, f"no file declares the ports of {arguments.top} in a form that this script reads; "
                          "give --ports-from")


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.out)
    outputs = [name for name in arguments.outputs.split(",") if name]
    low = [name for name in arguments.low_in_reset.split(",") if name]
    module = ports(arguments)
    unknown = [name for name in outputs + low if module.direction.get(name) != "output"]
    if unknown:
        fail(arguments.label, f"{', '.join(unknown)} are no outputs of {arguments.top}")
    if "rst_n" not in module.direction or "clk" not in module.direction:
        fail(arguments.label, f"{arguments.top} has no clk or rst_n")

    # rst_n is unknown until it falls, so the state starts unknown and only the reset clears it
    declarations, connections = simulate.port_declarations(module, {"rst_n": "1'bx"})
    half = arguments.period / 2
    shown = " ".join(f"{name}=%b" for name in outputs)
    lines = [
        "`timescale 1ns/1ps",
        "module xcheck_tb;",
        declarations,
        "",
        f"  {arguments.top} dut (",
        connections,
        "  );",
        "",
        "  task automatic sample(input string phase, input int cycle);",
        f'    $display("%s %0d {shown}", phase, cycle, {", ".join(outputs)});',
        "  endtask",
        "",
        "  initial begin",
        '    #0.5 sample("P", -1);',
        "    #0.5 rst_n = 0;",
        "    #0.5 sample(\"R\", -1);",
        f"    for (int cycle = 0; cycle < {arguments.reset_cycles + arguments.cycles}; cycle++) begin",
        f"      #{half - 1.5} clk = 1;",
        f"      #{half} clk = 0;",
        f"      if (cycle == {arguments.reset_cycles - 1}) rst_n = 1;",
        f"      #1.5 sample(cycle < {arguments.reset_cycles} ? \"R\" : \"A\", cycle);",
        "    end",
        '    $display("SIM END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "xcheck_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    try:
        log = simulate.run(arguments.simulator, [*arguments.files, bench], "xcheck_tb", folder, arguments.timeout)
    except simulate.SimulationError as error:
        fail(arguments.label, str(error))

    # R lines are sampled with rst_n low, A lines after its release
    faults = {}
    samples = 0
    unknown_at_start = []
    for line in log.splitlines():
        words = line.split()
        if len(words) != 2 + len(outputs) or words[0] not in ("P", "R", "A"):
            continue
        values = dict(word.split("=") for word in words[2:])
        if words[0] == "P":
            unknown_at_start = [name for name in outputs if values[name].lower() not in ("0", "1")]
            continue
        samples += 1
        cycle = int(words[1])
        phase = "in reset" if words[0] == "R" else "after reset"
        for name in outputs:
            if values[name].lower() not in ("0", "1"):
                faults.setdefault(f"{name} is {values[name]} {phase}", []).append(cycle)
        if words[0] == "R":
            for name in low:
                if values[name] == "1":
                    faults.setdefault(f"{name} is 1 while rst_n is low", []).append(cycle)
    faults = [f"{fault}, first at cycle {cycles[0]}, {len(cycles)} samples" for fault, cycles in faults.items()]
    expected = arguments.reset_cycles + arguments.cycles + 1
    if samples != expected:
        fail(arguments.label, f"the log holds {samples} samples of {expected}, see {folder / 'sim.log'}")
    report = folder / "xcheck.txt"
    start = f"unknown before reset: {', '.join(unknown_at_start) or 'none'}\n"
    report.write_text(start + ("".join(f"{fault}\n" for fault in faults) or "no fault\n"))
    if faults:
        for fault in faults:
            print(f"xcheck: {arguments.label}: {fault}")
        fail(arguments.label, f"{len(faults)} faults, see {report}")
    print(f"xcheck: PASS {arguments.label} {arguments.top}: {', '.join(outputs)} known "
          f"over {arguments.cycles} cycles after reset" + (f", {', '.join(low)} low in reset" if low else "")
          + f" ({len(unknown_at_start)} of them unknown before reset)")


if __name__ == "__main__":
    main()
