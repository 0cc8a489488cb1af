#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_dropin: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


class Abstract:
    def __init__(self, path, macro):
        self.path = path
        self.misses = []
        text = read(path)
        units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
        if not units:
            fail(f"{path} gives no DATABASE MICRONS")
        self.units = int(units.group(1))
        body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
        if not body:
            fail(f"{path} has no MACRO {macro}")
        body = body.group(1)

        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
        if not size:
            fail(f"{path}: MACRO {macro} has no SIZE")
        self.size = self.grid(size.groups(), "SIZE")
        origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
        self.origin = self.grid(origin.groups(), "ORIGIN") if origin else (0, 0)
        self.header = {}
        for key in ("CLASS", "FOREIGN", "SYMMETRY"):
            found = re.search(rf"^\s*{key} ([^;]*);", body, re.M)
            self.header[key] = found.group(1).strip() if found else "none"

        # pins by name: direction, use, ports as sorted shapes, antenna lines
        self.pins = {}
        for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
            if name in self.pins:
                fail(f"{path}: PIN {name} is given twice")
            direction = re.search(r"^\s*DIRECTION (\w+)", pin, re.M)
            use = re.search(r"^\s*USE (\w+)", pin, re.M)
            ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin, re.M | re.S)
            if not ports:
                fail(f"{path}: PIN {name} has no PORT")
            self.pins[name] = {
                "direction": direction.group(1) if direction else "none",
                "use": use.group(1) if use else "SIGNAL",
                "ports": sorted(self.shapes(port, f"PIN {name}") for port in ports),
                "antenna": sorted(line.strip() for line in pin.splitlines() if line.strip().startswith("ANTENNA")),
            }

        obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        self.obstructions = self.shapes(obstruction.group(1), "OBS") if obstruction else ()

    # microns to database units, which every value must fall on exactly
    def grid(self, values, where):
        out = []
        for value in values:
            try:
                scaled = float(value) * self.units
            except ValueError:
                fail(f"{self.path}: {where} has the value {value}")
            if abs(scaled - round(scaled)) > 1e-6:
                self.misses.append(f"{where}: {value} is off the database grid of 1/{self.units} um")
            out.append(round(scaled))
        return tuple(out)

    def shapes(self, text, where):
        found = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = self.grid(words[1:], where)
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                fail(f"{self.path}: {where} has a shape that this check does not read: {line.strip()}")
        return tuple(sorted(found))


def microns(shape, units):
    layer, box = shape
    return f"{layer} ({' '.join(f'{value / units:g}' for value in box)})"


def flatten(ports):
    return [shape for port in ports for shape in port]


def first_apart(ours, theirs, units):
    ours, theirs = set(ours), set(theirs)
    extra, missing = sorted(ours - theirs), sorted(theirs - ours)
    parts = []
    if extra:
        parts.append(f"{len(extra)} shapes not in the released abstract, first {microns(extra[0], units)}")
    if missing:
        parts.append(f"{len(missing)} released shapes missing, first {microns(missing[0], units)}")
    return ", ".join(parts) or "the same shapes in other ports"


def compare(grade, released):
    misses = grade.misses + released.misses
    units = grade.units
    if grade.units != released.units:
        misses.append(f"database units {grade.units} per um, released {released.units}")
        return misses, 0
    if grade.size != released.size:
        misses.append(f"SIZE {grade.size[0] / units:g} BY {grade.size[1] / units:g}, "
                      f"released {released.size[0] / units:g} BY {released.size[1] / units:g}")
    if grade.origin != released.origin:
        misses.append(f"ORIGIN {grade.origin[0] / units:g} {grade.origin[1] / units:g}, "
                      f"released {released.origin[0] / units:g} {released.origin[1] / units:g}")
    for key, value in grade.header.items():
        if value != released.header[key]:
            misses.append(f"{key} {value}, released {released.header[key]}")

    for name in sorted(set(released.pins) - set(grade.pins)):
        misses.append(f"pin {name} of the released abstract is missing")
    for name in sorted(set(grade.pins) - set(released.pins)):
        misses.append(f"pin {name} is not in the released abstract")
    antenna = 0
    for name in sorted(set(grade.pins) & set(released.pins)):
        ours, theirs = grade.pins[name], released.pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                misses.append(f"pin {name}: {key.upper()} {ours[key]}, released {theirs[key]}")
        if ours["ports"] != theirs["ports"]:
            misses.append(f"pin {name}: {first_apart(flatten(ours['ports']), flatten(theirs['ports']), units)}")
        antenna += ours["antenna"] != theirs["antenna"]

    if grade.obstructions != released.obstructions:
        misses.append(f"obstructions: {first_apart(grade.obstructions, released.obstructions, units)}")
    return misses, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract that must drop in")
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--show", type=int, default=5, help="differences named in the report")
    parser.add_argument("--out")
    args = parser.parse_args()

    grade = Abstract(args.lef, args.macro)
    released = Abstract(args.released, args.macro)
    misses, antenna = compare(grade, released)

    units = grade.units
    supplies = [name for name, pin in grade.pins.items() if pin["use"] in ("POWER", "GROUND")]
    shapes = sum(len(port) for pin in grade.pins.values() for port in pin["ports"])
    out = [f"{args.lef} against {args.released}: SIZE {grade.size[0] / units:g} BY {grade.size[1] / units:g}, "
           f"{len(grade.pins)} pins ({', '.join(sorted(supplies)) or 'no supply'} among them) with {shapes} shapes, "
           f"{len(grade.obstructions)} obstructions"]
    out += [f"FAIL: {miss}" for miss in misses[:args.show]]
    if len(misses) > args.show:
        out.append(f"FAIL: and {len(misses) - args.show} more differences")
    if not misses:
        out.append(f"PASS: outline, origin, pins, directions, uses, port shapes and obstructions equal "
                   f"on the grid of 1/{units} um")
    out.append(f"antenna figures differ on {antenna} pins and are not compared")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
