#!/usr/bin/env python3
"""Derivative D's SRAM read budget, input margins and bank power, as reStructuredText list-tables."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SRAM_D = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_C = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BANKS = 4
PARTITIONS = 4
CAPTURE_FLOP = "sg13g2_sdfrbp_1"
CLOCK_BUFFERS = ("sg13g2_buf_8", "sg13g2_buf_16")
INPUT_PINS = ("A_ADDR", "A_DIN", "A_MEN")

# operating point of the released budget, which gave 5.19 ns for the 256 x 32
CLOCK_RAMP_NS = 0.1072
INPUT_RAMP_NS = 0.1072
DOUT_LOAD_PF = 0.0100

EARLY_CLOCK_NS = 0.5

READ = "A_MEN&!A_WEN&A_REN"
WRITE = "A_MEN&A_WEN&!A_REN"

REVISION = "C"


class Failure(Exception):
    pass


# liberty reading

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<space>[ \t\r]+)
  | (?P<string>"[^"]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\\[]+(?:\[[^\]\n]*\])?)
  | (?P<other>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        if values is None:
            return default
        return values[-1]

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]


def tokens_of(text, source):
    found = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{source}:{line}: cannot read '{value}'")
        if kind == "string":
            found.append(("word", value[1:-1], line))
        elif kind in ("punct", "word", "newline"):
            found.append((kind if kind != "punct" else value, value, line))
        line += value.count("\n")
    return found


class Reader:
    def __init__(self, text, source):
        self.tokens = tokens_of(text, source)
        self.source = source
        self.at = 0

    def peek(self, skip_newlines=True):
        at = self.at
        while skip_newlines and at < len(self.tokens) and self.tokens[at][0] == "newline":
            at += 1
        return (self.tokens[at], at) if at < len(self.tokens) else ((None, None, None), at)

    def where(self):
        token, _ = self.peek()
        line = token[2] if token[2] is not None else (self.tokens[-1][2] if self.tokens else 0)
        return f"{self.source}:{line}"

    def take(self, kind):
        token, at = self.peek()
        if token[0] != kind:
            raise Failure(f"{self.where()}: expected '{kind}', found '{token[1]}'")
        self.at = at + 1
        return token

    def arguments(self):
        self.take("(")
        args = []
        current = []
        while True:
            token, at = self.peek()
            if token[0] is None:
                raise Failure(f"{self.source}: the file ends inside an argument list")
            self.at = at + 1
            if token[0] == ")":
                break
            if token[0] == ",":
                args.append(" ".join(current))
                current = []
            elif token[0] == "word":
                current.append(token[1])
            else:
                raise Failure(f"{self.source}:{token[2]}: '{token[1]}' in an argument list")
        if current or args:
            args.append(" ".join(current))
        return args

    def body(self, group):
        while True:
            token, at = self.peek()
            if token[0] is None:
                if group.kind == "file":
                    return
                raise Failure(f"{self.source}: the file ends inside {group.kind} ({group.name()}) of line {group.line}")
            if token[0] == "}":
                if group.kind == "file":
                    raise Failure(f"{self.source}:{token[2]}: '}}' closes no group")
                self.at = at + 1
                return
            if token[0] == ";":
                self.at = at + 1
                continue
            if token[0] != "word":
                raise Failure(f"{self.source}:{token[2]}: expected a name, found '{token[1]}'")
            self.at = at + 1
            name, line = token[1], token[2]
            following, _ = self.peek()
            if following[0] == ":":
                self.take(":")
                words = []
                while self.at < len(self.tokens) and self.tokens[self.at][0] == "word":
                    words.append(self.tokens[self.at][1])
                    self.at += 1
                if not words:
                    raise Failure(f"{self.source}:{line}: {name} has no value")
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif following[0] == "(":
                args = self.arguments()
                after, at = self.peek()
                if after[0] == "{":
                    self.at = at + 1
                    child = Group(name, args, line)
                    self.body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Failure(f"{self.source}:{line}: {name} is followed by '{following[1]}'")


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise Failure(f"{path} is empty")
    top = Group("file", [], 0)
    Reader(text, str(path)).body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} library groups")
    library = libraries[0]
    library.path = path
    return library


def check_units(library):
    units = {
        "time_unit": ("1ns",),
        "capacitive_load_unit": (["1", "pf"], ["1", "pF"]),
    }
    for name, accepted in units.items():
        value = library.attribute(name)
        if value not in accepted:
            raise Failure(f"{library.path}: {name} is {value}, not {accepted[0]}")


def cell_of(library, name):
    cells = library.children("cell", name)
    if len(cells) != 1:
        raise Failure(f"{library.path}: {len(cells)} cells named {name}")
    return cells[0]


def pin_groups(cell, pin):
    found = []
    for group in cell.groups:
        if group.kind == "pin" and group.name() == pin:
            found.append(group)
        elif group.kind == "bus" and group.name() == pin:
            found.append(group)
            found.extend(child for child in group.groups if child.kind == "pin")
    if not found:
        raise Failure(f"no pin {pin} in {cell.name()}")
    return found


def timings(library, cell_name, pin, related, kind):
    cell = cell_of(library, cell_name)
    found = [timing for group in pin_groups(cell, pin) for timing in group.children("timing")
             if timing.attribute("related_pin", "") == related
             and timing.attribute("timing_type", "combinational") == kind]
    if not found:
        raise Failure(f"{library.path}: no {kind} timing from {related} on {cell_name}/{pin}")
    return found


class Table:
    def __init__(self, library, group, where):
        template_name = group.name()
        self.where = where
        if template_name == "scalar":
            self.variables = []
            self.indices = []
        else:
            templates = [template for kind in ("lu_table_template", "power_lut_template")
                         for template in library.children(kind, template_name)]
            if len(templates) != 1:
                raise Failure(f"{where}: template {template_name} is defined {len(templates)} times")
            template = templates[0]
            self.variables = [template.attribute(f"variable_{n}") for n in (1, 2, 3)
                              if template.attribute(f"variable_{n}") is not None]
            self.indices = []
            for n in range(1, len(self.variables) + 1):
                index = group.attribute(f"index_{n}", template.attribute(f"index_{n}"))
                if index is None:
                    raise Failure(f"{where}: no index_{n}")
                self.indices.append(numbers(index, where))
        values = group.attribute("values")
        if values is None:
            raise Failure(f"{where}: no values")
        rows = [numbers([row], where) for row in values]
        if len(self.variables) == 2:
            shape_ok = len(rows) == len(self.indices[0]) and all(len(row) == len(self.indices[1]) for row in rows)
        elif len(self.variables) == 1:
            rows = [value for row in rows for value in row]
            shape_ok = len(rows) == len(self.indices[0])
        elif not self.variables:
            rows = [value for row in rows for value in row]
            shape_ok = len(rows) == 1
        else:
            shape_ok = False
        if not shape_ok:
            raise Failure(f"{where}: the values do not match the table's {len(self.variables)} indices")
        self.values = rows

    def flat(self):
        if len(self.variables) == 2:
            return [value for row in self.values for value in row]
        return list(self.values)

    def worst(self):
        return max(self.flat())

    def best(self):
        return min(self.flat())

    def at(self, point):
        if not self.variables:
            return self.values[0]
        positions = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise Failure(f"{self.where}: no value given for {variable}")
            positions.append(bracket(index, point[variable], f"{self.where}, {variable}"))
        if len(self.variables) == 1:
            (low, high, share), = positions
            return self.values[low] * (1 - share) + self.values[high] * share
        (row_low, row_high, row_share), (column_low, column_high, column_share) = positions

        def along(row):
            return self.values[row][column_low] * (1 - column_share) + self.values[row][column_high] * column_share
        return along(row_low) * (1 - row_share) + along(row_high) * row_share


def numbers(parts, where):
    found = []
    for part in parts:
        for word in str(part).replace(",", " ").split():
            try:
                found.append(float(word))
            except ValueError:
                raise Failure(f"{where}: '{word}' is not a number") from None
    if not found:
        raise Failure(f"{where}: an empty list of numbers")
    return found


def bracket(index, value, where):
    if value < index[0] - 1e-12 or value > index[-1] + 1e-12:
        raise Failure(f"{where}: {value} lies outside the table, {index[0]} to {index[-1]}")
    for low in range(len(index) - 1):
        if value <= index[low + 1] + 1e-12:
            span = index[low + 1] - index[low]
            return low, low + 1, (value - index[low]) / span if span else 0.0
    return len(index) - 1, len(index) - 1, 0.0


def tables(library, timing_groups, kind):
    if not timing_groups:
        raise Failure(f"{library.path}: no timing group for the {kind} tables")
    found = []
    for timing in timing_groups:
        for group in timing.children(kind):
            found.append(Table(library, group, f"{library.path}:{group.line}"))
    if not found:
        raise Failure(f"{library.path}: no {kind} table in the timing of line {timing_groups[0].line}")
    return found


def table(library, timing_groups, kind):
    found = tables(library, timing_groups, kind)
    if len(found) != 1:
        raise Failure(f"{library.path}: {len(found)} {kind} tables where one was expected")
    return found[0]


# figures of one macro

def access(library, cell):
    arcs = timings(library, cell, "A_DOUT", "A_CLK", "rising_edge")
    rise = table(library, arcs, "cell_rise")
    fall = table(library, arcs, "cell_fall")
    rise_ramp = table(library, arcs, "rise_transition")
    fall_ramp = table(library, arcs, "fall_transition")
    point = {"input_net_transition": CLOCK_RAMP_NS, "total_output_net_capacitance": DOUT_LOAD_PF}
    return {
        "low": min(rise.best(), fall.best()),
        "high": max(rise.worst(), fall.worst()),
        "rise": rise.at(point),
        "fall": fall.at(point),
        "rise_ramp": rise_ramp.at(point),
        "fall_ramp": fall_ramp.at(point),
    }


def constraint(library, cell, pin, related, kind, point=None):
    arcs = timings(library, cell, pin, related, kind)
    found = tables(library, arcs, "rise_constraint") + tables(library, arcs, "fall_constraint")
    if point is None:
        return max(one.worst() for one in found)
    return max(one.at(point) for one in found)


def flop_setup(library, ramps):
    arcs = timings(library, CAPTURE_FLOP, "D", "CLK", "setup_rising")
    worst = {}
    for edge in ("rise", "fall"):
        point = {"constrained_pin_transition": ramps[edge], "related_pin_transition": CLOCK_RAMP_NS}
        worst[edge] = max(one.at(point) for one in tables(library, arcs, f"{edge}_constraint"))
    return worst


def energies(library, cell_name):
    cell = cell_of(library, cell_name)
    found = {}
    for group in pin_groups(cell, "A_CLK"):
        for power in group.children("internal_power"):
            when = re.sub(r"\s+", "", power.attribute("when", ""))
            for kind in ("rise_power", "fall_power"):
                for one in power.children(kind):
                    found[when] = found.get(when, 0.0) + Table(library, one, f"{library.path}:{one.line}").at({})
    missing = [when for when in (READ, WRITE) if when not in found]
    if missing:
        raise Failure(f"{library.path}: no internal power of A_CLK when {', '.join(missing)}")
    if library.attribute("leakage_power_unit") != "1nW":
        raise Failure(f"{library.path}: leakage_power_unit is {library.attribute('leakage_power_unit')}, not 1nW")
    leakage = cell.attribute("cell_leakage_power")
    if leakage is None:
        raise Failure(f"{library.path}: {cell_name} has no cell_leakage_power")
    return found[READ], found[WRITE], float(leakage)


def liberty_area(library, cell_name):
    area = cell_of(library, cell_name).attribute("area")
    if area is None:
        raise Failure(f"{library.path}: {cell_name} has no area")
    return float(area)


def lef_size(path, macro):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}\b", path.read_text(), re.S | re.M)
    if not found:
        raise Failure(f"{path}: no MACRO {macro}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(1))
    if not size:
        raise Failure(f"{path}: MACRO {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def buffer_ratio(slow, fast):
    ratios = []
    for buffer in CLOCK_BUFFERS:
        for kind in ("cell_rise", "cell_fall"):
            tables_by_corner = []
            for library in (slow, fast):
                cell = cell_of(library, buffer)
                arcs = [timing for group in cell.children("pin") for timing in group.children("timing")]
                tables_by_corner.append(tables(library, arcs, kind))
            for one_slow, one_fast in zip(*tables_by_corner):
                if one_slow.indices != one_fast.indices:
                    raise Failure(f"{buffer} {kind}: the corners' tables have different indices")
                ratios.extend(f / s for s, f in zip(one_slow.flat(), one_fast.flat()))
    return min(ratios), max(ratios)


# the locked limits and the constraints

def read_limits(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    limits = tomllib.loads(path.read_text())
    clocks = [clock for clock in limits.get("timing", {}).get("clock", [])
              if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(clocks) != 1:
        raise Failure(f"{path}: {len(clocks)} func clocks named clk")
    if len(goals) != 1 or "max" not in goals[0]:
        raise Failure(f"{path}: no single power_mw goal with a max")
    hold, setup = clocks[0]["uncertainty_ns"]
    return {"period": float(clocks[0]["period_ns"]), "setup": float(setup), "hold": float(hold),
            "power": float(goals[0]["max"])}


def read_derate(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = {}
    for early_late, kind, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)",
                                              path.read_text(), re.M):
        found[(early_late, kind)] = float(value)
    if len(found) != 4:
        raise Failure(f"{path}: {len(found)} of the four cell and net derates")
    late = found[("late", "cell")] - 1
    early = 1 - found[("early", "cell")]
    if abs(late - early) > 1e-9 or found[("late", "net")] - 1 != late:
        raise Failure(f"{path}: the derates are not one symmetric figure")
    return late


# C's power tables

def list_tables(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = {}
    caption = None
    rows = []
    for line in path.read_text().splitlines():
        heading = re.match(r"\.\. list-table::\s*(.*)$", line)
        if heading:
            caption = heading.group(1).split(",")[0].strip()
            rows = []
            found[caption] = rows
        elif caption is not None and line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif caption is not None and line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
    return found


def cell_value(found, path, caption, row, column):
    if caption not in found:
        raise Failure(f"{path}: no table '{caption}'")
    header, *body = found[caption]
    if column not in header:
        raise Failure(f"{path}: table '{caption}' has no column '{column}'")
    matches = [cells for cells in body if cells[0] == row]
    if len(matches) != 1:
        raise Failure(f"{path}: table '{caption}' has {len(matches)} rows '{row}'")
    text = matches[0][header.index(column)]
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: '{text}' in row '{row}' of '{caption}' is not a number") from None


def banks_of(found, path):
    caption = "SRAM banks"
    if caption not in found:
        raise Failure(f"{path}: no table '{caption}'")
    names = [cells[0] for cells in found[caption][1:] if cells[0].startswith("u_banks.")]
    if len(names) != BANKS:
        raise Failure(f"{path}: {len(names)} banks in '{caption}', not {BANKS}")
    return [(name,
             cell_value(found, path, caption, name, f"A_REN duty, {REVISION}"),
             cell_value(found, path, caption, name, f"A_WEN duty, {REVISION}"),
             cell_value(found, path, caption, name, f"Total, mW, {REVISION}")) for name in names]


# output

def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


NUMBER_WORDS = {2: "two", 3: "three", 4: "four", 5: "five"}
EDGE_WORDS = {"rise": "rising", "fall": "falling"}


def reads_named(edge_d, edge_c):
    if edge_d == edge_c:
        return f"the {EDGE_WORDS[edge_d]} read"
    return f"the {EDGE_WORDS[edge_d]} read for D and the {EDGE_WORDS[edge_c]} for C"


def ns(value):
    return f"{value:.3f}"


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-d", nargs=3, required=True, metavar=("SLOW", "FAST", "TYP"),
                        help=f"Liberty of {SRAM_D} at the slow, fast and typical corners")
    parser.add_argument("--sram-c", nargs=3, required=True, metavar=("SLOW", "FAST", "TYP"),
                        help=f"Liberty of {SRAM_C} at the slow, fast and typical corners")
    parser.add_argument("--lef-d", required=True)
    parser.add_argument("--lef-c", required=True)
    parser.add_argument("--cells", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="standard-cell Liberty at the slow and fast corners")
    parser.add_argument("--limits", nargs=2, required=True, metavar=("PARTITION", "TOP"),
                        help="locked limits of D's partition and top")
    parser.add_argument("--sdc", required=True, help="the partition's func constraints, for the derate")
    parser.add_argument("--power", nargs=2, required=True, metavar=("PARTITION", "TOP"),
                        help="C's power tables of the partition and the top")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        write_tables(args)
    except Failure as failure:
        print(f"sram_budget: {failure}", file=sys.stderr)
        return 1
    return 0


def write_tables(args):
    d_slow, d_fast, d_typ = (read_liberty(path) for path in args.sram_d)
    c_slow, c_fast, c_typ = (read_liberty(path) for path in args.sram_c)
    cells_slow, cells_fast = (read_liberty(path) for path in args.cells)
    for library in (d_slow, d_fast, d_typ, c_slow, c_fast, c_typ, cells_slow, cells_fast):
        check_units(library)
    limits_partition = read_limits(args.limits[0])
    limits_top = read_limits(args.limits[1])
    ocv = read_derate(args.sdc)
    period, setup_uncertainty, hold_uncertainty = (limits_partition[key] for key in ("period", "setup", "hold"))

    macros = {}
    for label, cell, slow, fast, typ, lef in (("D", SRAM_D, d_slow, d_fast, d_typ, args.lef_d),
                                              ("C", SRAM_C, c_slow, c_fast, c_typ, args.lef_c)):
        read_energy, write_energy, leakage = energies(typ, cell)
        macros[label] = {
            "size": lef_size(lef, cell),
            "area": liberty_area(slow, cell),
            "slow": access(slow, cell),
            "fast": access(fast, cell),
            "read": read_energy,
            "write": write_energy,
            "leakage": leakage,
        }
    for label, macro in macros.items():
        width, height = macro["size"]
        if abs(width * height - macro["area"]) > 0.01 * macro["area"]:
            raise Failure(f"{label}'s macro: LEF size {width} x {height} disagrees with the Liberty area {macro['area']}")

    # read path at the slow corner
    budget = {}
    for label, macro in macros.items():
        slow = macro["slow"]
        setup = flop_setup(cells_slow, {"rise": slow["rise_ramp"], "fall": slow["fall_ramp"]})
        margins = {edge: period - setup_uncertainty - slow[edge] * (1 + ocv) - setup[edge] for edge in ("rise", "fall")}
        edge = min(margins, key=margins.get)
        budget[label] = {"edge": edge, "access": slow[edge], "setup": setup[edge], "margin": margins[edge],
                         "ramp": slow[f"{edge}_ramp"]}
    early_gain = EARLY_CLOCK_NS * (1 - ocv)
    ratio_low, ratio_high = buffer_ratio(cells_slow, cells_fast)
    early_fast = EARLY_CLOCK_NS * ratio_low

    # inputs of D's macro and the capture flop's hold
    inputs = []
    pin_point = {"related_pin_transition": CLOCK_RAMP_NS, "constrained_pin_transition": INPUT_RAMP_NS}
    for pin in INPUT_PINS:
        setup_slow = constraint(d_slow, SRAM_D, pin, "A_CLK", "setup_rising", pin_point)
        hold_slow = constraint(d_slow, SRAM_D, pin, "A_CLK", "hold_rising", pin_point)
        hold_fast = constraint(d_fast, SRAM_D, pin, "A_CLK", "hold_rising", pin_point)
        inputs.append((pin, setup_slow, hold_slow, hold_fast))
    address_hold_worst = constraint(d_slow, SRAM_D, "A_ADDR", "A_CLK", "hold_rising")
    flop_hold_fast = constraint(cells_fast, CAPTURE_FLOP, "D", "CLK", "hold_rising")
    access_fast_low = macros["D"]["fast"]["low"]

    # bank power at C's activity
    pipe_tables = list_tables(args.power[0])
    top_tables = list_tables(args.power[1])
    total_column = f"Total, mW, {REVISION}"
    banks = banks_of(pipe_tables, args.power[0])
    banks_c = cell_value(pipe_tables, args.power[0], "SRAM banks", "all banks", total_column)
    if abs(sum(bank[3] for bank in banks) - banks_c) > 0.002 * BANKS:
        raise Failure(f"{args.power[0]}: the banks' rows do not add up to 'all banks'")
    partition_c = cell_value(pipe_tables, args.power[0], "Power by class", "total", total_column)
    tags_c = cell_value(pipe_tables, args.power[0], "Power by unit", "u_tags", total_column)
    combinational_c = cell_value(pipe_tables, args.power[0], "Power by class", "combinational", total_column)
    leaves_c = sum(cell_value(pipe_tables, args.power[0], "Clock tree", f"leaf {buffer}", total_column)
                   for buffer in CLOCK_BUFFERS)
    holds_c = sum(cell_value(pipe_tables, args.power[0], "Hold and delay cells", f"at SRAM {pin}", total_column)
                  for pin in ("A_ADDR", "A_DIN"))
    unit_c = cell_value(top_tables, args.power[1], "Power by class", "total", total_column)
    partitions_c = cell_value(top_tables, args.power[1], "Power by class", "macro", total_column)
    top_own_c = unit_c - partitions_c

    d, c = macros["D"], macros["C"]
    bank_rows = []
    banks_d = 0.0
    for name, reads, writes, power in banks:
        energy_c = reads * c["read"] + writes * c["write"]
        if energy_c <= 0:
            raise Failure(f"{args.power[0]}: {name} neither reads nor writes")
        scaled = power * (reads * d["read"] + writes * d["write"]) / energy_c
        banks_d += scaled
        bank_rows.append([f"``{name}``", f"{reads:.3f}", f"{writes:.3f}", f"{power:.3f}", f"{scaled:.3f}"])
    bank_rows.append(["four banks", "\\-", "\\-", f"{banks_c:.3f}", f"{banks_d:.3f}"])
    partition_d = partition_c - banks_c + banks_d + tags_c
    unit_d = PARTITIONS * partition_d + top_own_c

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = ".. generated by scripts/sram_budget.py from the kit's LEF and Liberty, D's locked limits and C's power tables\n\n"

    def access_range(macro, corner):
        return f"{macro[corner]['low']:.3f} to {macro[corner]['high']:.3f}"

    point = f"{CLOCK_RAMP_NS} ns clock ramp, {DOUT_LOAD_PF * 1000:.0f} fF"
    macro_rows = [
        ["size (um)", f"{d['size'][0]} x {d['size'][1]}", f"{c['size'][0]} x {c['size'][1]}"],
        [f"area of {NUMBER_WORDS[BANKS]} banks (um2)", f"{BANKS * d['area']:,.0f}", f"{BANKS * c['area']:,.0f}"],
        ["access, slow, over the table (ns)", access_range(d, "slow"), access_range(c, "slow")],
        [f"access, slow, at {point}, rise and fall (ns)",
         f"{ns(d['slow']['rise'])}, {ns(d['slow']['fall'])}", f"{ns(c['slow']['rise'])}, {ns(c['slow']['fall'])}"],
        [f"output ramp, slow, at {DOUT_LOAD_PF * 1000:.0f} fF, rise and fall (ns)",
         f"{ns(d['slow']['rise_ramp'])}, {ns(d['slow']['fall_ramp'])}",
         f"{ns(c['slow']['rise_ramp'])}, {ns(c['slow']['fall_ramp'])}"],
        ["access, fast, over the table (ns)", access_range(d, "fast"), access_range(c, "fast")],
        ["energy of a read, typical (pJ)", f"{d['read']:.1f}", f"{c['read']:.1f}"],
        ["energy of a write, typical (pJ)", f"{d['write']:.1f}", f"{c['write']:.1f}"],
        ["leakage, typical (nW)", f"{d['leakage']:.0f}", f"{c['leakage']:.0f}"],
    ]
    (out / "macros.rst").write_text(note + list_table(
        "The two macros", ["Figure", "512 x 32 (D)", "256 x 32 (C)"], macro_rows, (50, 25, 25)))

    bd, bc = budget["D"], budget["C"]
    read_rows = [
        ["period", ns(period), ns(period)],
        ["setup uncertainty", ns(-setup_uncertainty), ns(-setup_uncertainty)],
        [f"access with {ocv:.0%} OCV, {reads_named(bd['edge'], bc['edge'])}",
         ns(-bd["access"] * (1 + ocv)), ns(-bc["access"] * (1 + ocv))],
        ["left before the capture flop", ns(period - setup_uncertainty - bd["access"] * (1 + ocv)),
         ns(period - setup_uncertainty - bc["access"] * (1 + ocv))],
        [f"setup of ``{CAPTURE_FLOP}`` at the macro's output ramp", ns(-bd["setup"]), ns(-bc["setup"])],
        ["left for the wire and the clock skew", signed(bd["margin"]), signed(bc["margin"])],
        [f"macro clock {EARLY_CLOCK_NS} ns early, less {ocv:.0%} OCV", signed(early_gain), "\\-"],
        ["left with the early macro clock", signed(bd["margin"] + early_gain), "\\-"],
    ]
    (out / "read_path.rst").write_text(note + list_table(
        "SRAM read at the slow corner (ns)", ["Item", "512 x 32 (D)", "256 x 32 (C)"], read_rows, (50, 25, 25)))

    input_rows = []
    for pin, setup_slow, hold_slow, hold_fast in inputs:
        input_rows.append([
            f"``{pin}``", ns(setup_slow), ns(hold_slow), ns(hold_fast),
            ns(period - setup_uncertainty - setup_slow - EARLY_CLOCK_NS),
            f"{ns(hold_slow + hold_uncertainty)}, {ns(hold_slow + hold_uncertainty - EARLY_CLOCK_NS)}",
            f"{ns(hold_fast + hold_uncertainty)}, {ns(hold_fast + hold_uncertainty - early_fast)}",
        ])
    capture_margin = access_fast_low - early_fast - flop_hold_fast - hold_uncertainty
    (out / "inputs.rst").write_text(note + list_table(
        f"Inputs of the 512 x 32 macro at {CLOCK_RAMP_NS} ns clock and {INPUT_RAMP_NS} ns input ramps (ns)",
        ["Pin", "Setup, slow", "Hold, slow", "Hold, fast", "Time to the pin, slow, early clock",
         "Hold to cover, slow, without and with the early clock",
         "Hold to cover, fast, without and with the early clock"],
        input_rows, (12, 11, 11, 11, 17, 19, 19)) + "\n" + list_table(
        "Early macro clock", ["Figure", "ns"], [
            ["skew at the slow corner", ns(EARLY_CLOCK_NS)],
            [f"fast-to-slow delay ratio of {' and '.join(f'``{b}``' for b in CLOCK_BUFFERS)}, over their tables",
             f"{ratio_low:.3f} to {ratio_high:.3f}"],
            ["skew at the fast corner, at the smallest ratio", ns(early_fast)],
            ["hold of ``A_ADDR``, slow corner, worst over its table", ns(address_hold_worst)],
            ["fastest access of the 512 x 32, fast corner", ns(access_fast_low)],
            [f"hold of ``{CAPTURE_FLOP}``, fast corner, worst over its table", ns(flop_hold_fast)],
            ["hold margin at the capture flops, fast corner", signed(capture_margin)],
        ], (70, 30)))

    goal_partition, goal_unit = limits_partition["power"], limits_top["power"]
    power_rows = bank_rows + [
        ["tag unit ``u_tags``, doubled with its lines", "\\-", "\\-", f"{tags_c:.3f}", f"{2 * tags_c:.3f}"],
        ["partition, before its larger clock tree", "\\-", "\\-", f"{partition_c:.3f}", f"{partition_d:.3f}"],
        ["partition goal", "\\-", "\\-", f"{goal_partition:.1f}", f"{goal_partition:.1f}"],
        ["top's own cells, as in C", "\\-", "\\-", f"{top_own_c:.3f}", f"{top_own_c:.3f}"],
        [f"unit, {NUMBER_WORDS[PARTITIONS]} partitions and the top", "\\-", "\\-", f"{unit_c:.3f}", f"{unit_d:.3f}"],
        ["unit goal", "\\-", "\\-", f"{goal_unit:.1f}", f"{goal_unit:.1f}"],
    ]
    (out / "power.rst").write_text(note + list_table(
        f"Power of D at {REVISION}'s bank activity (mW)",
        ["Part", "Read duty", "Write duty", "C, signed off", "D, estimate"], power_rows, (40, 12, 12, 18, 18))
        + "\n" + list_table(
        "Levers left out of C (mW, C's partition)", ["Lever", "C's figure"], [
            ["leaf buffers of sizes 8 and 16", f"{leaves_c:.3f}"],
            ["hold cells at SRAM ``A_ADDR`` and ``A_DIN``", f"{holds_c:.3f}"],
            ["combinational class, the reach of downsizing", f"{combinational_c:.3f}"],
        ], (70, 30)))

    summary = {
        "read margin D": bd["margin"], "read margin D early": bd["margin"] + early_gain, "read margin C": bc["margin"],
        "partition estimate": partition_d, "unit estimate": unit_d,
        "partition goal margin": goal_partition - partition_d, "unit goal margin": goal_unit - unit_d,
    }
    for name, value in summary.items():
        print(f"{name:<24} {value:+.3f}")
    if not math.isfinite(sum(summary.values())):
        raise Failure("a figure is not finite")


if __name__ == "__main__":
    sys.exit(main())
