#!/usr/bin/env python3
"""Sign-off's power of a level, or of two levels side by side, as reStructuredText list-tables."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
PARTS = ("internal", "switching", "leakage")
CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
CLASS_NAMES = {"clock": "clock network", "sequential": "sequential", "combinational": "combinational",
               "macro": "macro", "pad": "pad"}
TOLERANCE_MW = 0.0005
CLOCK_PORT = "clk"
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
STANDARD = re.compile(r"sg13g2_")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
BUFFER = re.compile(r"sg13g2_buf_")
INVERTER = re.compile(r"sg13g2_inv_")
DELAY = re.compile(r"sg13g2_dlygate4sd")
SRAM = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# unit rows of the cells that the flow names itself, tried in this order
ROLES = (
    ("spare", "spare cells", re.compile(r"spare_c\d+r\d+_")),
    ("port", "port buffers", re.compile(r"((input|output)\d+|scan_(in|out)_buffer_\d+|port_buffer_.*)$")),
    ("tree", "clock tree", re.compile(r"(clkbuf_|clkload)")),
    ("hold", "hold and delay cells", re.compile(r"hold\d+$")),
    ("repair", "repair buffers and gates",
     re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|remap)\d+$")),
    ("change", "late change cells", re.compile(r"eco_")),
    ("glue", "synthesized glue", re.compile(r"_\d+_(_\d+)?$")),
)
ROLE_ORDER = ("own", "glue", "tree", "repair", "hold", "port", "spare", "change", "physical")


class Failure(Exception):
    pass


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def to_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path} ({error})") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    found = {}
    for name in FIGURES + ("pad_power_mw",):
        value = figures.get(name)
        if value is None and name == "pad_power_mw":
            continue
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path} gives no figure {name}")
        found[name] = float(value)
    if found["workload_ns"] <= 0 or found["power_mw"] <= 0:
        raise Failure(f"{path} gives a power of {found['power_mw']} mW on a workload of {found['workload_ns']} ns")
    top = report.get("top")
    if not isinstance(top, str) or not top:
        raise Failure(f"{path} names no top")
    return found, top


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})") from None
    if not text:
        raise Failure(f"{path} is empty")
    if not text.endswith("\n"):
        raise Failure(f"{path} ends in the middle of a line")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != TSV_HEADER:
        raise Failure(f"{path}:1: the header is not {' '.join(TSV_HEADER)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise Failure(f"{where}: cannot read '{line[:80]}'")
        name, cell = fields[:2]
        watts = [to_number(field, where) for field in fields[2:]]
        # the timer sums in single precision
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
            raise Failure(f"{where}: {name}'s total is not its internal, switching and leakage power")
        if name in rows:
            raise Failure(f"{where}: {name} has a second row")
        rows[name] = (cell, [watt * 1e3 for watt in watts[:3]])
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error})") from None
    if not text:
        raise Failure(f"{path} is empty")
    if not text.endswith("\n"):
        raise Failure(f"{path} ends in the middle of a line")
    pins = {}
    loop = None
    for line_number, line in enumerate(text[:-1].split("\n"), 1):
        if loop is not None:
            loop.append(line)
            continue
        if line.startswith("foreach ") and pins:
            loop = [line]
            continue
        if not line.strip():
            continue
        where = f"{path}:{line_number}"
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{where}: cannot read '{line[:80]}'")
        density, duty = to_number(match[2], where), to_number(match[3], where)
        if density < 0 or not 0 <= duty <= 1:
            raise Failure(f"{where}: density {density} or duty {duty} out of range")
        pins[unescape(match[1])] = (density, duty)

    # the closing loop hands the table to the timer, and is read as a whole
    if loop is not None:
        body = "\n".join(loop).rstrip()
        if body.count("{") != body.count("}") or not body.endswith("}") or "set_power_pin_activity" not in body:
            raise Failure(f"{path}: cannot read the loop after the pins' activity")
    if not pins:
        raise Failure(f"{path} gives no pin's activity")
    return pins


def read_netlist(path, top):
    try:
        modules = netlist.read([path])
    except (OSError, netlist.NetlistError, IndexError, KeyError, ValueError) as error:
        raise Failure(f"cannot read {path} ({error or type(error).__name__})") from None
    if list(modules) != [top]:
        raise Failure(f"{path} holds {', '.join(modules) or 'no module'}, not the one module {top}")
    return modules[top]


def register_group(name):
    if re.match(r"spare_c\d+r\d+_flop$", name):
        return "spare_cNNrNN_flop"
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


class Level:
    def __init__(self, folder, netlist_path):
        self.folder = Path(folder)
        self.figures, self.top = read_report(self.folder)
        self.power = read_instances(self.folder)
        self.activity = read_activity(self.folder)
        self.module = read_netlist(netlist_path, self.top)
        self.cells = {}
        for instance in self.module.instances:
            if instance.name in self.cells:
                raise Failure(f"{netlist_path}: {instance.name} is declared twice")
            self.cells[instance.name] = instance

        # every cell with its power row
        unbooked = [name for name in self.cells if name not in self.power]
        if unbooked:
            raise Failure(f"{netlist_path} has {counted(len(unbooked), 'instance')} with no row in {self.tsv()}, "
                          f"such as {unbooked[0]}")
        strangers = [name for name, (cell, _) in self.power.items()
                     if name not in self.cells and not PHYSICAL.match(cell)]
        if strangers:
            raise Failure(f"{self.tsv()} has {counted(len(strangers), 'row')} of instances that {netlist_path} "
                          f"lacks, such as {strangers[0]}")
        if CLOCK_PORT not in self.module.ports:
            raise Failure(f"{netlist_path} has no port {CLOCK_PORT}")
        self.clock_density = self.pin(CLOCK_PORT)[0]
        if self.clock_density <= 0:
            raise Failure(f"{self.folder}: the port {CLOCK_PORT} does not toggle in the workload")
        self.frequency = self.clock_density / 2

        self.connect()
        self.classify()
        self.book_blocks()
        self.check_classes()
        self.trace_clocks()

    def tsv(self):
        return self.folder / "power" / "instances.tsv"

    def pin(self, name):
        if name not in self.activity:
            raise Failure(f"{self.folder / 'activity' / 'activity.tcl'} gives no activity of the pin {name}")
        return self.activity[name]

    def mw(self, name):
        return sum(self.power[name][1]) + self.booked.get(name, 0.0)

    def connect(self):
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in self.module.assigns:
            if root(left) != root(right):
                alias[root(left)] = root(right)
        self.root = root
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in self.module.instances:
            standard = STANDARD.match(instance.cell)
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = root(bit)
                    if pin in OUTPUT_PINS and (standard or SRAM.match(instance.cell)):
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.clock_net = root(CLOCK_PORT)

    def outputs(self, instance):
        return [self.root(bit) for pin, bits in instance.pins.items() if pin in OUTPUT_PINS for bit in bits]

    def classify(self):
        # a cell whose output carries the clock belongs to the clock network, as in sign-off
        carriers = set()
        nets = [self.clock_net]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                if not STANDARD.match(instance.cell) or REGISTER.match(instance.cell):
                    continue
                if CLOCK_GATE.match(instance.cell) and pin != "CLK" or not self.outputs(instance):
                    continue
                carriers.add(instance.name)
                for output in self.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        self.kind = {}
        for name, (cell, _) in self.power.items():
            if name in self.cells and not STANDARD.match(cell):
                self.kind[name] = "macro"
            elif name in carriers:
                self.kind[name] = "clock"
            elif REGISTER.match(cell):
                self.kind[name] = "sequential"
            else:
                self.kind[name] = "combinational"

    def book_blocks(self):
        # sign-off adds each hardened block's own run to its zero row
        macros = [name for name, kind in self.kind.items() if kind == "macro"]
        listed = sum(sum(self.power[name][1]) for name in macros)
        rest = self.figures["macro_power_mw"] - listed
        self.booked = {}
        if abs(rest) <= TOLERANCE_MW:
            return
        blocks = [name for name in macros if not any(self.power[name][1])]
        if rest < 0 or not blocks:
            raise Failure(f"the macros' rows in {self.tsv()} sum to {listed:.4f} mW, and sign-off gives "
                          f"{self.figures['macro_power_mw']:.4f} mW with no block to book the difference on")
        cells = {self.power[name][0] for name in blocks}
        if len(cells) != 1:
            raise Failure(f"the blocks {', '.join(sorted(cells))} share {rest:.4f} mW in an unknown way")
        self.booked = {name: rest / len(blocks) for name in blocks}

    def check_classes(self):
        figures = self.figures
        classes = [name for name in CLASSES if f"{name}_power_mw" in figures]
        total = sum(figures[f"{name}_power_mw"] for name in classes)
        if abs(total - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the classes {', '.join(classes)} sum to {total:.4f} mW, and power_mw is "
                          f"{figures['power_mw']:.4f} mW")
        self.split = {name: [0.0, 0.0, 0.0] for name in classes}
        for name, (_, parts) in self.power.items():
            if self.kind[name] not in self.split:
                raise Failure(f"{name} is {self.kind[name]}, a class that {self.folder / 'report.json'} lacks")
            for index, value in enumerate(parts):
                self.split[self.kind[name]][index] += value
        for name in classes:
            found = sum(self.split[name]) + (sum(self.booked.values()) if name == "macro" else 0.0)
            if abs(found - figures[f"{name}_power_mw"]) > TOLERANCE_MW:
                raise Failure(f"the cells classed {CLASS_NAMES[name]} here sum to {found:.4f} mW, and sign-off "
                              f"gives {figures[name + '_power_mw']:.4f} mW")
        for index, part in enumerate(PARTS):
            found = sum(split[index] for split in self.split.values())
            if abs(found - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
                raise Failure(f"the {part} power of the rows sums to {found:.4f} mW, and sign-off gives "
                              f"{figures[part + '_power_mw']:.4f} mW")
        whole = sum(self.mw(name) for name in self.power)
        if abs(whole - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the rows and the booked blocks sum to {whole:.4f} mW, and power_mw is "
                          f"{figures['power_mw']:.4f} mW")

    def source(self, net):
        """The clock gate that drives a clock net through buffers and inverters, or None for the port."""
        path = []
        seen = set()
        while True:
            net = self.root(net)
            if net in self.sources:
                found = self.sources[net]
                break
            if net == self.clock_net:
                found = None
                break
            if net in seen:
                raise Failure(f"the clock net {net} runs in a loop")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise Failure(f"the clock net {net} has no driver and is not the port {CLOCK_PORT}")
            instance, pin = driver
            if CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                found = instance.name
                break
            if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) or not instance.pins.get("A"):
                raise Failure(f"the clock net {net} comes from {instance.name} ({instance.cell}), "
                              f"neither a buffer, an inverter nor a clock gate")
            path.append((net, instance.name))
            net = instance.pins["A"][0]
        for net, name in path:
            self.sources[net] = found
            self.tree_of[name] = found
        return found

    def trace_clocks(self):
        self.sources = {}
        self.tree_of = {}
        self.gates = sorted(name for name, instance in self.cells.items() if CLOCK_GATE.match(instance.cell))
        self.flops = sorted(name for name, instance in self.cells.items() if REGISTER.match(instance.cell))
        self.behind = {name: [] for name in self.gates}
        self.free = []
        for name in self.flops:
            instance = self.cells[name]
            if len(instance.pins.get("CLK", [])) != 1:
                raise Failure(f"the register {name} ({instance.cell}) has no CLK pin to follow")
            gate = self.source(instance.pins["CLK"][0])
            (self.free if gate is None else self.behind[gate]).append(name)
        self.parent = {}
        for name in self.gates:
            pins = self.cells[name].pins
            if len(pins.get("CLK", [])) != 1 or len(pins.get("GCLK", [])) != 1:
                raise Failure(f"the clock gate {name} lacks its CLK or GCLK pin")
            self.parent[name] = self.source(pins["CLK"][0])
        for name in self.gates:
            if not self.behind[name] and name not in self.parent.values():
                raise Failure(f"the clock gate {name} clocks no flop")
        for name, instance in self.cells.items():
            if name.startswith(("clkbuf_", "clkload")) and name not in self.tree_of:
                for net in self.outputs(instance):
                    self.source(net)

    def role(self, name):
        if name not in self.cells:
            return "physical"
        if DELAY.match(self.cells[name].cell) and not ROLES[0][2].match(name):
            return "hold"
        for role, _, pattern in ROLES:
            if pattern.match(name):
                return role
        if "." in name or not STANDARD.match(self.cells[name].cell):
            return name.split(".")[0]
        return "own"


class Table:
    def __init__(self, key, caption, columns, compared=None, change=None, detail=""):
        self.key = key
        self.caption = caption
        self.detail = detail
        self.columns = columns
        self.compared = compared if compared is not None else list(range(len(columns)))
        self.change = change
        self.rows = {}
        self.closing = []
        self.notes = []

    def add(self, key, values, closing=False):
        if key in self.rows:
            raise Failure(f"the table {self.key} has the row {key} twice")
        self.rows[key] = values
        if closing:
            self.closing.append(key)

    def order(self, *others):
        keys = [key for key in self.rows if key not in self.closing]
        closing = list(self.closing)
        for other in others:
            previous = None
            for key in other.rows:
                if key in other.closing:
                    continue
                if key not in keys:
                    keys.insert(keys.index(previous) + 1 if previous else 0, key)
                previous = key
            closing += [key for key in other.closing if key not in closing]
        return keys + closing


def cell(value, style):
    if value is None or value == "":
        return "\\-"
    if isinstance(value, str):
        return value
    text = format(value, style)
    return text[1:] if re.fullmatch(r"[-+]0\.?0*", text) else text


def list_table(caption, header, rows, notes):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {entry}" for entry in row[1:]]
    lines.append("")
    for note in notes:
        lines += [note, ""]
    return "\n".join(lines)


def render(tables, labels):
    first = tables[0]
    caption = first.caption.format(labels=" against ".join(labels),
                                   detail=" and ".join(dict.fromkeys(table.detail for table in tables)))
    notes = list(dict.fromkeys(note for table in tables for note in table.notes))
    if all(not table.rows for table in tables):
        return "\n".join(notes[:1]) + "\n" if notes else ""
    notes = [note for note in notes if not note.startswith("No ")]
    if len(tables) == 1:
        header = [first.key] + [name for name, _ in first.columns]
        rows = [[key] + [cell(value, style) for value, (_, style) in zip(first.rows[key], first.columns)]
                for key in first.order()]
        return list_table(caption, header, rows, notes)
    header = [first.key]
    for index in first.compared:
        header += [f"{first.columns[index][0]}, {label}" for label in labels]
    if first.change is not None:
        header.append(f"{first.columns[first.change][0]}, change")
    rows = []
    for key in first.order(*tables[1:]):
        row = [key]
        for index in first.compared:
            style = first.columns[index][1]
            row += [cell(table.rows[key][index] if key in table.rows else None, style) for table in tables]
        if first.change is not None:
            # a row that one level lacks counts as zero there
            values = [table.rows[key][first.change] if key in table.rows else 0 for table in tables]
            known = all(isinstance(value, (int, float)) for value in values)
            row.append(cell(values[1] - values[0] if known else None, "+" + first.columns[first.change][1]))
        rows.append(row)
    return list_table(caption, header, rows, notes)


def class_table(level):
    figures = level.figures
    table = Table("Class", "Power by class, {labels}, on the workload of {detail}",
                  [("Internal, mW", ".3f"), ("Switching, mW", ".3f"), ("Leakage, mW", ".4f"),
                   ("Blocks' own runs, mW", ".3f"), ("Total, mW", ".3f"), ("Share, %", ".1f")],
                  compared=[0, 1, 2, 4], change=4, detail=f"{figures['workload_ns'] / 1e3:.2f} us")
    booked = sum(level.booked.values())
    for name, split in level.split.items():
        if name == "pad" and not figures.get("pad_power_mw"):
            continue
        own = booked if name == "macro" else 0.0
        total = figures[f"{name}_power_mw"]
        table.add(CLASS_NAMES[name], split + [own, total, 100 * total / figures["power_mw"]])
    table.add("total", [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"],
                        booked, figures["power_mw"], 100.0], closing=True)
    table.notes.append(
        "Sign-off gives the total of each class and of internal, switching and leakage power, but not the "
        "split of each class. The split is summed here from the instances' rows, each cell classed as "
        "sign-off classes it. The clock network is every cell whose output carries the clock, clock gates "
        "included, sequential is the other registers, macro the macros, and combinational the rest, fill and "
        f"antenna cells among them. Each class and each column agrees with sign-off's figure within "
        f"{TOLERANCE_MW} mW. Sign-off books a hardened block at its own run's power, whose split is not "
        "known at this level.")
    return table


def unit_table(level):
    table = Table("Unit", "Power by unit, {labels}",
                  [("Cells", "d"), ("Internal, mW", ".3f"), ("Switching, mW", ".3f"), ("Total, mW", ".3f"),
                   ("Share, %", ".1f")], compared=[0, 3], change=3)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in level.power:
        row = groups[level.role(name)]
        row[0] += 1
        row[1] += level.power[name][1][0]
        row[2] += level.power[name][1][1]
        row[3] += level.mw(name)
    names = dict((role, text) for role, text, _ in ROLES)
    names |= {"own": f"{level.top}'s own cells", "physical": "fill and antenna cells"}
    power = level.figures["power_mw"]
    units = sorted(key for key in groups if key not in ROLE_ORDER)
    for key in units + [key for key in ROLE_ORDER if key in groups]:
        row = groups[key]
        table.add(names.get(key, key), row + [100 * row[3] / power])
    total = [sum(row[index] for row in groups.values()) for index in range(4)]
    if abs(total[3] - power) > TOLERANCE_MW:
        raise Failure(f"the units sum to {total[3]:.4f} mW, and power_mw is {power:.4f} mW")
    table.add("total", total + [100 * total[3] / power], closing=True)
    table.notes.append(
        "A unit holds the cells whose hierarchical name begins with it, and a hardened block counts at its own "
        "run's power. The level's own cells are the registers and gates that it names itself outside its units. "
        "The rows below them hold the cells that synthesis and layout name, such as the flattened glue "
        "(_NNNNN_), the clock tree, the buffers and remapped gates of timing repair, the hold cells with every "
        "delay cell, the port buffers and the spare cells, and last the fill and antenna cells that only the "
        "layout holds.")
    return table


def gating_tables(level):
    gates = Table("Clock gate", "Clock gating, {labels}",
                  [("Flops", "d"), ("Share of flops, %", ".1f"), ("Mean enable", ".3f"), ("GATE duty", ".3f"),
                   ("Flops, mW", ".3f"), ("Tree, mW", ".3f"), ("Gate, uW", ".1f"), ("Fed by", "s")],
                  compared=[0, 2, 4, 5], change=4)
    count = len(level.flops)
    if not count:
        raise Failure(f"{level.top} has no register")
    tree = defaultdict(float)
    for name, source in level.tree_of.items():
        tree[source] += level.mw(name)
    gated = [0, 0.0, 0.0, 0.0, 0.0]
    for name in level.gates:
        flops = level.behind[name]
        density = sum(level.pin(f"{flop}.CLK")[0] for flop in flops)
        enable = density / len(flops) / level.clock_density if flops else 0.0
        power = sum(level.mw(flop) for flop in flops)
        parent = level.parent[name]
        gates.add(name.removesuffix(".u_cell"),
                  [len(flops), 100 * len(flops) / count, enable, level.pin(f"{name}.GATE")[1], power, tree[name],
                   1e3 * level.mw(name), CLOCK_PORT if parent is None else parent.removesuffix(".u_cell")])
        gated[0] += len(flops)
        gated[1] += enable * len(flops)
        gated[2] += power
        gated[3] += tree[name]
        gated[4] += level.mw(name)
    if gated[0]:
        gates.add("behind a gate", [gated[0], 100 * gated[0] / count, gated[1] / gated[0], None, gated[2],
                                    gated[3], 1e3 * gated[4], None], closing=True)
    free_enable = sum(level.pin(f"{flop}.CLK")[0] for flop in level.free) / len(level.free) / level.clock_density \
        if level.free else None
    gates.add("free clock", [len(level.free), 100 * len(level.free) / count, free_enable, None,
                             sum(level.mw(flop) for flop in level.free), tree[None], None, CLOCK_PORT], closing=True)
    gates.notes.append(
        "Each flop is followed from its CLK pin back through buffers and inverters to the GCLK pin of a clock "
        f"gate or to the port {CLOCK_PORT}. Mean enable is the mean transition density at the CLK pins of a "
        f"gate's flops over that of {CLOCK_PORT}, and GATE duty the share of the workload with the enable "
        "high. Flops is the flops' own power, Tree that of the clock buffers between the gate and its flops "
        "(for the free clock, the rest of the tree), and Gate that of the gate cell.")

    groups = Table("Register", "Registers on the free clock, {labels}",
                   [("Flops", "d"), ("Power, mW", ".3f"), ("Q toggles a cycle, per flop", ".3f")],
                   compared=[0, 1, 2], change=1)
    grouped = defaultdict(list)
    for flop in level.free:
        grouped[register_group(flop)].append(flop)
    for name in sorted(grouped):
        flops = grouped[name]
        toggles = sum(level.pin(f"{flop}.Q")[0] for flop in flops) / len(flops) / level.frequency
        groups.add(name, [len(flops), sum(level.mw(flop) for flop in flops), toggles])
    if grouped:
        groups.add("total", [len(level.free), sum(level.mw(flop) for flop in level.free),
                             sum(level.pin(f"{flop}.Q")[0] for flop in level.free) / len(level.free)
                             / level.frequency], closing=True)
    else:
        groups.notes.append(f"No register of {level.top} is on the free clock.")
    groups.notes.append("Registers are grouped by name, without the bus index and the suffix that synthesis "
                        "gives, and the spare flops as one group.")
    return [gates, groups]


def tree_table(level):
    table = Table("Clock cells", "Clock tree, {labels}",
                  [("Cells", "d"), ("Internal, mW", ".3f"), ("Switching, mW", ".3f"), ("Total, mW", ".3f"),
                   ("Share of clock network, %", ".1f")], compared=[0, 3], change=3)
    clock = level.figures["clock_power_mw"]
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in level.kind.items():
        cell = level.power[name][0]
        if name.startswith("clkload"):
            # a dummy load drives nothing, so sign-off does not count it in the clock network
            group = f"load {cell}"
        elif kind != "clock":
            if name.startswith("clkbuf_"):
                raise Failure(f"the clock buffer {name} carries no clock")
            continue
        elif name.startswith("clkbuf_leaf"):
            group = f"leaf {cell}"
        elif name.startswith("clkbuf_"):
            group = f"trunk {cell}"
        elif CLOCK_GATE.match(cell):
            group = "clock gates"
        else:
            group = "other cells on the clock"
        row = rows[group]
        row[0] += 1
        row[1] += level.power[name][1][0]
        row[2] += level.power[name][1][1]
        row[3] += level.mw(name)

    def share(key):
        return rows[key] + [100 * rows[key][3] / clock]

    stages = ("leaf", "trunk")
    tree = sorted((key for key in rows if key.split()[0] in stages),
                  key=lambda key: (stages.index(key.split()[0]), key))
    for key in tree:
        table.add(key, share(key))
    rows["clock tree"] = [sum(rows[key][index] for key in tree) for index in range(4)]
    rows["clock network"] = [sum(rows[key][index] for key in rows if key.split()[0] not in stages + ("load",)
                                 and key != "clock network") for index in range(4)]
    for key in ("clock tree", "clock gates", "other cells on the clock", "clock network"):
        if key in rows:
            table.add(key, share(key), closing=True)
    for key in sorted(key for key in rows if key.startswith("load ")):
        table.add(f"{key}, outside the network", share(key), closing=True)
    table.notes.append(
        "Leaf buffers (clkbuf_leaf_*) are the tree's last stage and trunk buffers the other clkbuf_* cells. A "
        "buffer's switching power is that of the net it drives, the clock pins of its loads included, while "
        "the internal power of a flop's clock pin stays with the flop.")
    return table


def sram_table(level):
    table = Table("SRAM bank", "SRAM banks, {labels}",
                  [("A_MEN duty", ".3f"), ("A_REN duty", ".3f"), ("A_WEN duty", ".3f"),
                   ("Read transitions a cycle", ".3f"), ("Write transitions a cycle", ".3f"),
                   ("Internal, mW", ".3f"), ("Switching, mW", ".3f"), ("Total, mW", ".3f")],
                  compared=[0, 1, 2, 7], change=7)
    banks = sorted(name for name, instance in level.cells.items() if SRAM.match(instance.cell))
    for name in banks:
        activity = {pin: level.pin(f"{name}.{pin}") for pin in ("A_MEN", "A_REN", "A_WEN")}
        table.add(name.removesuffix(".u_macro"),
                  [activity["A_MEN"][1], activity["A_REN"][1], activity["A_WEN"][1],
                   activity["A_REN"][0] / level.frequency, activity["A_WEN"][0] / level.frequency]
                  + level.power[name][1][:2] + [level.mw(name)])
    if banks:
        total = [sum(table.rows[key][index] for key in table.rows) for index in range(8)]
        table.add("all banks", [None] * 5 + total[5:], closing=True)
        table.notes.append("Duty is the share of the workload with the pin high, and transitions a cycle the "
                           "pin's transition density over the clock frequency.")
    else:
        table.notes.append(f"No SRAM macro is placed in {level.top} itself.")
    return table


def hold_table(level):
    table = Table("Where", "Hold and delay cells, {labels}",
                  [("Cells", "d"), ("Delay cells", "d"), ("Internal, mW", ".3f"), ("Switching, mW", ".3f"),
                   ("Total, mW", ".3f")], compared=[0, 4], change=4)
    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in level.cells:
        if level.role(name) != "hold":
            continue
        reached = set()
        nets = level.outputs(level.cells[name])
        seen = set(nets)
        while nets:
            for instance, pin in level.loads.get(nets.pop(), []):
                if not STANDARD.match(instance.cell):
                    kind = "SRAM" if SRAM.match(instance.cell) else instance.cell
                    reached.add(f"{kind} {pin}")
                elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell) or DELAY.match(instance.cell):
                    for output in level.outputs(instance):
                        if output not in seen:
                            seen.add(output)
                            nets.append(output)
        row = rows["at " + ", ".join(sorted(reached)) if reached else "elsewhere"]
        row[0] += 1
        row[1] += 1 if DELAY.match(level.cells[name].cell) else 0
        row[2] += level.power[name][1][0]
        row[3] += level.power[name][1][1]
        row[4] += level.mw(name)
    for key in sorted(rows, key=lambda key: (key == "elsewhere", key)):
        table.add(key, rows[key])
    if rows:
        table.add("all", [sum(row[index] for row in rows.values()) for index in range(5)], closing=True)
    else:
        table.notes.append(f"No hold or delay cell is placed in {level.top}.")
    table.notes.append(
        "Hold and delay cells are those named hold* and every sg13g2_dlygate4sd* cell. A cell is at a "
        "macro's input where its output reaches that pin through buffers, inverters and delay cells alone.")
    return table


def tables_of(level):
    return [class_table(level), unit_table(level), *gating_tables(level), tree_table(level), sram_table(level),
            hold_table(level)]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's sign-off folder, build/signoff/NAME")
    parser.add_argument("netlist", help="the level's final netlist, build/LEVEL/final.v")
    parser.add_argument("--against", nargs=2, metavar=("FOLDER", "NETLIST"),
                        help="a second level, put beside the first")
    parser.add_argument("--labels", nargs="+", help="names of the levels in the tables")
    parser.add_argument("--rst", help="write the tables to this file instead of stdout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    pairs = [(arguments.folder, arguments.netlist)] + ([tuple(arguments.against)] if arguments.against else [])
    labels = arguments.labels or [Path(folder).name for folder, _ in pairs]
    try:
        if len(labels) != len(pairs):
            raise Failure(f"{len(labels)} labels for {len(pairs)} levels")
        levels = [Level(folder, path) for folder, path in pairs]
        built = [tables_of(level) for level in levels]
    except Failure as failure:
        print(f"power_table: FAIL {failure}", file=sys.stderr)
        return 1

    text = "\n".join(section for section in (render(list(tables), labels) for tables in zip(*built)) if section)
    if arguments.rst:
        Path(arguments.rst).write_text(text)
        print(f"power_table: wrote {arguments.rst} for {', '.join(labels)}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
