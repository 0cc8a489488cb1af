#!/usr/bin/env python3
"""One capture cycle in test mode with the SRAM outputs unknown: every bank output register must read 0, or keep its value."""

import argparse
import pathlib
import re
import sys

import netlist
import simulate


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list and a top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--registers", required=True, help="regular expression for the register instances")
    parser.add_argument("--count", type=int, required=True, help="number of registers that it must match")
    parser.add_argument("--macros", default="RM_IHPSG13_", help="cell name prefix of the SRAMs")
    parser.add_argument("--expect", choices=("zero", "keep"), default="zero",
                        help="the registers read 0 after the capture, or keep the 1 that scan loaded")
    parser.add_argument("--period", type=float, default=40.0, help="clock period in ns")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"xcheck_testmode: FAIL {message}")
    sys.exit(1)


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.out)
    try:
        modules = netlist.read([arguments.netlist])
        tracer = netlist.Tracer(modules, arguments.top)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    module = modules[arguments.top]
    pattern = re.compile(arguments.registers)
    registers = sorted(instance.name for instance in module.instances
                       if pattern.match(instance.name) and netlist.SCAN_FLOPS.match(instance.cell))
    macros = [instance.name for instance in module.instances if instance.cell.startswith(arguments.macros)]
    if len(registers) != arguments.count:
        fail(f"{len(registers)} scan flops match {arguments.registers}, expected {arguments.count}")
    if not macros:
        fail(f"{arguments.top} holds no macro named {arguments.macros}*")

    # Every chain is filled with ones, so that the registers differ from the 0 that the capture must bring.
    lengths = []
    for bit in range(module.width.get("scan_in", 0)):
        chain = tracer.trace(bit)
        if chain.problem:
            fail(f"chain {bit} cannot be loaded: {chain.problem}")
        lengths.append(len(chain.flops))
    if not lengths:
        fail(f"{arguments.top} has no scan chain to load")
    width = len(lengths)
    values = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "scan_in": f"{width}'b" + "1" * width}
    declarations, connections = simulate.port_declarations(module, values)
    half = arguments.period / 2
    peek_registers = [f'    $display("{{phase}} {name} %b", dut.{simulate.hierarchical(name)}.Q);' for name in registers]
    peek_macros = [f'    $display("M {name} %b", dut.{simulate.hierarchical(name)}.A_DOUT);' for name in macros]
    lines = [
        "`timescale 1ns/1ps",
        "module xcheck_testmode_tb;",
        declarations,
        "",
        f"  {arguments.top} dut (",
        connections,
        "  );",
        "",
        "  initial begin",
        f"    repeat ({max(lengths)}) begin",
        f"      #{half} clk = 1;",
        f"      #{half} clk = 0;",
        "    end",
        "    scan_en = 0;",
        f"    #{half};",
        *[line.format(phase="L") for line in peek_registers],
        *peek_macros,
        "    clk = 1;",
        f"    #{half} clk = 0;",
        "    #1;",
        *[line.format(phase="C") for line in peek_registers],
        '    $display("SIM END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "xcheck_testmode_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    try:
        log = simulate.run(arguments.simulator, [*arguments.models, arguments.netlist, bench], "xcheck_testmode_tb",
                           folder, arguments.timeout)
    except simulate.SimulationError as error:
        fail(str(error))

    # L: after the load, M: the SRAM outputs at the capture edge, C: after the capture
    seen = {"L": {}, "C": {}, "M": {}}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in seen:
            seen[words[0]][words[1]] = words[2].lower()
    if set(seen["L"]) != set(registers) or set(seen["C"]) != set(registers) or set(seen["M"]) != set(macros):
        fail(f"the log lacks some registers or macros, see {folder / 'sim.log'}")
    faults = []
    known = [name for name, value in seen["M"].items() if "x" not in value]
    if known:
        faults.append(f"the output of {known[0]} is known ({seen['M'][known[0]]}), so the case is not the one of an "
                      "unknown SRAM")
    unloaded = [name for name in registers if seen["L"][name] != "1"]
    if unloaded:
        faults.append(f"{len(unloaded)} registers did not load 1 by scan, first {unloaded[0]} = {seen['L'][unloaded[0]]}")
    wanted = "0" if arguments.expect == "zero" else "1"
    wrong = [name for name in registers if seen["C"][name] != wanted]
    if wrong:
        faults.append(f"{len(wrong)} bank output registers read other than {wanted} after the capture, "
                      f"first {wrong[0]} = {seen['C'][wrong[0]]}")
    report = folder / "xcheck_testmode.txt"
    report.write_text("".join(f"{name} {seen['L'][name]} {seen['C'][name]}\n" for name in registers)
                      + "".join(f"fault: {fault}\n" for fault in faults))
    if faults:
        for fault in faults:
            print(f"xcheck_testmode: {fault}")
        fail(f"{len(faults)} faults, see {report}")
    outcome = "read 0" if arguments.expect == "zero" else "keep their value"
    print(f"xcheck_testmode: PASS {arguments.top}: {len(registers)} bank output registers {outcome} after one capture "
          f"in test mode, with {len(macros)} SRAM outputs unknown")


if __name__ == "__main__":
    main()
