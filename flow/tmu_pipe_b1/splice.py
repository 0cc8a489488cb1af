#!/usr/bin/env python3
"""Splice the changed nets' new wiring into B0's routed DEF, giving B1's DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)\s")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def read_nets(lines):
    """Net entries of the NETS section, in order, as lists of lines."""
    start, end = nets_section(lines)
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, body = current
            if name in entries:
                raise ValueError(f"net {name} twice in NETS")
            entries[name] = body
            order.append(name)
            current = None
    if current is not None:
        raise ValueError(f"net {current[0]} is not closed")
    return start, end, order, entries


def connections(body):
    """The net's connection list, the part before its first '+'."""
    text = " ".join(line.strip() for line in body)
    head = text.split(" + ", 1)[0].rstrip(" ;")
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def upper_shapes(body, layers):
    """Wires and vias of the body on the given layers, as lines."""
    found = []
    for line in body:
        words = line.rstrip().rstrip(";").replace("+ ROUTED", "NEW").split()
        if "NEW" not in words:
            continue
        rest = words[words.index("NEW") + 1:]
        layer = rest[0] if rest else ""
        via = rest[-1] if rest and rest[-1] != ")" else ""
        if layer in layers or any(via.startswith(name + "_") for name in layers):
            found.append(line.strip().rstrip(" ;"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="B0's routed DEF")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--watch", nargs="+", default=["Metal5", "Via4"],
                        help="layers whose removed shapes are reported")
    args = parser.parse_args()

    start_lines = open(args.start).readlines()
    routed_lines = open(args.routed).readlines()
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    begin, end, order, start_nets = read_nets(start_lines)
    _, _, routed_order, routed_nets = read_nets(routed_lines)

    failures = []
    # every net outside the change keeps its connections
    for name in routed_order:
        if name in changed:
            continue
        if name not in start_nets:
            failures.append(f"net {name} is new but not among the changed nets")
        elif connections(routed_nets[name]) != connections(start_nets[name]):
            failures.append(f"net {name} changed its connections but is not among the changed nets")
    for name in order:
        if name not in routed_nets:
            failures.append(f"net {name} of the start is gone")
    for name in changed:
        if name not in routed_nets:
            failures.append(f"changed net {name} is missing from the routed DEF")
        elif not any("ROUTED" in line for line in routed_nets[name]):
            failures.append(f"changed net {name} has no wiring")
    if failures:
        for failure in failures:
            print(f"splice: FAIL {failure}")
        sys.exit(1)

    # the start's nets in their order, the changed ones replaced, new ones last
    body = []
    for name in order:
        body.extend(routed_nets[name] if name in changed else start_nets[name])
    added = [name for name in changed if name not in start_nets]
    for name in added:
        body.extend(routed_nets[name])
    count = len(order) + len(added)
    header = re.sub(r"NETS \d+ ;", f"NETS {count} ;", start_lines[begin])
    with open(args.out, "w") as out:
        out.writelines(start_lines[:begin] + [header] + body + start_lines[end:])

    # shapes on the watched layers that the change removes, by net
    with open(args.report, "w") as report:
        report.write(f"changed nets: {len(changed)} ({len(added)} new)\n")
        removed_total = 0
        for name in changed:
            before = upper_shapes(start_nets.get(name, []), args.watch)
            after = upper_shapes(routed_nets[name], args.watch)
            for shape in before:
                report.write(f"removed {name}: {shape}\n")
            for shape in after:
                report.write(f"added {name}: {shape}\n")
            removed_total += len(before)
            if after:
                failures.append(f"net {name} has new wiring on {', '.join(args.watch)}")
        report.write(f"removed shapes on {', '.join(args.watch)}: {removed_total}\n")
    print(open(args.report).read().splitlines()[-1])
    if failures:
        for failure in failures:
            print(f"splice: FAIL {failure}")
        sys.exit(1)
    print(f"splice: {len(changed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
