#!/usr/bin/env python3
"""Report how far each signal port's first cells lie from its pin in a top's DEF.

For every signal port, the cells on the port's own net (its loads for an input,
its driver and any loads for an output; antenna diodes left out) and the
Manhattan distance from the pin's centre to each cell's origin. Ports are
grouped by the die edge of their pin. A report, not a check: it prints the
count, mean and largest distance of each group and exits 1 only when the DEF
cannot be read or a port has no pin shape or no cell.
"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        sys.exit(f"port_wires: no {name} section")
    return [part.strip() for part in found[1].split(";\n") if part.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--skip", nargs="*", default=["clk"], help="ports left out")
    args = parser.parse_args()
    path = Path(args.def_file)
    if not path.exists():
        sys.exit(f"port_wires: {path} is missing")
    text = path.read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(value) / unit for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    places = {}
    for part in section(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part, re.S)
        if found:
            places[found[1]] = (found[2], int(found[3]) / unit, int(found[4]) / unit)

    pins = {}
    for part in section(text, "PINS"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", part):
            continue
        name = part.split()[1]
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        if not place:
            sys.exit(f"port_wires: pin {name} is not placed")
        pins[name] = (int(place[1]) / unit, int(place[2]) / unit)

    groups = {}
    found_ports = set()
    blockonly = []
    for part in section(text, "NETS"):
        head = re.split(r"\s\+\s", part, maxsplit=1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for inst, pin in members if inst == "PIN" and pin in pins and pin not in args.skip]
        if not ports:
            continue
        cells = [inst for inst, _ in members if inst != "PIN" and inst in places
                 and places[inst][0].startswith("sg13g2_") and "antenna" not in places[inst][0]]
        for port in ports:
            found_ports.add(port)
            if not cells:
                blockonly.append(port)
                continue
            x, y = pins[port]
            distance = min(abs(places[cell][1] - x) + abs(places[cell][2] - y) for cell in cells)
            edge = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)), key=lambda item: item[1])[0]
            groups.setdefault(edge, []).append((distance, port))
    missing = sorted(set(pins) - found_ports - set(args.skip))
    if missing:
        sys.exit(f"port_wires: no net for {', '.join(missing[:5])}")

    print(f"{path}: Manhattan distance from each signal port's pin to its nearest cell, by edge")
    print(f"{'edge':<6} {'ports':>5} {'mean um':>8} {'max um':>8}  farthest")
    for edge in ("west", "east", "north", "south"):
        if edge in groups:
            values = groups[edge]
            worst = max(values)
            print(f"{edge:<6} {len(values):>5} {sum(value for value, _ in values) / len(values):8.1f} {worst[0]:8.1f}  {worst[1]}")
    print(f"ports on partition pins alone: {len(blockonly)}" + (f" ({', '.join(blockonly[:4])})" if blockonly else ""))


if __name__ == "__main__":
    main()
