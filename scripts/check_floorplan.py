#!/usr/bin/env python3
"""Hold the partition and the top to their floorplan and scan targets."""

import argparse
import fnmatch
import importlib.util
import math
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
# derivative D: 512 x 32 banks in two rows, five chains, utilization bound on the DEF given
SRAM_D = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CHAINS_D = 5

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

# spare clusters: role and master
SPARE_ROLES = {
    "inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1",
    "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "buf": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
}
SPARE_FLOP_WIRED = {"CLK", "SCE", "SCD"}
SPARE_SHARE = (2.0, 3.0)
# The half diagonal of a tile is 0.71 pitch. A cluster sits at the middle of
# its tile's open area rather than of the tile, so 0.75 leaves a few microns.
SPARE_REACH = 0.75
# D's own grid of columns and band and end rows binds every logic cell to
# 80 um of a cluster rather than to a share of one pitch
SPARE_GRID_REACH = 80.0
SPARE_GRID = 5.0
SPARE_FLOP_ROLES = ("flop", "flop2", "flop3")
# A cluster's site is not in the DEF. Taken back from its first cell at
# global placement, it is known to half a row, so a cluster this close to
# SPARE_FLOP_REACH may hold either shape.
SPARE_SITE_SLACK = 2.5
NOT_LOGIC = {"SPACER", "WELLTAP", "ANTENNACELL"}

# the top's floorplan generator, its settings and sign-off's feed points
TOP_PLANS = {
    "released": ("flow/loach_tmu/floorplan.py", "flow/loach_tmu/floorplan.mk", "signoff/loach_tmu.power.toml"),
    "d": ("flow/loach_tmu_d/floorplan.py", "flow/loach_tmu_d/floorplan.mk", "signoff/loach_tmu_d.power.toml"),
}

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


