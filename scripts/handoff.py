#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def pairs(values, what):
    found = {}
    for value in values:
        key, sep, path = value.partition("=")
        if not sep:
            fail(f"{what} {value} is not KEY=FILE")
        found[key] = path
    return found


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def constraint_lines(text):
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# written SDC, its read-back log and the SDC written again from it
def sdc_check(args):
    name = os.path.basename(args.sdc)
    written = constraint_lines(read(args.sdc))
    if not written:
        fail(f"{name} holds no constraint")
    sourcing = [line for line in written if re.match(r"\s*(source|read_sdc|include)\b", line)]
    if sourcing:
        fail(f"{name} reads another file: {sourcing[0]}")

    log = read(args.log).splitlines()
    if "SDC read start" not in log or "SDC read end" not in log:
        fail(f"{args.log} does not show the whole read of {name}")
    inside = log[log.index("SDC read start") + 1:log.index("SDC read end")]
    faults = [line for line in inside if re.search(r"warning|error", line, re.IGNORECASE)]
    if faults:
        fail(f"{name} reads back with {len(faults)} messages, the first: {faults[0]}")

    again = constraint_lines(read(args.again))
    if again != written:
        changed = next(i for i in range(max(len(again), len(written)))
                       if i >= len(again) or i >= len(written) or again[i] != written[i])
        fail(f"{name} is written differently once read back, first at constraint line {changed + 1}")

    references = sorted({match for line in written for match in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)})
    print(f"{name}: {len(written)} lines, no file sourced, read back with no warning and written again the same; "
          f"port delays from {', '.join(references) if references else 'the clock edge'}")


def liberty_clock_tree(path, pin):
    text = read(path)
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if variable and index and variable.group(1) == "input_net_transition":
            templates[name] = [float(value) for value in index.group(1).split(",")]
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"{path} has no pin {pin}")
    tables = {}
    for kind, template, values in re.findall(
            r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)",
            text[start:]):
        if kind in tables:
            continue
        if template not in templates:
            fail(f"{path}: table {template} of the {kind} clock tree path is not by input transition")
        tables[kind] = (templates[template], [float(value) for value in values.split(",")])
    if set(tables) != {"min", "max"}:
        fail(f"{path} has no min and max clock tree path on {pin}")
    return tables


def interpolate(table, x):
    index, values = table
    if x <= index[0]:
        return values[0]
    for at in range(1, len(index)):
        if x <= index[at] or at == len(index) - 1:
            share = (x - index[at - 1]) / (index[at] - index[at - 1])
            return values[at - 1] + share * (values[at] - values[at - 1])


def figure(report, key):
    figures = json.loads(read(report)).get("figures", {})
    if key not in figures:
        fail(f"{report} has no figure {key}")
    return figures[key]


