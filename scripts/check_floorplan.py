#!/usr/bin/env python3
"""Hold the partition and the top to their floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow/loach_tmu"))
import floorplan  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

PIPE_ASPECT_MAX = 1.1
DIE_RATIO = 1.5
DIE_RATIO_TOLERANCE = 0.01
CHANNEL_MAX = 50.0
CHAIN_MAX = 600
SRAM_PIN_HALO = 40.0
SRAM_HALO = 10.0
PIPE_ROUTING_LAYER = "Metal5"

# the clock tree and timing repair add 15 to 20% to the cell area on this kit,
# so a partition placed below 56% / 1.2 misses the 56% that its routed
# database must reach even with the larger growth
ROUTED_UTILIZATION = 56.0
PLACED_UTILIZATION_FLOOR = ROUTED_UTILIZATION / 1.2
SITE = (0.48, 3.78)

TOP_PIN_EDGES = [
    ("fragment pins", "frag_*", "west", "west channel"),
    ("pixel pins", "pix_*", "east", "east channel"),
    ("memory read pins", "m_axi_*", "north", "spine"),
    ("clock, reset and test pins", "*", "south", "spine"),
]

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Report:
    def __init__(self):
        self.failures = 0

    def row(self, level, name, figure, bound, passed):
        verdict = "pass" if passed else "FAIL"
        self.failures += not passed
        print(f"{verdict:4}  {level:9}  {name.replace(chr(92), ''):44}  {figure:>22}  {bound}")

    def note(self, level, name, figure):
        print(f"{'':4}  {level:9}  {name:44}  {figure:>22}")


def read_settings(path):
    values = {}
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"check_floorplan: {path} is missing")
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        included = re.match(r"include\s+(\S+)", line)
        if included:
            name = included[1].replace("$(PROJECT_DIR)", str(ROOT))
            if "$(" not in name and Path(name).exists():
                values.update(read_settings(name))
            continue
        found = re.match(r"(?:export\s+)?(\w+)\s*([:?+]?=)\s*(.*)", line)
        if not found:
            continue
        name, operator, value = found.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = f"{values[name]} {value}" if operator == "+=" and name in values else value
    return values


def area_of(text):
    x0, y0, x1, y1 = map(float, text.split())
    return x1 - x0, y1 - y0, (x0, y0, x1, y1)


def core_of(text):
    """CORE_AREA as the floorplan builds it, cut down to whole sites and rows."""
    x0, y0, x1, y1 = area_of(text)[2]
    return (x0, y0, x0 + int(round((x1 - x0) / SITE[0], 6)) * SITE[0], y0 + int(round((y1 - y0) / SITE[1], 6)) * SITE[1])


def read_lef_sizes(*paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", found[2])
            kind = re.search(r"CLASS\s+([^;]+);", found[2])
            if size:
                masters[found[1]] = (float(size[1]), float(size[2]), kind[1].split() if kind else [])
    return masters


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return [part.strip() for part in found[1].split(";") if part.strip().startswith("-")] if found else []


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    points = {
        "N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
        "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
        "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"check_floorplan: {path} is missing")
    text = path.read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = tuple(int(value) / unit for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    components = {}
    for part in section(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, int(x) / unit, int(y) / unit, orient)
        else:
            name, master = part.split()[1:3]
            components[name] = (master, "UNPLACED", None, None, None)

    pins = {}
    for part in section(text, "PINS"):
        name = part.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", part)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part)
        rect = None
        if shape and place:
            local = transform(tuple(int(value) for value in shape.groups()[1:]), place[4])
            x, y = int(place[2]), int(place[3])
            rect = tuple(value / unit for value in (local[0] + x, local[1] + y, local[2] + x, local[3] + y))
        pins[name] = {"use": use[1] if use else "SIGNAL", "layer": shape[1] if shape else None, "rect": rect}

    blockages = []
    for part in section(text, "BLOCKAGES"):
        if not part.startswith("- PLACEMENT") or re.search(r"\+\s+(SOFT|PARTIAL)", part):
            continue
        owner = re.search(r"\+\s+COMPONENT\s+(\S+)", part)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part):
            blockages.append((owner[1] if owner else None, tuple(int(value) / unit for value in rect)))

    straps = []
    for part in section(text, "SPECIALNETS"):
        net = part.split()[1]
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", part):
            layer, width, x0, y0, x1, y1 = found.groups()
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            half = int(width) / 2
            xs, ys = sorted((int(x0), int(x1))), sorted((int(y0), int(y1)))
            box = (xs[0] - half * (ys[0] != ys[1]), ys[0] - half * (xs[0] != xs[1]), xs[1] + half * (ys[0] != ys[1]), ys[1] + half * (xs[0] != xs[1]))
            straps.append((net, layer, tuple(value / unit for value in box)))

    nets = {}
    for part in section(text, "NETS"):
        head = re.split(r"\s\+\s", part, maxsplit=1)[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "nets": nets, "straps": straps}


def bbox(component, masters):
    master, _, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def halo_of(layout, name, box, core, sides):
    """Whether one placement blockage holds the box grown by the sides (west, south, east, north), within the core."""
    wanted = (max(box[0] - sides[0], core[0]), max(box[1] - sides[1], core[1]),
              min(box[2] + sides[2], core[2]), min(box[3] + sides[3], core[3]))
    return any(owner in (None, name) and covers(rect, wanted) for owner, rect in layout["blockages"])


def bank_numbers(names):
    """The index in the instance names that tells the banks apart."""
    digits = {name: re.findall(r"\d+", name) for name in names}
    for position in range(min((len(found) for found in digits.values()), default=0)):
        values = {name: int(found[position]) for name, found in digits.items()}
        if len(set(values.values())) == len(values):
            return values
    return {}


def on_edge(rect, die, edge):
    return {"west": rect[0] <= die[0] + 1e-6, "east": rect[2] >= die[2] - 1e-6,
            "south": rect[1] <= die[1] + 1e-6, "north": rect[3] >= die[3] - 1e-6}[edge]


def trace_chains(layout, masters, first, count):
    """Flops on each chain from scan_in[k] to scan_out[k], through buffers and inverters."""
    components, nets = layout["components"], layout["nets"]
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def is_scan(inst):
        return inst in components and components[inst][0].startswith("sg13g2_sdf")

    def is_repeater(inst):
        return inst in components and re.match(r"sg13g2_(buf|inv|dlygate|dlyb)", components[inst][0])

    def next_stop(net, end):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if pin == "SCD" and is_scan(inst):
                    return inst
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin == end:
                    return "PIN"
                if is_repeater(inst) and pin == "A":
                    queue += [net_of.get((inst, output)) for output in ("X", "Y")]
        return None

    chains = {}
    for index in range(first, first + count):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net, flops, chained = net_of.get(("PIN", start)), 0, set()
        while True:
            stop = next_stop(net, end)
            if stop in (None, "PIN") or stop in chained:
                break
            chained.add(stop)
            flops += 1
            net = net_of.get((stop, "Q"))
        chains[index] = (flops, stop == "PIN")
    total = sum(1 for inst in components if is_scan(inst))
    return chains, total


def check_chains(report, level, layout, masters, first, count):
    chains, total = trace_chains(layout, masters, first, count)
    for index, (flops, closed) in chains.items():
        report.row(level, f"scan chain {index}", f"{flops} flops", f"<= {CHAIN_MAX}, ends at scan_out[{index}]",
                   0 < flops <= CHAIN_MAX and closed)
    on_chains = sum(flops for flops, _ in chains.values())
    report.row(level, "scan flops on chains", f"{on_chains} of {total}", "all", on_chains == total)


def check_pipe_settings(report, settings):
    width, height, _ = area_of(settings["DIE_AREA"])
    report.row("partition", "outline", f"{width:.2f} x {height:.2f}", "wider than tall", width >= height)
    report.row("partition", "aspect ratio", f"{width / height:.3f}", f"<= {PIPE_ASPECT_MAX}", width / height <= PIPE_ASPECT_MAX)
    layer = settings.get("MAX_ROUTING_LAYER", "unset")
    report.row("partition", "top routing layer", layer, PIPE_ROUTING_LAYER, layer == PIPE_ROUTING_LAYER)
    length = int(settings.get("SCAN_MAX_LENGTH", "0") or 0)
    report.row("partition", "scan chain length setting", str(length), f"1 to {CHAIN_MAX}", 0 < length <= CHAIN_MAX)


def check_top_settings(report, settings, pipe_settings):
    width, height, _ = area_of(settings["DIE_AREA"])
    ratio = width / height
    report.note("top", "die", f"{width:.2f} x {height:.2f}")
    report.row("top", "die ratio", f"{ratio:.4f}", f"{DIE_RATIO} within 1%", abs(ratio / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE)
    plan = floorplan.derive(*area_of(pipe_settings["DIE_AREA"])[:2])
    outputs = {"flow/loach_tmu/floorplan.mk": floorplan.settings(plan), "signoff/loach_tmu.power.toml": floorplan.feed_points(plan)}
    current = all((ROOT / name).exists() and (ROOT / name).read_text() == text for name, text in outputs.items())
    report.row("top", "die and feeds from partition", "current" if current else "stale", "floorplan.py outputs", current)
    report.row("top", "channel, as derived", f"{plan['channel']:.2f} um", f"<= {CHANNEL_MAX}", plan["channel"] <= CHANNEL_MAX)
    report.note("top", "spine, as derived", f"{plan['spine']:.2f} um")


def check_pipe_layout(report, layout, settings, masters):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.row("partition", "placed outline aspect", f"{width / height:.3f}", f"1 to {PIPE_ASPECT_MAX}", 1 <= width / height <= PIPE_ASPECT_MAX)
    core = core_of(settings["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    srams = {name: part for name, part in layout["components"].items() if part[0] == SRAM}
    report.row("partition", "SRAMs", str(len(srams)), "4", len(srams) == 4)
    sram_area = sum(masters[SRAM][0] * masters[SRAM][1] for _ in srams)
    cells = sum(masters[part[0]][0] * masters[part[0]][1] for part in layout["components"].values()
                if part[0] in masters and masters[part[0]][2][:1] == ["CORE"] and not set(masters[part[0]][2]) & {"SPACER", "WELLTAP"})
    utilization = 100 * cells / (core_area - sram_area)
    report.note("partition", "standard-cell area", f"{cells:.0f} um2")
    report.note("partition", "core less SRAM area", f"{core_area - sram_area:.0f} um2")
    report.row("partition", "placed utilization", f"{utilization:.1f} %", f">= {PLACED_UTILIZATION_FLOOR:.1f}", utilization >= PLACED_UTILIZATION_FLOOR)

    # one column against the west edge, banks 0 to 3 from the north, each
    # pair of one v parity facing its own pin channel
    numbers = bank_numbers(srams)
    boxes = {name: bbox(part, masters) for name, part in srams.items()}
    column = sorted(srams, key=lambda name: -boxes[name][3])
    order = " ".join(str(numbers.get(name, "?")) for name in column)
    report.row("partition", "banks from north to south", order, "0 1 2 3", order == "0 1 2 3")
    for name in column:
        box = boxes[name]
        orient = ORIENTATIONS.get(srams[name][4], srams[name][4])
        wanted = "R0" if numbers.get(name) in (0, 2) else "MX"
        report.row("partition", f"{name} orientation", orient, wanted, orient == wanted)
        report.row("partition", f"{name} west side", f"{box[0]:.2f}", f"core edge {core[0]:.2f}", abs(box[0] - core[0]) < 1e-6)
        below, above = (SRAM_PIN_HALO, SRAM_HALO) if orient == "R0" else (SRAM_HALO, SRAM_PIN_HALO)
        present = halo_of(layout, name, box, core, (SRAM_HALO, below, SRAM_HALO, above))
        report.row("partition", f"{name} keep-out", "present" if present else "missing",
                   f"{SRAM_PIN_HALO:g} um pin side, {SRAM_HALO:g} um else", present)
    if len(column) == 4:
        for side, upper, lower in (("north", 0, 1), ("south", 2, 3)):
            channel = boxes[column[upper]][1] - boxes[column[lower]][3]
            report.row("partition", f"pin channel of the {side} pair", f"{channel:.2f} um", f">= {SRAM_PIN_HALO:g}",
                       channel >= SRAM_PIN_HALO - 1e-6)
        gap = boxes[column[1]][1] - boxes[column[2]][3]
        report.row("partition", "gap between the pairs", f"{gap:.2f} um", f">= {SRAM_HALO:g}", gap >= SRAM_HALO - 1e-6)

    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    astray = sorted(name for name, pin in signal.items() if pin["rect"] is None or not on_edge(pin["rect"], die, "east"))
    report.row("partition", "signal pins on the east edge", f"{len(signal) - len(astray)} of {len(signal)}",
               "all" + (f", not {', '.join(astray[:5])}" if astray else ""), not astray)
    check_chains(report, "partition", layout, masters, 0, int(settings.get("SCAN_CHAINS", "4")))


def check_top_layout(report, layout, settings, masters):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.row("top", "placed die ratio", f"{width / height:.4f}", f"{DIE_RATIO} within 1%", abs(width / height / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE)
    core = core_of(settings["CORE_AREA"])

    pipes = {name: part for name, part in layout["components"].items() if part[0] == "tmu_pipe"}
    if sorted(pipes) != ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]:
        report.row("top", "partitions", ", ".join(sorted(pipes)) or "none", "u_pipe0 to u_pipe3", False)
        return
    boxes = {name: bbox(part, masters) for name, part in pipes.items()}
    for name, wanted in (("u_pipe0", "R0"), ("u_pipe1", "MY"), ("u_pipe2", "R0"), ("u_pipe3", "MY")):
        orient = ORIENTATIONS.get(pipes[name][4], pipes[name][4])
        report.row("top", f"{name} orientation", orient, wanted, orient == wanted)
        pin_side = float(settings.get("PIPE_PIN_HALO", "0"))
        halo = float(settings.get("PIPE_HALO", "0"))
        sides = (halo, halo, pin_side, halo) if wanted == "R0" else (pin_side, halo, halo, halo)
        present = halo_of(layout, name, boxes[name], core, sides) and min(sides) > 0
        report.row("top", f"{name} keep-out", "present" if present else "missing", f"{pin_side:g} um pin side, {halo:g} um else", present)

    west = boxes["u_pipe0"][1] - boxes["u_pipe2"][3]
    east = boxes["u_pipe1"][1] - boxes["u_pipe3"][3]
    spine = boxes["u_pipe1"][0] - boxes["u_pipe0"][2]
    report.row("top", "west channel", f"{west:.2f} um", f"0 to {CHANNEL_MAX}", 0 < west <= CHANNEL_MAX)
    report.row("top", "east channel", f"{east:.2f} um", f"0 to {CHANNEL_MAX}", 0 < east <= CHANNEL_MAX)
    report.note("top", "spine", f"{spine:.2f} um")

    spans = {
        "west channel": (boxes["u_pipe2"][3], boxes["u_pipe0"][1]),
        "east channel": (boxes["u_pipe3"][3], boxes["u_pipe1"][1]),
        "spine": (boxes["u_pipe0"][2], boxes["u_pipe1"][0]),
    }
    placed = set()
    for label, pattern, edge, span in TOP_PIN_EDGES:
        low, high = spans[span]
        names = [name for name, pin in layout["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and fnmatch.fnmatchcase(name, pattern) and name not in placed]
        placed |= set(names)
        good = []
        for name in names:
            rect = layout["pins"][name]["rect"]
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            if on_edge(rect, die, edge) and low <= along <= high:
                good.append(name)
        report.row("top", label, f"{len(good)} of {len(names)}", f"{edge} edge at the {span}",
                   bool(names) and len(good) == len(names))
    check_chains(report, "top", layout, masters, int(settings.get("SCAN_FIRST_CHAIN", "0")), int(settings.get("SCAN_CHAINS", "8")))

    # sign-off's feed points
    power = tomllib.loads((ROOT / "signoff/loach_tmu.power.toml").read_text()).get("power", {}).get("sources", {})
    for net, points in sorted(power.items()):
        on = [point for point in points if any(
            owner == net and layer == point[0] and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
            for owner, layer, box in layout["straps"])]
        edge = [point for point in on if min(point[1] - die[0], die[2] - point[1]) <= 2.0]
        report.row("top", f"{net} feed points", f"{len(edge)} of {len(points)}", "on its straps at the die edge",
                   bool(points) and len(edge) == len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-config", default=ROOT / "flow/tmu_pipe/config.mk")
    parser.add_argument("--top-config", default=ROOT / "flow/loach_tmu/config.mk")
    parser.add_argument("--pipe-def", help="placed partition, such as build/tmu_pipe/gpl.def")
    parser.add_argument("--top-def", help="placed top, such as build/loach_tmu/place.def")
    parser.add_argument("--pipe-lef", default=ROOT / "build/tmu_pipe/tmu_pipe.lef", help="partition abstract, read with --top-def")
    args = parser.parse_args()

    report = Report()
    pipe_settings = read_settings(args.pipe_config)
    top_settings = read_settings(args.top_config)
    check_pipe_settings(report, pipe_settings)
    check_top_settings(report, top_settings, pipe_settings)

    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", KIT / f"sg13g2_sram/lef/{SRAM}.lef"]
    if args.pipe_def:
        check_pipe_layout(report, read_def(args.pipe_def), pipe_settings, read_lef_sizes(*lefs))
    else:
        report.note("partition", "layout", "no DEF given")
    if args.top_def:
        if not Path(args.pipe_lef).exists():
            raise SystemExit(f"check_floorplan: {args.pipe_lef} is missing")
        check_top_layout(report, read_def(args.top_def), top_settings, read_lef_sizes(*lefs, args.pipe_lef))
    else:
        report.note("top", "layout", "no DEF given")

    if report.failures:
        print(f"check_floorplan: {report.failures} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