def read_lef_pins(*paths):
    """Signal pins of each macro and their directions."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = macros.setdefault(found[1], {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", found[2], re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
    return macros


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
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", part)
        pins[name] = {"use": use[1] if use else "SIGNAL", "layer": shape[1] if shape else None, "rect": rect,
                      "direction": direction[1] if direction else None}

    blockages = []
    keepouts = []
    for part in section(text, "BLOCKAGES"):
        if not part.startswith("- PLACEMENT") or re.search(r"\+\s+PARTIAL", part):
            continue
        soft = re.search(r"\+\s+SOFT", part)
        owner = re.search(r"\+\s+COMPONENT\s+(\S+)", part)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part):
            keepouts.append(tuple(int(value) / unit for value in rect))
            if not soft:
                blockages.append((owner[1] if owner else None, tuple(int(value) / unit for value in rect)))

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = map(int, found.groups())
        rows.append((x / unit, y / unit, (x + count * step) / unit))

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
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "nets": nets, "straps": straps,
            "keepouts": keepouts, "rows": rows, "unit": unit}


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
    on_chains = set()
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
        if stop == "PIN":
            on_chains |= chained
    total = sum(1 for inst in components if is_scan(inst))
    return chains, total, on_chains


def check_chains(report, level, layout, masters, first, count):
    chains, total, _ = trace_chains(layout, masters, first, count)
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


def plan_module(script):
    if script == TOP_PLANS["released"][0]:
        return floorplan
    spec = importlib.util.spec_from_file_location("floorplan_" + Path(script).parent.name, ROOT / script)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_top_settings(report, settings, pipe_settings, plan_files=TOP_PLANS["released"]):
    width, height, _ = area_of(settings["DIE_AREA"])
    ratio = width / height
    report.note("top", "die", f"{width:.2f} x {height:.2f}")
    report.row("top", "die ratio", f"{ratio:.4f}", f"{DIE_RATIO} within 1%", abs(ratio / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE)
    script, settings_file, power_file = plan_files
    module = plan_module(script)
    plan = module.derive(*area_of(pipe_settings["DIE_AREA"])[:2])
    outputs = {settings_file: module.settings(plan), power_file: module.feed_points(plan)}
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


def check_pipe_rows(report, layout, settings, masters):
    """Derivative D: banks 0 and 1 on the north edge in R0, banks 2 and 3 on the south edge in MX, the even bank of
    each row against the west edge, and the cells at 56% of the core less the banks on the DEF given."""
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.row("partition", "placed outline aspect", f"{width / height:.3f}", f"1 to {PIPE_ASPECT_MAX}", 1 <= width / height <= PIPE_ASPECT_MAX)
    core = core_of(settings["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    srams = {name: part for name, part in layout["components"].items() if part[0] == SRAM_D}
    report.row("partition", f"SRAMs {SRAM_D}", str(len(srams)), "4", len(srams) == 4)
    sram_area = len(srams) * masters[SRAM_D][0] * masters[SRAM_D][1]
    cells = sum(masters[part[0]][0] * masters[part[0]][1] for part in layout["components"].values()
                if part[0] in masters and masters[part[0]][2][:1] == ["CORE"] and not set(masters[part[0]][2]) & {"SPACER", "WELLTAP"})
    utilization = 100 * cells / (core_area - sram_area)
    report.note("partition", "standard-cell area", f"{cells:.0f} um2")
    report.note("partition", "core less SRAM area", f"{core_area - sram_area:.0f} um2")
    report.row("partition", "utilization", f"{utilization:.1f} %", f">= {ROUTED_UTILIZATION:g}", utilization >= ROUTED_UTILIZATION)

    numbers = bank_numbers(srams)
    boxes = {name: bbox(part, masters) for name, part in srams.items() if part[2] is not None}
    rows = {"north": [], "south": []}
    for name, box in boxes.items():
        if abs(box[3] - core[3]) < 1e-6:
            rows["north"].append(name)
        elif abs(box[1] - core[1]) < 1e-6:
            rows["south"].append(name)
    for side, wanted in (("north", "0 1"), ("south", "2 3")):
        row = sorted(rows[side], key=lambda name: boxes[name][0])
        rows[side] = row
        order = " ".join(str(numbers.get(name, "?")) for name in row)
        report.row("partition", f"banks on the {side} edge, west to east", order or "none", wanted, order == wanted)
    for name in sorted(srams, key=lambda name: numbers.get(name, 99)):
        if name not in boxes:
            report.row("partition", f"{name} placement", "unplaced", "placed", False)
            continue
        box = boxes[name]
        orient = ORIENTATIONS.get(srams[name][4], srams[name][4])
        wanted = "R0" if numbers.get(name) in (0, 1) else "MX"
        report.row("partition", f"{name} orientation", orient, wanted, orient == wanted)
        below, above = (SRAM_PIN_HALO, SRAM_HALO) if orient == "R0" else (SRAM_HALO, SRAM_PIN_HALO)
        present = halo_of(layout, name, box, core, (SRAM_HALO, below, SRAM_HALO, above))
        report.row("partition", f"{name} keep-out", "present" if present else "missing",
                   f"{SRAM_PIN_HALO:g} um pin side, {SRAM_HALO:g} um else", present)
    for side in ("north", "south"):
        row = rows[side]
        if len(row) != 2:
            continue
        report.row("partition", f"{side} row west side", f"{boxes[row[0]][0]:.2f}", f"core edge {core[0]:.2f}",
                   abs(boxes[row[0]][0] - core[0]) < 1e-6)
        gap = boxes[row[1]][0] - boxes[row[0]][2]
        report.row("partition", f"gap between the {side} banks", f"{gap:.2f} um", f">= {SRAM_HALO:g}", gap >= SRAM_HALO - 1e-6)
    if len(rows["north"]) == 2 and len(rows["south"]) == 2:
        band = min(boxes[name][1] for name in rows["north"]) - max(boxes[name][3] for name in rows["south"])
        report.row("partition", "band between the pin rows", f"{band:.2f} um", f">= {2 * SRAM_PIN_HALO:g}",
                   band >= 2 * SRAM_PIN_HALO - 1e-6)

    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    astray = sorted(name for name, pin in signal.items() if pin["rect"] is None or not on_edge(pin["rect"], die, "east"))
    report.row("partition", "signal pins on the east edge", f"{len(signal) - len(astray)} of {len(signal)}",
               "all" + (f", not {', '.join(astray[:5])}" if astray else ""), not astray)
    check_chains(report, "partition", layout, masters, 0, CHAINS_D)


def check_top_layout(report, layout, settings, masters, power_file=TOP_PLANS["released"][2]):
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
    power = tomllib.loads((ROOT / power_file).read_text()).get("power", {}).get("sources", {})
    for net, points in sorted(power.items()):
        on = [point for point in points if any(
            owner == net and layer == point[0] and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
            for owner, layer, box in layout["straps"])]
        edge = [point for point in on if min(point[1] - die[0], die[2] - point[1]) <= 2.0]
        report.row("top", f"{net} feed points", f"{len(edge)} of {len(points)}", "on its straps at the die edge",
                   bool(points) and len(edge) == len(points))


def spare_settings(settings, pitch=None):
    columns = settings.get("SPARE_COLUMNS", "").strip()
    pitch = settings.get("SPARE_PITCH") or pitch
    if not pitch and not columns:
        return None
    spares = {"pitch": None if columns else float(pitch), "grid": None, "clearance": float(settings.get("SPARE_CLEARANCE", "5")),
              "open": float(settings.get("SPARE_MIN_OPEN", "0.2")), "clock": settings.get("SPARE_CLOCK", "clk"),
              "gates": settings.get("SPARE_CLOCK_GATES", "").split(),
              "edge_tiles": settings.get("SPARE_EDGE_TILES", "0").strip() == "1"}

    # the flow takes SPARE_COLUMNS before SPARE_PITCH
    if columns:
        counts = []
        for name in ("SPARE_COLUMNS", "SPARE_BAND_ROWS", "SPARE_END_ROWS"):
            value = settings.get(name, "").strip()
            if not value.isdigit() or int(value) < 1:
                raise SystemExit(f"check_floorplan: {name} is '{value}', not a count of tiles, with SPARE_COLUMNS set")
            counts.append(int(value))
        spares["grid"] = tuple(counts)

    flops = settings.get("SPARE_FLOPS", "").strip() or "1"
    if flops not in ("1", "2", "3"):
        raise SystemExit(f"check_floorplan: SPARE_FLOPS is '{flops}', not 1 to 3")
    spares["flops"] = int(flops)
    reach = settings.get("SPARE_FLOP_REACH", "").strip()
    spares["flop_reach"] = float(reach) if reach else None
    free = settings.get("SPARE_FREE_FLOPS", "").strip()
    spares["free_flops"] = Path(free.replace("$(PROJECT_DIR)", str(ROOT))) if free else None
    return spares


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def keepouts(layout, masters, spares):
    """Hard placement blockages and the blocks. Soft blockages are open to spares, as the flow takes them."""
    blocks = [bbox(part, masters) for part in layout["components"].values()
              if part[2] is not None and masters.get(part[0], (0, 0, []))[2][:1] == ["BLOCK"]]
    return [rect for _, rect in layout["blockages"]] + blocks


def open_test(layout, closed, spares):
    """Whether a point in DEF units lies in a row and clear of the widened keep-outs, as the flow tests it."""
    unit = layout["unit"]
    margin = round(spares["clearance"] * unit)
    closed = [tuple(round(value * unit) for value in rect) for rect in closed]
    closed = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in closed]
    height = round(SITE[1] * unit)
    bottom = min((round(y * unit) for _, y, _ in layout["rows"]), default=0)
    spans = {}
    for x0, y, x1 in layout["rows"]:
        spans.setdefault((round(y * unit) - bottom) // height, []).append((round(x0 * unit), round(x1 * unit)))

    def is_open(x, y):
        if y < bottom or any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in closed):
            return False
        return any(x0 <= x <= x1 for x0, x1 in spans.get((y - bottom) // height, []))
    return is_open


def open_tiles(layout, closed, core, spares):
    """Tiles of the pitch with enough open rows for a cluster, sampled on a grid as the flow samples them."""
    unit = layout["unit"]
    grid = round(SPARE_GRID * unit)
    pitch = round(spares["pitch"] * unit)
    core = [round(value * unit) for value in core]
    is_open = open_test(layout, closed, spares)

    tiles = set()
    needed = spares["open"] * (pitch // grid) ** 2
    for column in range((core[2] - core[0] + pitch - 1) // pitch):
        for row in range((core[3] - core[1] + pitch - 1) // pitch):
            x0, y0 = core[0] + column * pitch, core[1] + row * pitch
            xs = range(x0 + grid // 2, min(x0 + pitch, core[2]), grid)
            ys = range(y0 + grid // 2, min(y0 + pitch, core[3]), grid)
            # a tile cut by the core's edge counts its part inside the core where the level says so
            wanted = spares["open"] * len(xs) * len(ys) if spares["edge_tiles"] else needed
            found = sum(is_open(x, y) for x in xs for y in ys)
            if found and found >= wanted:
                tiles.add(f"c{column:02d}r{row:02d}")
    return tiles


def tcl_round(value):
    """round() of the flow's Tcl, which takes halves away from zero where Python's takes them to even."""
    fraction, whole = math.modf(value)
    return int(whole) + (fraction >= 0.5) - (fraction <= -0.5)


def even_edges(low, high, count):
    return [low + tcl_round(float(high - low) * index / count) for index in range(count + 1)]


def grid_tiles(layout, closed, core, spares):
    """Derivative D's tiles: equal columns across the core, equal rows across the band between the bank rows' halos
    and across each end beyond it. The open tiles and the edges in DEF units, or None and why the grid fails."""
    unit = layout["unit"]
    grid = round(SPARE_GRID * unit)
    core = [round(value * unit) for value in core]
    boxes = [tuple(round(value * unit) for value in rect) for rect in closed]

    # band between the closed boxes below and above the core's middle, not widened
    middle = (core[1] + core[3]) // 2
    low, high = core[1], core[3]
    for _, y0, _, y1 in boxes:
        if y1 <= middle:
            low = max(low, y1)
        elif y0 >= middle:
            high = min(high, y0)
    if low == core[1] or high == core[3]:
        return None, None, "no bank row below and above the middle of the core"

    columns, band_rows, end_rows = spares["grid"]
    column_edges = even_edges(core[0], core[2], columns)
    row_edges = even_edges(core[1], low, end_rows)[:-1] + even_edges(low, high, band_rows) + even_edges(high, core[3], end_rows)[1:]

    is_open = open_test(layout, closed, spares)
    tiles = set()
    for column, (x0, x1) in enumerate(zip(column_edges, column_edges[1:])):
        for row, (y0, y1) in enumerate(zip(row_edges, row_edges[1:])):
            xs = range(x0 + grid // 2, x1, grid)
            ys = range(y0 + grid // 2, y1, grid)
            found = sum(is_open(x, y) for x in xs for y in ys)
            if found and found >= spares["open"] * (len(xs) * len(ys)):
                tiles.add(f"c{column:02d}r{row:02d}")
    return tiles, (column_edges, row_edges), None


def tile_report(def_path):
    """The flow's spare_tiles.rpt of the run that wrote the DEF, if there is one."""
    found = sorted(Path(def_path).resolve().parent.glob("reports/*/*/*/spare_tiles.rpt"))
    return found[0] if len(found) == 1 else None


