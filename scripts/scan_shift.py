#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare it with the stitching reports."""

import argparse
import pathlib
import random
import sys

import netlist
import simulate

# bits shifted beyond the longest chain, so that a chain longer than stitched still shows its length
EXTRA_CYCLES = 160
MATCH_BITS = 64


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list and a top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the top and of its blocks")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--report", nargs="+", required=True, metavar="MODULE=FILE",
                        help="stitching report of each module that has its own chains")
    parser.add_argument("--blocks", default="", help="block instances in the order of their scan bits")
    parser.add_argument("--block-chains", type=int, default=0, help="scan bits of each block")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def structure(arguments, tracer, reports):
    """Traced chains by bit, and the faults found in them."""
    top = tracer.modules[arguments.top]
    if "scan_in" not in top.width or "scan_out" not in top.width:
        fail(f"{arguments.top} has no scan_in or scan_out port")
    if top.width["scan_in"] != top.width["scan_out"]:
        fail(f"{arguments.top} has {top.width['scan_in']} scan inputs and {top.width['scan_out']} scan outputs")
    blocks = [name for name in arguments.blocks.split(",") if name]
    faults = []
    chains = {}
    for bit in range(top.width["scan_in"]):
        chain = tracer.trace(bit)
        chains[bit] = chain
        if chain.problem:
            faults.append(f"chain {bit}: {chain.problem}")
            continue
        if chain.end != f"scan_out[{bit}]":
            faults.append(f"chain {bit}: ends at {chain.end}, not at scan_out[{bit}]")
        if chain.inversions % 2:
            faults.append(f"chain {bit}: inverts, through {chain.inversions} inverters")
        if not chain.flops:
            faults.append(f"chain {bit}: holds no flop")

        if blocks and bit < len(blocks) * arguments.block_chains:
            wanted = (blocks[bit // arguments.block_chains], bit % arguments.block_chains)
            passed = [(path, inner_bit) for path, inner_bit, _ in chain.blocks]
            if passed != [wanted]:
                faults.append(f"chain {bit}: passes {passed or 'no block'}, expected {wanted[0]} chain {wanted[1]}")
        elif chain.blocks:
            faults.append(f"chain {bit}: passes {chain.blocks[0][0]}, which no block chain of that bit should")

        # each module's flops against that module's own report
        for path, inner_bit, inner in chain.blocks:
            cell = next((instance.cell for instance in top.instances if instance.name == path), None)
            faults += compare(f"chain {bit}, {path} chain {inner_bit}", inner.flops, reports.get(cell, {}).get(inner_bit),
                              f"{path}/")
        own = [flop for flop in chain.flops if "/" not in flop]
        listed = reports.get(arguments.top, {}).get(bit)
        if own or listed:
            faults += compare(f"chain {bit}", own, listed, "")

    # every scan flop in exactly one chain
    placed = {}
    for bit, chain in chains.items():
        for flop in chain.flops:
            placed.setdefault(flop, []).append(bit)
    every = tracer.scan_flops()
    missing = [flop for flop in every if flop not in placed]
    twice = [flop for flop, bits in placed.items() if len(bits) > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, e.g. {missing[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops are in several chains, e.g. {twice[0]}")
    return chains, faults, len(every)


def compare(where, flops, listed, prefix):
    if listed is None:
        return [f"{where}: the stitching report does not list it"]
    count, first, last = listed
    faults = []
    if len(flops) != count:
        faults.append(f"{where}: {len(flops)} flops, the stitching report says {count}")
    if flops and flops[0] != prefix + first:
        faults.append(f"{where}: starts at {flops[0]}, the stitching report says {prefix + first}")
    if flops and flops[-1] != prefix + last:
        faults.append(f"{where}: ends at {flops[-1]}, the stitching report says {prefix + last}")
    return faults


def testbench(arguments, module, chains, stimulus, cycles, folder):
    width = module.width["scan_in"]
    values = {"scan_en": 1, "test_mode": 1, "rst_n": 1}
    declarations, connections = simulate.port_declarations(module, values)
    half = arguments.period / 2
    peeks = []
    for bit, chain in chains.items():
        for index, flop in enumerate(chain.flops):
            peeks.append(f'    $display("Q {bit} {index} %b", dut.{simulate.hierarchical(flop)}.Q);')
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        declarations,
        f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "",
        f"  {arguments.top} dut (",
        connections,
        "  );",
        "",
        "  initial begin",
        f'    $readmemb("{stimulus}", stimulus);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{half};",
        '      $display("S %0d %b", cycle, scan_out);',
        "      clk = 1;",
        f"      #{half};",
        "      clk = 0;",
        "    end",
        "    #1;",
        *peeks,
        '    $display("SIM END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = folder / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def judge_shift(bit, length, stimulus, outputs, cycles):
    """None if scan_out[bit] repeats scan_in[bit] exactly length cycles later, else what it does."""
    sent = [row[bit] for row in stimulus]
    seen = [row[bit] for row in outputs]

    def lags(inverted):
        for lag in range(1, cycles - MATCH_BITS + 1):
            wanted = [("1" if value == "0" else "0") if inverted else value for value in sent[:cycles - lag]]
            if seen[lag:] == wanted:
                yield lag

    if seen[length:] == sent[:cycles - length]:
        return None
    if all(value not in "01" for value in seen[length:]):
        return f"scan_out stays unknown ({seen[-1]}), so the chain is broken"
    found = next(lags(False), None)
    if found:
        return f"shows the pattern after {found} cycles, the chain has {length} flops"
    found = next(lags(True), None)
    if found:
        return f"shows the inverted pattern after {found} cycles"
    return "never shows the pattern"


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # chains from the netlist, against the stitching reports
    try:
        modules = netlist.read(arguments.netlist)
        tracer = netlist.Tracer(modules, arguments.top)
        reports = {}
        for entry in arguments.report:
            name, _, path = entry.partition("=")
            reports[name] = netlist.read_chain_report(path)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    chains, faults, flop_count = structure(arguments, tracer, reports)
    chains = {bit: chain for bit, chain in chains.items() if not chain.problem}
    if not chains:
        for fault in faults:
            print(f"scan_shift: {fault}")
        fail("no chain could be traced")

    # shift a random pattern through every chain at once
    longest = max(len(chain.flops) for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    top = modules[arguments.top]
    width = top.width["scan_in"]
    generator = random.Random(1)
    rows = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    stimulus = folder.resolve() / "stimulus.txt"
    stimulus.write_text("".join(row + "\n" for row in rows))
    # rows are written most significant bit first, so bit b is column width - 1 - b
    by_bit = [row[::-1] for row in rows]
    bench = testbench(arguments, top, chains, stimulus, cycles, folder)
    try:
        log = simulate.run(arguments.simulator, [*arguments.models, *arguments.netlist, bench], "scan_shift_tb",
                           folder, arguments.timeout)
    except simulate.SimulationError as error:
        fail(str(error))

    outputs = [None] * cycles
    peeks = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "S":
            outputs[int(words[1])] = words[2][::-1].lower()
        elif len(words) == 4 and words[0] == "Q":
            peeks[(int(words[1]), int(words[2]))] = words[3].lower()
    if None in outputs or any(len(row) != width for row in outputs):
        fail(f"the simulation log has not every cycle's scan_out, see {folder / 'sim.log'}")

    rows = []
    for bit in sorted(chains):
        chain = chains[bit]
        length = len(chain.flops)
        verdict = judge_shift(bit, length, by_bit, outputs, cycles)
        if verdict:
            faults.append(f"chain {bit}: {verdict}")
        wrong = [index for index in range(length)
                 if peeks.get((bit, index)) != by_bit[cycles - 1 - index][bit]]
        if wrong:
            index = wrong[0]
            faults.append(f"chain {bit}: {len(wrong)} flops hold other bits than their place in the chain gives, "
                          f"first {chain.flops[index]} at place {index}")
        rows.append((bit, length, chain.flops[0], chain.flops[-1], "fail" if verdict or wrong else "pass"))

    summary = folder / "scan_shift.txt"
    with open(summary, "w") as stream:
        stream.write(f"{arguments.top}: {len(chains)} chains, {flop_count} scan flops, {cycles} shift cycles\n\n")
        stream.write(f"{'chain':>5}  {'flops':>5}  {'shift':5}  first / last\n")
        for bit, length, first, last, verdict in rows:
            stream.write(f"{bit:>5}  {length:>5}  {verdict:5}  {first} / {last}\n")
        for fault in faults:
            stream.write(f"fault: {fault}\n")
    if faults:
        for fault in faults:
            print(f"scan_shift: {fault}")
        fail(f"{len(faults)} faults in the scan chains of {arguments.top}, see {summary}")
    print(f"scan_shift: PASS {arguments.top}: {len(chains)} chains, {flop_count} scan flops, "
          f"lengths {min(r[1] for r in rows)} to {max(r[1] for r in rows)}")


if __name__ == "__main__":
    main()