# arrival at each partition clock pin, the partition's tree from its Liberty
# view and sign-off's mean arrival at the registers of each level
def clock_pins(args):
    logs = pairs(args.log, "--log")
    libs = pairs(args.block_lib, "--block-lib")
    corners = pairs(args.signoff_corner, "--signoff-corner")
    out = [f"Clock of {args.top} at the partitions' clock pins, mode {args.mode}, sign-off's parasitics", ""]
    out.append(f"{'corner':<7} {'pin':<14} {'early':>7} {'late':>7} {'slew':>6} {'tree min':>9} {'tree max':>9} "
               f"{'registers':>17} {'mean':>7}")
    summary = []
    for corner, log in logs.items():
        if corner not in libs or corner not in corners:
            fail(f"corner {corner} has no --block-lib or --signoff-corner")
        tree = liberty_clock_tree(libs[corner], args.pin)
        found = [line.split()[1:] for line in read(log).splitlines() if line.startswith("CLOCK_PIN ")]
        if not found:
            fail(f"{log} reports no clock pin")
        means = []
        for name, early, late, slew in found:
            early, late, slew = float(early), float(late), float(slew)
            low, high = interpolate(tree["min"], slew), interpolate(tree["max"], slew)
            means.append((early + late + low + high) / 2)
            out.append(f"{corner:<7} {name:<14} {early:7.3f} {late:7.3f} {slew:6.3f} {low:9.3f} {high:9.3f} "
                       f"{early + low:8.3f} to {late + high:5.3f} {means[-1]:7.3f}")
        mean = sum(means) / len(means)
        key = f"clock_arrival_clk_{args.mode}_{corners[corner]}_ns"
        summary.append((corner, max(means) - min(means), mean, figure(args.top_report, key),
                        figure(args.block_report, key)))
    out += ["", "Times in ns from the clock edge at the top's clk port. Early and late are the derated arrivals",
            "at the pin, the tree is the partition view's min and max clock tree path at the pin's slew, and",
            "mean is the middle of the registers' window.", ""]
    out.append(f"{'corner':<7} {'pins spread':>11} {'partition registers':>19} {'top registers':>13} "
               f"{'difference':>10} {'partition alone':>15}")
    for corner, spread, mean, top, block in summary:
        out.append(f"{corner:<7} {spread:11.3f} {mean:19.3f} {top:13.3f} {mean - top:10.3f} {block:15.3f}")
    out += ["", "Top registers and partition alone are sign-off's mean arrival at each level's own registers;",
            "the partition alone is driven by the port's driving cell, not by the top's tree.",
            f"Clock skew in sign-off: top {figure(args.top_report, 'clock_skew_ns'):.3f} ns, "
            f"partition {figure(args.block_report, 'clock_skew_ns'):.3f} ns."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


# The writer gives the sum of the cells' areas, and times the asynchronous
# reset as a synchronous input. A hard block takes the area of its outline,
# and its reset pin keeps only its capacitance.
def unit_lib(args):
    text = read(args.lib)
    size = re.search(rf"^MACRO {re.escape(args.cell)}\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(args.lef), re.M | re.S)
    if not size:
        fail(f"{args.lef} gives no SIZE of {args.cell}")
    outline = float(size.group(1)) * float(size.group(2))
    start = text.find(f'cell ("{args.cell}")')
    if start < 0:
        fail(f"{args.lib} has no cell {args.cell}")
    text, count = re.subn(r"(\n\s*area\s*:\s*)[\d.]+;", rf"\g<1>{outline:.3f};", text[start:], count=1)
    if count != 1:
        fail(f"{args.lib}: cell {args.cell} has no area")
    text = read(args.lib)[:start] + text
    for pin in args.drop_arcs:
        begin = text.find(f'pin("{pin}")')
        if begin < 0:
            fail(f"{args.lib} has no pin {pin}")
        depth = 0
        for end in range(text.index("{", begin), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[begin:end + 1]
        kept = re.sub(r"\n\s*timing\(\)\s*\{.*", "\n    }", body, flags=re.S)
        if kept == body:
            fail(f"pin {pin} of {args.lib} has no timing arc to drop")
        text = text[:begin] + kept + text[end + 1:]
    note = (f"/* area is the outline of {size.group(1)} x {size.group(2)} um; "
            f"no arcs on {', '.join(args.drop_arcs) or 'no pin'}, which are asynchronous */\n")
    library = text.find("library (")
    with open(args.out, "w") as handle:
        handle.write(text[:library] + note + text[library:])
    print(f"{args.out}: area {outline:.0f} um2, arcs of {', '.join(args.drop_arcs) or 'no pin'} dropped")


def manifest(args):
    paths = []
    for listing in args.lists:
        paths += read(listing).split()
    root = os.path.abspath(args.root)
    rows = []
    for path in sorted(set(paths)):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        relative = os.path.relpath(os.path.abspath(path), root)
        if relative.startswith(".."):
            fail(f"{path} lies outside {args.root}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((relative, os.path.getsize(path), digest.hexdigest()))
    width = max(len(row[0]) for row in rows)
    with open(args.out, "w") as handle:
        handle.write(f"{'path':<{width}}  {'bytes':>11}  sha256\n")
        for relative, size, digest in sorted(rows):
            handle.write(f"{relative:<{width}}  {size:>11}  {digest}\n")
    print(f"{args.out}: {len(rows)} files, {sum(row[1] for row in rows) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("sdc-check", help="judge a written SDC by its read-back")
    check.add_argument("--sdc", required=True)
    check.add_argument("--again", required=True, help="the SDC written again after the read-back")
    check.add_argument("--log", required=True, help="log of the read-back session")
    check.set_defaults(run=sdc_check)

    clocks = commands.add_parser("clock-pins", help="clock latency at the partitions' clock pins")
    clocks.add_argument("--top", required=True)
    clocks.add_argument("--mode", required=True)
    clocks.add_argument("--pin", default="clk", help="clock pin of the partition's Liberty view")
    clocks.add_argument("--log", nargs="+", required=True, help="CORNER=LOG of a read-back with CLOCK_PIN lines")
    clocks.add_argument("--block-lib", nargs="+", required=True, help="CORNER=LIB of the partition")
    clocks.add_argument("--signoff-corner", nargs="+", required=True, help="CORNER=NAME of sign-off's corner")
    clocks.add_argument("--top-report", required=True)
    clocks.add_argument("--block-report", required=True)
    clocks.add_argument("--out", required=True)
    clocks.set_defaults(run=clock_pins)

    unit = commands.add_parser("unit-lib", help="a level's timing model as a hard block")
    unit.add_argument("--lib", required=True)
    unit.add_argument("--lef", required=True)
    unit.add_argument("--cell", required=True)
    unit.add_argument("--drop-arcs", nargs="*", default=[], help="pins whose arcs are left out")
    unit.add_argument("--out", required=True)
    unit.set_defaults(run=unit_lib)

    listing = commands.add_parser("manifest", help="path, size and sha256 of each listed file")
    listing.add_argument("--root", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("lists", nargs="+", help="files that list the paths")
    listing.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