def read_tile_report(path, unit):
    edges = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("columns", "rows"):
            edges[words[0]] = [round(float(value) * unit) for value in words[1:]]
    return edges.get("columns"), edges.get("rows")


def read_lef_pin_boxes(*paths):
    """Bounding box of each pin's port shapes, in microns from the macro's lower left corner."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)", found[2])
            dx, dy = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
            pins = macros.setdefault(found[1], {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", found[2], re.M | re.S):
                rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin[2])]
                if rects:
                    pins[pin[1]] = (min(rect[0] for rect in rects) + dx, min(rect[1] for rect in rects) + dy,
                                    max(rect[2] for rect in rects) + dx, max(rect[3] for rect in rects) + dy)
    return macros


def pin_centre(component, masters, pin_boxes, pin):
    """Middle of a placed cell's pin, or of the cell where its LEF gives the pin no shape."""
    master, _, x, y, orient = component
    width, height, _ = masters[master]
    local = pin_boxes.get(master, {}).get(pin)
    if local is None:
        box = bbox(component, masters)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    turned, whole = transform(local, orient), transform((0, 0, width, height), orient)
    return x + (turned[0] + turned[2]) / 2 - whole[0], y + (turned[1] + turned[3]) / 2 - whole[1]


def free_clock_pins(layout, masters, lef_pins, net_of, clock):
    """Clock pins of the level's own registers on the clock port's net, through buffers and inverters of the clock's
    own phase, as the flow finds them before the tree. Clock gates are left out, as the flow leaves them out."""
    components, nets = layout["components"], layout["nets"]
    pins, seen = [], set()
    queue = [(net_of.get(("PIN", clock)), False)]
    while queue:
        net, inverted = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            part = components.get(inst)
            if part is None or inst.startswith("spare_") or masters.get(part[0], (0, 0, []))[2][:1] == ["BLOCK"] \
                    or lef_pins.get(part[0], {}).get(pin) == "OUTPUT":
                continue
            kind = re.match(r"sg13g2_(buf|inv)_", part[0])
            if kind:
                queue += [(net_of.get((inst, output)), inverted ^ (kind[1] == "inv"))
                          for output, direction in lef_pins.get(part[0], {}).items() if direction == "OUTPUT"]
            elif not inverted and pin == "CLK" and re.match(r"sg13g2_s?dfrbp", part[0]):
                pins.append((inst, pin))
    return pins


