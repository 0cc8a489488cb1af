#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_lef: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def on_grid(value, units, where):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        fail(f"{where}: {value} is off the database grid of 1/{units} um")
    return round(scaled)


# shape of a pin in DEF units: (x, y) in the pin's own frame, placed with an orientation
def place(box, at, orientation):
    (x1, y1), (x2, y2) = box
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs, ys = [at[0] + x for x, _ in corners], [at[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def def_pins(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail("the DEF has no UNITS, rectangular DIEAREA or PINS section")
    units = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                fail(f"unparsed DEF pin entry: {entry.strip()[:80]}")
            continue
        shapes = set()
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not layers:
                fail(f"DEF pin {name.group(1)} has a port without a place or a layer")
            at = (int(placed.group(1)) - x0, int(placed.group(2)) - y0)
            for layer, *box in layers:
                box = [int(value) for value in box]
                shapes.add((layer, place(((box[0], box[1]), (box[2], box[3])), at, placed.group(3))))
        pins[name.group(1)] = shapes
    return units, (x1 - x0, y1 - y0), pins


def lef_macro(text, macro, units):
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        fail(f"the LEF has no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail(f"MACRO {macro} has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"MACRO {macro} has an ORIGIN other than 0 0")
    outline = tuple(on_grid(value, units, "SIZE") for value in size.groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = set()
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                values = line.replace(";", "").split()[1:]
                if layer is None or len(values) != 4:
                    fail(f"PIN {name}: unparsed shape {line}")
                x1, y1, x2, y2 = (on_grid(value, units, f"PIN {name}") for value in values)
                shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif line.startswith(("POLYGON", "PATH", "VIA ")):
                fail(f"PIN {name} has a {line.split()[0]} shape, which this check does not read")
        pins[name] = shapes
    obstructions = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                values = [on_grid(value, units, "OBS") for value in line.replace(";", "").split()[1:5]]
                obstructions.setdefault(layer, []).append(tuple(values))
    return outline, pins, obstructions


def wired_layers(text):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (Metal\d|TopMetal\d)\b", text))
    return layers


def block_layers(text):
    return set(re.findall(r"^\s*LAYER (Metal\d|TopMetal\d) ;", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="LEFs of the hard blocks placed in the level")
    parser.add_argument("--out")
    args = parser.parse_args()

    text = read(args.def_file)
    units, die, placed = def_pins(text)
    outline, pins, obstructions = lef_macro(read(args.lef), args.macro, units)
    misses = []
    if outline != die:
        misses.append(f"outline {outline[0] / units} x {outline[1] / units} um, DEF die {die[0] / units} x {die[1] / units} um")
    for name in sorted(set(placed) - set(pins)):
        misses.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(pins) - set(placed)):
        misses.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(pins) & set(placed)):
        if pins[name] != placed[name]:
            extra = sorted(pins[name] - placed[name])
            missing = sorted(placed[name] - pins[name])
            shown = extra[0] if extra else missing[0]
            misses.append(f"pin {name}: {len(extra)} shapes not in the DEF and {len(missing)} missing, "
                          f"first {shown[0]} {tuple(value / units for value in shown[1])}")

    # every metal of the level and its blocks is covered inside the outline
    used = wired_layers(text)
    for lef in args.blocks:
        used |= block_layers(read(lef))
    whole = (0, 0, outline[0], outline[1])
    for layer in sorted(used):
        if whole not in obstructions.get(layer, []):
            misses.append(f"{layer} is used inside the outline and has no obstruction over it")

    out = [f"{args.lef} against {args.def_file}: outline {outline[0] / units} x {outline[1] / units} um, "
           f"{len(pins)} pins with {sum(len(shapes) for shapes in pins.values())} shapes, "
           f"obstructions on {', '.join(sorted(obstructions))}"]
    out += [f"FAIL: {miss}" for miss in misses] or [
        f"PASS: outline, pin names, layers and places equal on the grid of 1/{units} um; "
        f"{', '.join(sorted(used))} obstructed"]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