def trace_driver(layout, lef_pins, net_of, net, port):
    """Buffers and inverters from a port to a net, as (buffers, inversions, None), or (None, None, why not)."""
    components = layout["components"]
    buffers = inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        pins = layout["nets"].get(net, [])
        if ("PIN", port) in pins:
            return buffers, inversions, None
        drivers = [inst for inst, pin in pins if inst in components and lef_pins.get(components[inst][0], {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, None, f"{net} has {len(drivers)} drivers"
        master = components[drivers[0]][0]
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return None, None, f"{drivers[0]} ({master}) drives {net}"
        buffers += 1
        inversions += master.startswith("sg13g2_inv")
        net = net_of.get((drivers[0], "A"))
    return None, None, f"no path back to {port}"


def read_free_flops(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def check_spares(report, level, layout, settings, masters, lef_pins, spares, chains, def_path=None):
    components, nets = layout["components"], layout["nets"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    pitch = spares["pitch"]

    # clusters by tile, against the open tiles
    clusters = {}
    for name in components:
        found = re.fullmatch(r"spare_(c\d+r\d+)_([a-z0-9]+)", name)
        if found:
            clusters.setdefault(found[1], {})[found[2]] = name
    closed = keepouts(layout, masters, spares)
    core = core_of(settings["CORE_AREA"])
    edges, why = None, None
    if spares["grid"]:
        tiles, edges, why = grid_tiles(layout, closed, core, spares)
        tiles = tiles or set()
        columns, band_rows, end_rows = spares["grid"]
        grid = f"{columns} columns, {end_rows} + {band_rows} + {end_rows} rows"
    else:
        tiles = open_tiles(layout, closed, core, spares)
        grid = f"{pitch:g} um"
    stray = sorted(set(clusters) ^ tiles)
    report.row(level, "spare clusters", f"{len(clusters)} in {len(tiles)} tiles", f"one an open tile of {grid}"
               + (f", not {why}" if why else "") + (f", not {', '.join(stray[:3])}" if stray else ""), bool(tiles) and not stray)

    # the flow's own record of its tile edges
    written = tile_report(def_path) if def_path else None
    if written and edges:
        unit = layout["unit"]
        same = read_tile_report(written, unit) == tuple(edges)
        report.row(level, "spare tile edges", "as the flow's" if same else "differ", f"{written.name} of the run", same)
    elif edges:
        report.note(level, "spare tile edges", "no spare_tiles.rpt")
    if not clusters:
        return

    # cluster contents: every role once, with SPARE_FLOPS flops, or none
    # beyond SPARE_FLOP_REACH
    whole = {}
    for role, master in SPARE_ROLES.items():
        whole.update({name: master for name in (SPARE_FLOP_ROLES[:spares["flops"]] if role == "flop" else (role,))})
    gates_only = {role: master for role, master in SPARE_ROLES.items() if role != "flop"}
    faults = {}
    for tag, cells in sorted(clusters.items()):
        wanted = gates_only if spares["flop_reach"] is not None and not set(cells) & set(SPARE_FLOP_ROLES) else whole
        for role, master in wanted.items():
            if role not in cells:
                faults.setdefault(tag, f"{tag} has no {role}")
            elif components[cells[role]][0] != master:
                faults.setdefault(tag, f"{cells[role]} is {components[cells[role]][0]}")
        for role in cells:
            if role not in wanted:
                faults.setdefault(tag, f"{tag} has a {role}")
    shapes = f"{len(whole)} cells by role and master"
    if spares["flop_reach"] is not None:
        shapes += f", or {len(gates_only)} without flops"
    report.row(level, "spare cluster contents", f"{len(clusters) - len(faults)} of {len(clusters)} whole",
               shapes + (f", not {next(iter(faults.values()))}" if faults else ""), not faults)
    if spares["flop_reach"] is not None:
        check_flop_reach(report, level, layout, masters, lef_pins, net_of, spares, clusters)

    # share of the cells, fill left out
    spare_cells = {name for cells in clusters.values() for name in cells.values()}
    cells = [name for name, part in components.items()
             if masters.get(part[0], (0, 0, []))[2][:1] == ["CORE"] and "SPACER" not in masters[part[0]][2]]
    share = 100 * len(spare_cells) / max(len(cells), 1)
    figure = f"{len(spare_cells)} of {len(cells)}, {share:.2f} %"
    if level == "partition":
        report.row(level, "spare share of the cells", figure, f"{SPARE_SHARE[0]:g} to {SPARE_SHARE[1]:g} %",
                   SPARE_SHARE[0] <= share <= SPARE_SHARE[1])
    else:
        report.note(level, "spare share of the cells", figure)

    # reach from every logic cell to the nearest cluster
    # A cell whose middle lies in a keep-out is reported, not bound: at global
    # placement it is not yet legal, and at the top the channels lie in the
    # partitions' halos, where the flow places no cluster.
    centres = cluster_centres(components, masters, clusters).values()
    farthest = {True: (None, 0.0, 0), False: (None, 0.0, 0)}
    for name, part in components.items():
        kind = masters.get(part[0], (0, 0, []))[2]
        if kind[:1] != ["CORE"] or set(kind) & NOT_LOGIC or part[2] is None or name in spare_cells or part[0].startswith("sg13g2_tie"):
            continue
        box = bbox(part, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        kept_out = any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in closed)
        cell, distance, count = farthest[kept_out]
        farthest[kept_out] = (name, nearest, count + 1) if nearest > distance else (cell, distance, count + 1)
    if spares["grid"]:
        bound, rule = SPARE_GRID_REACH, "the grid's reach"
    else:
        bound, rule = SPARE_REACH * pitch, f"{SPARE_REACH:g} pitch"
    cell, distance, count = farthest[False]
    report.row(level, "logic cell farthest from a cluster", f"{distance:.1f} um", f"<= {bound:.1f}, {rule}"
               + (f", not {cell}" if distance > bound else ""), count > 0 and distance <= bound)
    cell, distance, count = farthest[True]
    if count:
        report.note(level, "logic cells in keep-outs, farthest", f"{count}, {distance:.1f} um")

    # clear of blocks and halos
    inside = sorted(name for name in spare_cells if components[name][2] is None
                    or any(overlaps(bbox(components[name], masters), rect) for rect in closed))
    report.row(level, "spares in blocks and halos", f"{len(inside)} of {len(spare_cells)}",
               "none" + (f", not {inside[0]}" if inside else ""), not inside)

    # inputs on the cluster's ties, but for the flop's clock and scan pins
    faults, inputs = [], 0
    for tag, cells_of in sorted(clusters.items()):
        low = net_of.get((cells_of.get("tielo"), "L_LO"))
        high = net_of.get((cells_of.get("tiehi"), "L_HI"))
        for role, name in cells_of.items():
            flop = role in SPARE_FLOP_ROLES
            for pin, direction in lef_pins.get(components[name][0], {}).items():
                if direction != "INPUT" or (flop and pin in SPARE_FLOP_WIRED):
                    continue
                inputs += 1
                wanted = high if flop and pin == "RESET_B" else low
                actual = net_of.get((name, pin))
                if actual is None:
                    faults.append(f"{name} {pin} floats")
                elif actual != wanted:
                    faults.append(f"{name} {pin} on {actual}")
    report.row(level, "spare inputs off their ties", f"{len(faults)} of {inputs}", "none" + (f", not {faults[0]}" if faults else ""),
               inputs > 0 and not faults)

    # flops on chains, clocked by the clock port and enabled by scan_en
    flops = sorted(name for cells_of in clusters.values() for role, name in cells_of.items() if role in SPARE_FLOP_ROLES)
    if spares["flops"] > 1 or spares["flop_reach"] is not None:
        held = sum(1 for cells_of in clusters.values() if set(cells_of) & set(SPARE_FLOP_ROLES))
        report.note(level, "spare flops, clusters with flops", f"{len(flops)}, {held} of {len(clusters)}")
    off = [name for name in flops if name not in chains]
    report.row(level, "spare flops on scan chains", f"{len(flops) - len(off)} of {len(flops)}", "all" + (f", not {off[0]}" if off else ""),
               bool(flops) and not off)
    clock = spares["clock"]
    tree = any(re.match(r"sg13g2_(buf|inv)_", components.get(inst, ("",))[0]) and pin == "A"
               for inst, pin in nets.get(net_of.get(("PIN", clock)), []))

    # the flops of SPARE_FREE_FLOPS stay on the free clock, the others
    # behind a gate of SPARE_CLOCK_GATES where the level names gates
    faults, strangers, free = [], [], set()
    if spares["free_flops"] is not None:
        if spares["free_flops"].is_file():
            listed = read_free_flops(spares["free_flops"])
            free = set(listed) & set(flops)
            strangers = [f"{name} of SPARE_FREE_FLOPS is no spare flop" for name in listed if name not in flops]
        else:
            strangers = [f"SPARE_FREE_FLOPS {spares['free_flops']} is missing"]
    for name in flops:
        net = net_of.get((name, "CLK"))
        if spares["gates"] and name not in free:
            # behind one of the listed gates, whose own clock comes from the port
            gate = next((inst for inst, pin in nets.get(net, []) if pin == "GCLK"), None)
            if gate is None or not any(fnmatch.fnmatchcase(gate.replace("\\", ""), pattern) for pattern in spares["gates"]):
                faults.append(f"{name}: clock not from a gate of SPARE_CLOCK_GATES")
                continue
            net = net_of.get((gate, "CLK"))
        buffers, inversions, why = trace_driver(layout, lef_pins, net_of, net, clock)
        if why:
            faults.append(f"{name}: {why}")
        elif inversions % 2 or (buffers == 0) == tree:
            faults.append(f"{name}: {buffers} buffers, {inversions} inverters from {clock}")
    wanted = f"sinks of the {clock} tree" if tree else f"on the {clock} net"
    if spares["gates"] and spares["free_flops"] is not None:
        wanted = f"behind a gate of SPARE_CLOCK_GATES, those of SPARE_FREE_FLOPS {wanted}"
    elif spares["gates"]:
        wanted = f"behind a gate of SPARE_CLOCK_GATES, {wanted}"
    report.row(level, "spare flop clocks", f"{len(flops) - len(faults)} of {len(flops)}",
               wanted + (f", not {(strangers + faults)[0]}" if strangers or faults else ""), bool(flops) and not faults and not strangers)
    if spares["free_flops"] is not None:
        report.note(level, "spare flops of SPARE_FREE_FLOPS", f"{len(free)} of {len(flops)}")
    faults = []
    for name in flops:
        buffers, inversions, why = trace_driver(layout, lef_pins, net_of, net_of.get((name, "SCE")), "scan_en")
        if why or inversions % 2:
            faults.append(f"{name}: {why or 'inverted'}")
    report.row(level, "spare flop scan enables", f"{len(flops) - len(faults)} of {len(flops)}",
               "from scan_en" + (f", not {faults[0]}" if faults else ""), bool(flops) and not faults)


def cluster_centres(components, masters, clusters):
    """The middle of each cluster's placed cells."""
    centres = {}
    for tag, cells_of in clusters.items():
        boxes = [bbox(components[name], masters) for name in cells_of.values() if components[name][2] is not None]
        if boxes:
            centres[tag] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes), sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    return centres


def cluster_site(layout, masters, cells_of):
    """The site that the flow placed a cluster around, from its first cells: the flow starts both of its rows half
    the cluster's summed widths and gaps west of the site, on a whole site, the first a row below the site's row.
    None where the cells have moved since, as legalization moves them."""
    unit = layout["unit"]
    components = layout["components"]
    site, row = round(SITE[0] * unit), round(SITE[1] * unit)
    places = {}
    for role in ("inv", "nand2", "nor2"):
        part = components.get(cells_of.get(role))
        if part is None or part[2] is None:
            return None
        places[role] = (round(part[2] * unit), round(part[3] * unit))
    x, y = places["inv"]
    width = round(masters[components[cells_of["inv"]][0]][0] * unit)
    if places["nand2"] != (x, y + row) or places["nor2"] != ((x + width + site) // site * site, y):
        return None
    half = sum(round(masters[components[name][0]][0] * unit) + site for name in cells_of.values()) // 4
    return (x + half + site / 2) / unit, (y + 1.5 * row) / unit


def check_flop_reach(report, level, layout, masters, lef_pins, net_of, spares, clusters):
    """Flops in a cluster within SPARE_FLOP_REACH of a clock pin of the level's own registers on the free clock, and
    none in a cluster beyond it, Manhattan from the cluster's site as the flow measures it."""
    components = layout["components"]
    reach, clock = spares["flop_reach"], spares["clock"]
    pins = free_clock_pins(layout, masters, lef_pins, net_of, clock)
    pin_boxes = read_lef_pin_boxes(KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    places = [pin_centre(components[inst], masters, pin_boxes, pin) for inst, pin in pins if components[inst][2] is not None]
    faults, near, close = [], 0, 0
    for tag, cells_of in sorted(clusters.items()):
        site = cluster_site(layout, masters, cells_of)
        if site is None:
            faults.append(f"{tag} moved since the spare step, so judge its site at global placement")
            continue
        distance = min((abs(site[0] - px) + abs(site[1] - py) for px, py in places), default=math.inf)
        held = bool(set(cells_of) & set(SPARE_FLOP_ROLES))
        near += distance <= reach
        if abs(distance - reach) <= SPARE_SITE_SLACK:
            close += 1
        elif held != (distance <= reach):
            faults.append(f"{tag} {'with' if held else 'without'} flops at {distance:.1f} um")
    report.row(level, "spare flops by reach of the clock pins", f"{len(clusters) - len(faults)} of {len(clusters)}",
               f"flops within {reach:g} um of a {clock} register pin, Manhattan, none beyond"
               + (", no such pin" if not places else "") + (f", not {faults[0]}" if faults else ""), bool(places) and not faults)
    report.note(level, "free clock pins, clusters within reach", f"{len(places)}, {near}")
    if close:
        report.note(level, f"clusters within {SPARE_SITE_SLACK:g} um of the reach", f"{close}, either shape")


def port_buffer_settings(settings):
    reach = settings.get("PORT_BUFFER_REACH")
    if not reach:
        return None
    return {"reach": float(reach), "skip": settings.get("PORT_BUFFER_SKIP", "clk").split()}


def check_port_buffers(report, layout, masters, lef_pins, buffers):
    """One buffer at the pin of every signal port but the skipped ones: an input's only load, an output's only
    driver, fixed, its centre within the reach of the pin's centre (Manhattan)."""
    components, nets, die = layout["components"], layout["nets"], layout["die"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    ports = sorted(name for name, pin in layout["pins"].items()
                   if pin["use"] == "SIGNAL" and name not in buffers["skip"])
    faults, unfixed, far = [], [], []
    groups = {}
    for port in ports:
        pin = layout["pins"][port]
        net = net_of.get(("PIN", port))
        others = [entry for entry in nets.get(net, []) if entry != ("PIN", port)]
        wanted = {"INPUT": ("A", "INPUT"), "OUTPUT": ("X", "OUTPUT")}.get(pin["direction"])
        if wanted is None:
            faults.append(f"{port} is {pin['direction']}")
            continue
        if len(others) != 1:
            faults.append(f"{port} has {len(others)} connections")
            continue
        inst, inst_pin = others[0]
        part = components.get(inst)
        if part is None or not re.fullmatch(r"sg13g2_buf_\d+", part[0]) or inst_pin != wanted[0] \
                or lef_pins.get(part[0], {}).get(inst_pin) != wanted[1]:
            faults.append(f"{port} on {inst} {inst_pin}" + (f" ({part[0]})" if part else ""))
            continue
        if part[1] != "FIXED":
            unfixed.append(f"{inst} {part[1]}")
        if part[2] is None or pin["rect"] is None:
            far.append((math.inf, port, inst))
            continue
        box = bbox(part, masters)
        px, py = (pin["rect"][0] + pin["rect"][2]) / 2, (pin["rect"][1] + pin["rect"][3]) / 2
        distance = abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py)
        far.append((distance, port, inst))
        edge = next((side for side in ("west", "east", "south", "north") if on_edge(pin["rect"], die, side)), "inside")
        count, farthest = groups.get(edge, (0, 0.0))
        groups[edge] = (count + 1, max(farthest, distance))
    buffered = len(ports) - len(faults)
    report.row("top", "port buffers", f"{buffered} of {len(ports)}",
               "one a port, but " + ", ".join(buffers["skip"]) + (f", not {faults[0]}" if faults else ""),
               bool(ports) and not faults)
    report.row("top", "port buffers fixed", f"{buffered - len(unfixed)} of {buffered}",
               "all" + (f", not {unfixed[0]}" if unfixed else ""), buffered > 0 and not unfixed)
    distance, port, inst = max(far, default=(math.inf, None, None))
    report.row("top", "port buffer farthest from its pin", f"{distance:.1f} um",
               f"<= {buffers['reach']:g}, Manhattan" + (f", not {inst} of {port}" if distance > buffers["reach"] else ""),
               bool(far) and distance <= buffers["reach"])
    for edge, (count, farthest) in sorted(groups.items()):
        report.note("top", f"port buffers on the {edge} edge, farthest", f"{count}, {farthest:.1f} um")


def check_spare_utilization(report, layout, settings, masters):
    # The specification binds the routed database. A placed one is held to
    # the same figure, so that a partition short of it is caught before routing.
    core = core_of(settings["CORE_AREA"])
    blocks = sum(masters[part[0]][0] * masters[part[0]][1] for part in layout["components"].values()
                 if masters.get(part[0], (0, 0, []))[2][:1] == ["BLOCK"])
    cells = sum(masters[part[0]][0] * masters[part[0]][1] for part in layout["components"].values()
                if masters.get(part[0], (0, 0, []))[2][:1] == ["CORE"] and not set(masters[part[0]][2]) & {"SPACER", "WELLTAP"})
    utilization = 100 * cells / ((core[2] - core[0]) * (core[3] - core[1]) - blocks)
    report.row("partition", "utilization with spares", f"{utilization:.1f} %", f">= {ROUTED_UTILIZATION:g}",
               utilization >= ROUTED_UTILIZATION)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-config", default=ROOT / "flow/tmu_pipe/config.mk")
    parser.add_argument("--top-config", default=ROOT / "flow/loach_tmu/config.mk")
    parser.add_argument("--pipe-def", help="placed partition, such as build/tmu_pipe/gpl.def")
    parser.add_argument("--top-def", help="placed top, such as build/loach_tmu/place.def")
    parser.add_argument("--pipe-lef", default=ROOT / "build/tmu_pipe/tmu_pipe.lef", help="partition abstract, read with --top-def")
    parser.add_argument("--spare-pitch", type=float, help="check spare clusters of this pitch in um at a level whose config sets none")
    parser.add_argument("--bank-rows", action="store_true",
                        help="derivative D's partition: 512 x 32 banks in two rows, five scan chains, and utilization held on "
                             "the DEF given (the routed one binds); D's top is checked only with --top-def, on its own "
                             "floorplan settings and feed points")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF given is routed: the spare rows, which the clock tree and hold buffers break, are left "
                             "to the placed level")
    args = parser.parse_args()

    report = Report()
    pipe_settings = read_settings(args.pipe_config)
    top_settings = read_settings(args.top_config)
    check_pipe_settings(report, pipe_settings)
    if args.bank_rows:
        chains = pipe_settings.get("SCAN_CHAINS", "unset")
        report.row("partition", "scan chains setting", chains, str(CHAINS_D), chains == str(CHAINS_D))
    plan_files = TOP_PLANS["d" if args.bank_rows else "released"]
    if not args.bank_rows or args.top_def:
        check_top_settings(report, top_settings, pipe_settings, plan_files)

    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", KIT / f"sg13g2_sram/lef/{SRAM_D if args.bank_rows else SRAM}.lef"]
    pipe_spares = spare_settings(pipe_settings, args.spare_pitch)
    top_spares = spare_settings(top_settings, args.spare_pitch)
    top_buffers = port_buffer_settings(top_settings)
    lef_pins = read_lef_pins(lefs[0]) if pipe_spares or top_spares or top_buffers else {}
    if args.pipe_def:
        layout, masters = read_def(args.pipe_def), read_lef_sizes(*lefs)
        if args.bank_rows:
            check_pipe_rows(report, layout, pipe_settings, masters)
        else:
            check_pipe_layout(report, layout, pipe_settings, masters)
        if pipe_spares and args.routed:
            report.note("partition", "spares", "judged on the placed level")
        elif pipe_spares:
            chains = trace_chains(layout, masters, 0, CHAINS_D if args.bank_rows else int(pipe_settings.get("SCAN_CHAINS", "4")))[2]
            check_spares(report, "partition", layout, pipe_settings, masters, lef_pins, pipe_spares, chains, args.pipe_def)
            check_spare_utilization(report, layout, pipe_settings, masters)
    else:
        report.note("partition", "layout", "no DEF given")
    if args.top_def:
        if not Path(args.pipe_lef).exists():
            raise SystemExit(f"check_floorplan: {args.pipe_lef} is missing")
        layout, masters = read_def(args.top_def), read_lef_sizes(*lefs, args.pipe_lef)
        check_top_layout(report, layout, top_settings, masters, plan_files[2])
        if top_spares:
            first = int(top_settings.get("SCAN_FIRST_CHAIN", "0"))
            chains = trace_chains(layout, masters, first, int(top_settings.get("SCAN_CHAINS", "8")))[2]
            check_spares(report, "top", layout, top_settings, masters, lef_pins, top_spares, chains, args.top_def)
        if top_buffers:
            check_port_buffers(report, layout, masters, lef_pins, top_buffers)
    else:
        report.note("top", "layout", "no DEF given")

    if report.failures:
        print(f"check_floorplan: {report.failures} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
