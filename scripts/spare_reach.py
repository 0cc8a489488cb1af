#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_list import ROLES, SPARE, Error, records  # noqa: E402

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_RECT = re.compile(r"\+ LAYER \S+ (?:[A-Z]+ \d+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_POLYGON = re.compile(r"\+ POLYGON \S+ (?:[A-Z]+ \d+ )*((?:\( -?\d+ -?\d+ \) ?)+)")
TOKENS = re.compile(r'"[^"]*"|;|[^\s;]+')
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
CLOCK_PIN = "CLK"
FLOP_MASTER = ROLES["flop"][0]
# repair may resize a spare flop that drives the next flop's scan input
FLOP_FAMILY = re.compile(re.sub(r"_\d+$", "", FLOP_MASTER) + r"_\d+")


def read_lefs(paths):
    """Macros as {name: (width, height, {pin: (direction, [rects])}, class, file)}, in microns from the lower left
    corner."""
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Error(f"{path}: {getattr(error, 'strerror', None) or 'not a text file'}")
        tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            tokens += [(token, number) for token in TOKENS.findall(line.split("#", 1)[0])]
        found = read_macros(path, tokens)
        for name in found:
            if name in macros:
                raise Error(f"{path}: macro {name} is defined again, first in {macros[name][4]}")
        macros.update({name: macro + (path,) for name, macro in found.items()})
    return macros


def read_macros(path, tokens):
    macros = {}
    at = 0

    def statement():
        nonlocal at
        begin = at
        while at < len(tokens) and tokens[at][0] != ";":
            at += 1
        if at >= len(tokens):
            raise Error(f"{path} line {tokens[begin][1]}: statement without its ;")
        at += 1
        return [token for token, _ in tokens[begin:at - 1]]

    while at < len(tokens):
        word, number = tokens[at]
        if word == "PROPERTYDEFINITIONS":
            closing = at + 1
            while closing + 1 < len(tokens) and (tokens[closing][0], tokens[closing + 1][0]) != ("END", word):
                closing += 1
            if closing + 1 >= len(tokens):
                raise Error(f"{path} line {number}: PROPERTYDEFINITIONS without its END")
            at = closing + 2
            continue
        if word != "MACRO":
            at += 1
            continue

        # one macro, its pins and their port shapes
        if at + 1 >= len(tokens):
            raise Error(f"{path} line {number}: MACRO without a name")
        name = tokens[at + 1][0]
        at += 2
        size, origin, pins, kind = None, (0.0, 0.0), {}, ""
        pin = None
        port = obstruction = False
        while True:
            if at >= len(tokens):
                raise Error(f"{path}: macro {name} of line {number} has no END {name}")
            word, line = tokens[at]
            if word == "END":
                if port or obstruction:
                    port = obstruction = False
                    at += 1
                    continue
                closing = tokens[at + 1][0] if at + 1 < len(tokens) else None
                if closing != (pin or name):
                    raise Error(f"{path} line {line}: END {closing} where END {pin or name} belongs")
                at += 2
                if pin is None:
                    break
                pin = None
                continue
            if pin is None and not obstruction and word == "PIN":
                pin = tokens[at + 1][0]
                pins[pin] = ["", []]
                at += 2
                continue
            if word == "OBS" and pin is None:
                obstruction = True
                at += 1
                continue
            if word == "PORT" and pin is not None:
                port = True
                at += 1
                continue
            words = statement()
            try:
                if words[0] == "SIZE" and pin is None and not obstruction:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and not obstruction:
                    kind = " ".join(words[1:])
                elif words[0] == "ORIGIN" and pin is None:
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "DIRECTION" and pin is not None and not port:
                    pins[pin][0] = words[1]
                elif words[0] in ("RECT", "POLYGON") and port:
                    values = [float(value) for value in words[1:] if value != "MASK"]
                    if words[1] == "MASK":
                        values = values[1:]
                    if len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                        raise ValueError
                    # a polygon stands as its bounding box
                    xs, ys = values[0::2], values[1::2]
                    pins[pin][1].append((min(xs), min(ys), max(xs), max(ys)))
            except (ValueError, IndexError):
                raise Error(f"{path} line {line}: cannot read {' '.join(words)[:60]}")
        if size is None:
            raise Error(f"{path} line {number}: macro {name} has no SIZE")
        macros[name] = (size[0], size[1], {pin: (direction, [(x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                                                              for x1, y1, x2, y2 in rects])
                                           for pin, (direction, rects) in pins.items()}, kind)
    return macros


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Error(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Error(f"{path}: not a text file")

    design, units, sections = None, None, {}
    for number, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if word == "DESIGN":
            design = line.split()[1]
        elif word == "UNITS":
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
            if not found:
                raise Error(f"line {number + 1}: cannot read {line.strip()}")
            units = int(found.group(1))
        elif word in ("COMPONENTS", "PINS", "NETS"):
            sections[word] = number
    for what, value in (("DESIGN", design), ("UNITS", units), ("COMPONENTS", sections.get("COMPONENTS")),
                        ("PINS", sections.get("PINS")), ("NETS", sections.get("NETS"))):
        if value is None:
            raise Error(f"{path} has no {what}")

    components = {}
    for first, head, text in records(lines, sections["COMPONENTS"], "COMPONENTS"):
        words = head.split()
        if len(words) != 3:
            raise Error(f"line {first}: cannot read the component {head[:60]}")
        placement = PLACEMENT.search(text)
        components[words[1]] = (words[2], placement and (int(placement[2]), int(placement[3]), placement[4]), first)

    ports = {}
    for first, head, text in records(lines, sections["PINS"], "PINS"):
        text = " ".join(text.split())
        words = head.split()
        if len(words) != 2:
            raise Error(f"line {first}: cannot read the pin {head[:60]}")
        shapes = []
        for port in text.split(" + PORT")[1:] or [text]:
            placement = PIN_PLACEMENT.search(port)
            rects = [tuple(int(value) for value in found) for found in PIN_RECT.findall(port)]
            for found in PIN_POLYGON.findall(port):
                points = [int(value) for value in re.findall(r"-?\d+", found)]
                rects.append((min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
            if placement and rects:
                x, y, orient = int(placement[2]), int(placement[3]), placement[4]
                shapes += [turn_rect(rect, orient, x, y, 0, 0, first) for rect in rects]
        ports[words[1]] = (shapes, first)

    nets, texts = {}, {}
    for first, head, text in records(lines, sections["NETS"], "NETS"):
        words = head.split()
        if len(words) < 2 or (len(words) - 2) % 4:
            raise Error(f"line {first}: cannot read the net {words[1] if len(words) > 1 else head[:60]}")
        members = []
        for at in range(2, len(words), 4):
            opening, instance, pin, closing = words[at:at + 4]
            if opening != "(" or closing != ")":
                raise Error(f"line {first}: cannot read the connections of net {words[1]}")
            members.append((instance, pin))
        nets[words[1]] = members
        texts[words[1]] = (text, first)
    return design, units, components, ports, nets, texts


def wires(text, line):
    """Wire segments, via points and patches of a net's routing, as rectangles along the centre lines."""
    found = []
    for routing in re.finditer(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?= \+ |\s*;?$)", text):
        for statement in routing[1].split(" NEW "):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            at, point, last_was_point = 1, None, False
            while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
                at += 1 if words[at] == "TAPER" else 2
            try:
                while at < len(words):
                    word = words[at]
                    if word == "(":
                        close = words.index(")", at)
                        values = words[at + 1:close]
                        if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                            raise ValueError
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        if last_was_point:
                            found.append((min(x, point[0]), min(y, point[1]), max(x, point[0]), max(y, point[1])))
                        point, last_was_point, at = (x, y), True, close + 1
                    elif word == "RECT" and point is not None:
                        if words[at + 1] != "(" or words[at + 6] != ")":
                            raise ValueError
                        x1, y1, x2, y2 = (int(value) for value in words[at + 2:at + 6])
                        found.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                        last_was_point, at = False, at + 7
                    elif word == "MASK":
                        at += 2
                    elif re.fullmatch(r"[A-Za-z_][\w$]*", word) and point is not None:
                        found.append((point[0], point[1], point[0], point[1]))
                        last_was_point, at = False, at + 1
                    else:
                        raise ValueError
            except (ValueError, IndexError):
                raise Error(f"line {line}: cannot read the wiring {statement[:60]}")
    return found


def turn_rect(rect, orient, x, y, width, height, line):
    """A rectangle of a cell or pin of the given size, turned and moved to its place in the DEF."""
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (width - a, height - b),
        "FN": lambda a, b: (width - a, b), "FS": lambda a, b: (a, height - b),
        "W": lambda a, b: (height - b, a), "E": lambda a, b: (b, width - a),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (height - b, width - a),
    }
    if orient not in turns:
        raise Error(f"line {line}: cannot read the orientation {orient}")
    (ax, ay), (bx, by) = turns[orient](x1, y1), turns[orient](x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


class Level:
    def __init__(self, def_path, lef_paths, clock):
        self.design, self.units, self.components, self.ports, self.nets, self.texts = read_def(def_path)
        self.macros = read_lefs(lef_paths)
        self.clock = clock
        self.net_of = {member: name for name, members in self.nets.items() for member in members}

    def master(self, instance):
        if instance not in self.components:
            raise Error(f"a net reaches {instance}, which COMPONENTS lacks")
        master = self.components[instance][0]
        if master not in self.macros:
            raise Error(f"line {self.components[instance][2]}: {instance} is a {master}, which no LEF defines")
        return self.macros[master]

    def direction(self, instance, pin):
        pins = self.master(instance)[2]
        if pin not in pins:
            raise Error(f"{instance} ({self.components[instance][0]}) has no pin {pin} in its LEF")
        return pins[pin][0]

    def is_block(self, instance):
        return instance != "PIN" and self.master(instance)[3].startswith("BLOCK")

    def shapes(self, instance, pin):
        """The pin's rectangles in the level's coordinates, in database units."""
        if instance == "PIN":
            if pin not in self.ports:
                raise Error(f"a net reaches the port {pin}, which PINS lacks")
            shapes, first = self.ports[pin]
            if not shapes:
                raise Error(f"line {first}: the port {pin} has no placed shape")
            return shapes
        width, height, pins, _, _ = self.master(instance)
        master, placement, first = self.components[instance]
        if placement is None:
            raise Error(f"line {first}: {instance} is not placed")
        if pin not in pins or not pins[pin][1]:
            raise Error(f"{instance} ({master}) has no shape for pin {pin} in its LEF")
        scale = self.units
        x, y, orient = placement
        return [turn_rect(tuple(round(value * scale) for value in rect), orient, x, y,
                          round(width * scale), round(height * scale), first) for rect in pins[pin][1]]

    def repeaters(self, net):
        """Repeaters driven by a net, as (instance, output net, 1 for an inverter and 0 otherwise)."""
        found = []
        for instance, pin in self.nets[net]:
            if instance == "PIN" or not REPEATER.match(self.components.get(instance, ("",))[0]):
                continue
            if self.direction(instance, pin) != "INPUT":
                continue
            turn = 1 if INVERTER.match(self.components[instance][0]) else 0
            for output, (direction, _) in self.master(instance)[2].items():
                if direction == "OUTPUT" and (instance, output) in self.net_of:
                    found.append((instance, self.net_of[(instance, output)], turn))
        return found

    def free_nets(self):
        """Nets reached from the clock port through buffers, inverters and delay cells alone, each with its set of
        phases: 0 for the port's own and 1 for the inverse."""
        if self.clock not in self.ports:
            raise Error(f"the design has no port {self.clock}")
        start = self.net_of.get(("PIN", self.clock))
        if start is None:
            raise Error(f"no net on the clock port {self.clock}, so no free clock net")
        phases, queue = {}, [(start, 0)]
        while queue:
            net, phase = queue.pop(0)
            if phase in phases.setdefault(net, set()):
                continue
            phases[net].add(phase)
            queue += [(below, phase ^ turn) for _, below, turn in self.repeaters(net)]
        if not any(instance != "PIN" for net in phases for instance, _ in self.nets[net]):
            raise Error(f"the clock net {start} reaches no cell, so no free clock net")
        return phases

    def endpoints(self, net, seen):
        """Pins that a net reaches directly or through repeaters, leaving out the repeaters and antenna diodes."""
        found = []
        for instance, pin in self.nets[net]:
            if instance != "PIN":
                if self.direction(instance, pin) == "OUTPUT" or "ANTENNACELL" in self.master(instance)[3]:
                    continue
                if REPEATER.match(self.components[instance][0]):
                    continue
            found.append((instance, pin))
        for _, below, _ in self.repeaters(net):
            if below not in seen:
                seen.add(below)
                found += self.endpoints(below, seen)
        return found

    def left_out(self, net, phases):
        """Why the pins of a free clock net never count, or None where they do."""
        def name(instance, pin):
            return f"{instance}/{pin} ({self.components[instance][0]})"

        ports = [pin for instance, pin in self.nets[net] if instance == "PIN"]
        if ports:
            return f"net of the {ports[0]} port"
        blocks = [member for member in self.nets[net] if self.is_block(member[0])]
        if blocks:
            return f"into {name(*blocks[0])}" + (f" and {len(blocks) - 1} more" if len(blocks) > 1 else "")
        ends = self.endpoints(net, {net})
        if ends and all(self.is_block(instance) for instance, _ in ends):
            return f"ahead of {name(*ends[0])}" + (f" and {len(ends) - 1} more" if len(ends) > 1 else "") + " alone"
        if phases == {1}:
            return "opposite phase"
        if phases != {0}:
            return "both phases"
        return None

    def free_pins(self, phases):
        """Clock pins of the registers and clock gates on the free clock, as (instance, pin, net, kind) with the
        kind register, gate or spare, and the free clock nets left out with the reason."""
        pins, left = [], []
        for net, found in phases.items():
            reason = self.left_out(net, found)
            if reason:
                left.append((net, reason))
                continue
            for instance, pin in self.nets[net]:
                if instance == "PIN" or pin != CLOCK_PIN:
                    continue
                if not self.master(instance)[3].startswith("CORE") or self.direction(instance, pin) != "INPUT":
                    continue
                if SPARE.match(instance):
                    kind = "spare"
                else:
                    kind = "gate" if CLOCK_GATE.match(self.components[instance][0]) else "register"
                pins.append((instance, pin, net, kind))
        return pins, left

    def source(self, net):
        """The clock gate behind which a net lies, 'free clock', or why neither."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if ("PIN", self.clock) in self.nets[net]:
                return "free clock"
            drivers = [(instance, pin) for instance, pin in self.nets[net]
                       if instance in self.components and self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return f"{net}, {len(drivers)} drivers"
            instance, pin = drivers[0]
            master = self.components[instance][0]
            if CLOCK_GATE.match(master):
                return instance
            if not REPEATER.match(master):
                return f"{instance} ({master})"
            inputs = [name for name, (direction, _) in self.master(instance)[2].items() if direction == "INPUT"]
            net = self.net_of.get((instance, inputs[0])) if len(inputs) == 1 else None
        return "no driver"


ARRIVAL_PIN = re.compile(r"pin (register|gate|macro) (\S+) (?:none|([\^v]) (-?\d[\d.eE+-]*) (-?\d[\d.eE+-]*))")


def read_arrivals(corner, path, design, clock):
    """One corner's clock arrivals as {pin: (kind, edge of the clock, early, late)}, None for a pin without one."""
    try:
        lines = [line.strip() for line in Path(path).read_text().splitlines()]
    except (OSError, UnicodeDecodeError) as error:
        raise Error(f"{path}: {getattr(error, 'strerror', None) or 'not a text file'}")
    for number, head in enumerate((f"corner {corner}", f"design {design}", f"clock {clock}"), 1):
        if len(lines) < number or lines[number - 1] != head:
            found = lines[number - 1][:60] if len(lines) >= number else "the end of the file"
            raise Error(f"{path} line {number}: {found} where '{head}' belongs")
    pins, count = {}, 0
    for number, line in enumerate(lines[3:], 4):
        end = re.fullmatch(r"end (\d+)", line)
        if end:
            if int(end[1]) != count:
                raise Error(f"{path} line {number}: {line} after {count} pins")
            if any(lines[number:]):
                raise Error(f"{path} line {number}: lines after the end line")
            return pins
        found = ARRIVAL_PIN.fullmatch(line)
        try:
            kind, name, edge, early, late = found.groups()
            pins[name.replace("\\", "")] = (kind, edge, float(early), float(late)) if edge else None
        except (AttributeError, ValueError):
            raise Error(f"{path} line {number}: cannot read {line[:60]}")
        count += 1
    raise Error(f"{path} has no end line, so it is cut short")


def mean(times):
    return (times[2] + times[3]) / 2


def reference(pins, path):
    """Least, median and greatest arrival over the level's own registers, and their count."""
    times = sorted(mean(entry) for name, entry in pins.items()
                   if entry and entry[0] == "register" and entry[1] == "^" and not SPARE.match(name.rsplit("/", 1)[0]))
    if not times:
        raise Error(f"{path} times no register of the level on the clock's rising edge")
    return times[0], statistics.median(times), times[-1], len(times)


def gap(first, second):
    """Manhattan distance between two rectangles, zero where they touch."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx + dy


def measure(def_path, lef_paths, clock, arrivals):
    level = Level(def_path, lef_paths, clock)

    flops = []
    for name, (master, _, first) in level.components.items():
        found = SPARE.match(name)
        if found and re.fullmatch(r"flop[23]?", found[2]):
            if not FLOP_FAMILY.fullmatch(master):
                raise Error(f"line {first}: {name} is a {master}, not a {FLOP_FAMILY.pattern}")
            flops.append(name)
    if not flops:
        raise Error(f"{def_path} holds no spare flop spare_<tag>_flop")

    phases = level.free_nets()
    if not [rect for net in phases for rect in wires(*level.texts[net])]:
        raise Error(f"{def_path} has no wiring on the free clock, so it is not a routed level")
    pins, left = level.free_pins(phases)
    if not [kind for _, _, _, kind in pins if kind != "spare"]:
        raise Error(f"no register or clock gate of the level has its {CLOCK_PIN} on the free clock, "
                    "so there is no free-clock pin")
    targets = [(f"{instance}/{pin}", net, kind, level.shapes(instance, pin)) for instance, pin, net, kind in pins]

    # arrivals of every free-clock pin at each corner
    timing = {}
    names = [target.replace("\\", "") for target, _, _, _ in targets]
    for corner, path in arrivals:
        arrival = read_arrivals(corner, path, level.design, clock)
        missing = [name for name in names if name not in arrival]
        if missing:
            raise Error(f"{path} lacks {len(missing)} of the {len(names)} free-clock pins, first {missing[0]}")
        for name in names:
            if arrival[name] is None:
                raise Error(f"{path}: {name} has no arrival of {clock}")
            if arrival[name][1] != "^":
                raise Error(f"{path}: {name} is timed from the falling edge of {clock}, though the tree gives it "
                            "the clock's own phase")
        timing[corner] = (arrival, reference(arrival, path))

    rows = []
    for name in sorted(flops):
        shapes = level.shapes(name, "CLK")
        net = level.net_of.get((name, "CLK"))
        best, register = None, None
        for target, target_net, kind, target_shapes in targets:
            # a spare flop already on the free clock needs no change, but another one's pin is no register
            if kind == "spare" and target != f"{name}/CLK":
                continue
            distance = min(gap(shape, other) for shape in shapes for other in target_shapes)
            if best is None or distance < best[0]:
                best = (distance, target, target_net)
            if kind == "register" and (register is None or distance < register):
                register = distance
        x, y, _ = level.components[name][1]
        rows.append((name, x / level.units, y / level.units, level.source(net) if net else "no net",
                     best[0] / level.units, best[1], best[2], None if register is None else register / level.units))
    return level, phases, pins, left, timing, rows


def table(header, rows, aligns):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if align == ">" else cell.ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def corners(values):
    found = []
    for value in values:
        corner, _, path = value.partition("=")
        if not corner or not path:
            raise Error(f"--arrival {value} is not CORNER=FILE")
        if corner in [known for known, _ in found]:
            raise Error(f"--arrival gives the {corner} corner twice")
        found.append((corner, path))
    return found


def main():
    parser = argparse.ArgumentParser(description="reach from each spare flop's clock pin to the free-clock pins")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrival", nargs="+", required=True, metavar="CORNER=FILE",
                        help="clock arrivals of scripts/clock_arrival.tcl, one file a corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reach", type=float, default=100.0)
    parser.add_argument("--label", help="name of the level in the report, the design's name by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", action="store_true", help="fail if a spare flop lies beyond the reach")
    parser.add_argument("--free-list", help="write the spare flops that a layout keeps on the free clock: those "
                        "already there and those farther than the reach less --free-margin")
    parser.add_argument("--free-margin", type=float, default=10.0)
    args = parser.parse_args()

    try:
        arrivals = corners(args.arrival)
        level, phases, pins, left, timing, rows = measure(args.def_file, args.lef, args.clock, arrivals)
    except Error as error:
        print(f"spare_reach: FAIL: {error}", file=sys.stderr)
        return 1

    def plain(text):
        return text.replace("\\", "")

    # chosen pins and their offsets from the registers' median
    chosen = {}
    for row in rows:
        chosen.setdefault(row[5], [row[6], 0])[1] += 1
    offsets = {corner: [mean(arrival[plain(pin)]) - median for pin in chosen]
               for corner, (arrival, (_, median, _, _)) in timing.items()}

    label = args.label or level.design
    farthest = max(rows, key=lambda row: row[4])
    beyond = [row for row in rows if row[4] > args.reach]
    spread = "; ".join(f"{corner} {min(values):+.3f} to {max(values):+.3f} ns" for corner, values in offsets.items())
    summary = (f"{label}: {len(rows)} spare flops, {len(rows) - len(beyond)} in reach, farthest {farthest[0]} at "
               f"{farthest[4]:.2f} um, {len(beyond)} beyond {args.reach:g} um; chosen pins against the registers' "
               f"median: {spread}")

    columns = ("Spare flop", "x (um)", "y (um)", "Clocked by", "Reach (um)", "Nearest free-clock pin", "Its net")
    aligns = ("<", ">", ">", "<", ">", "<", "<")

    def cells(row):
        name, x, y, source, distance, target, net = (plain(value) if isinstance(value, str) else value
                                                     for value in row[:7])
        return [f"``{name}``", f"{x:.2f}", f"{y:.2f}", f"``{source}``", f"{distance:.2f}", f"``{target}``",
                f"``{net}``"]

    files = " and ".join(f"``{path}`` ({corner})" for corner, path in arrivals)
    title = f"Spare flop reach in {label}"
    out = [title, "=" * len(title), ""]
    for paragraph in (
            f"Read from ``{args.def_file}``, with the clock arrivals of {files}. The free clock is the net of the "
            f"``{args.clock}`` port and every net that it reaches through buffers, inverters and delay cells alone, "
            "ahead of every clock gate, and each net's phase is counted through the inverters. A free-clock pin is "
            f"the {CLOCK_PIN} pin of one of the level's own registers or clock gates on a free clock net. Pins of "
            "other spare flops never count, nor do pins on the port's net, on a net into a macro or partition, on a "
            "net that leads through repeaters to such pins alone, or on a net of the opposite phase. A spare flop "
            "whose own clock pin already lies on a counted net is in reach at 0 um.",
            "A flop's reach is the Manhattan distance from the nearest shape of its CLK pin to the nearest shape of "
            "a free-clock pin, and its place is the lower left corner of the cell. An arrival is the mean of the "
            "early and late arrival of the clock's rising edge, with propagated clocks on the extracted parasitics, "
            "and an offset is taken from the median arrival over the level's own registers."):
        out += textwrap.wrap(paragraph, 105) + [""]
    kinds = [kind for _, _, _, kind in pins]
    figures = [
        ("Spare flops", str(len(rows))),
        ("In reach", str(len(rows) - len(beyond))),
        ("In reach of a register's pin", str(sum(1 for row in rows if row[7] is not None and row[7] <= args.reach))),
        (f"Beyond {args.reach:g} um", str(len(beyond))),
        ("Farthest spare flop", f"``{plain(farthest[0])}``, {farthest[4]:.2f} um"),
        ("Free clock nets", f"{len(phases)}, {len(left)} of them left out"),
        ("Free-clock pins", f"{kinds.count('register')} of registers and {kinds.count('gate')} of clock gates"),
        ("Spare flops on the free clock", str(kinds.count("spare"))),
    ]
    for corner, (_, (least, median, most, count)) in timing.items():
        figures.append((f"Registers at {corner} (ns)", f"{least:.3f} to {most:.3f}, median {median:.3f}, {count} pins"))
    for corner, values in offsets.items():
        figures.append((f"Chosen pins' offset at {corner} (ns)", f"{min(values):+.3f} to {max(values):+.3f}"))
    out += table(("Figure", "Value"), figures, ("<", "<"))

    heading = f"Beyond the reach of {args.reach:g} um"
    out += ["", heading, "-" * len(heading), ""]
    out += table(columns, [cells(row) for row in beyond], aligns) if beyond else ["None."]

    out += ["", "Chosen free-clock pins", "----------------------", ""]
    header = ["Pin", "Net", "Spare flops"]
    for corner in timing:
        header += [f"{corner.capitalize()} (ns)", "Offset (ns)"]
    lines = []
    for pin, (net, count) in sorted(chosen.items(), key=lambda item: plain(item[0])):
        line = [f"``{plain(pin)}``", f"``{plain(net)}``", str(count)]
        for arrival, (_, median, _, _) in timing.values():
            time = mean(arrival[plain(pin)])
            line += [f"{time:.3f}", f"{time - median:+.3f}"]
        lines.append(line)
    out += table(header, lines, ["<", "<"] + [">"] * (len(header) - 2))

    out += ["", "Free clock nets left out", "------------------------", ""]
    out += table(("Net", "Reason"), [(f"``{plain(net)}``", plain(reason)) for net, reason in left], ("<", "<")) \
        if left else ["None."]

    out += ["", "Every spare flop", "----------------", ""]
    out += table(columns, [cells(row) for row in rows], aligns)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(summary)

    if args.free_list:
        kept = sorted(plain(row[0]) for row in rows if row[3] == "free clock" or row[4] > args.reach - args.free_margin)
        Path(args.free_list).write_text(
            f"# generated by scripts/spare_reach.py --free-list from {args.def_file}: the spare flops on the free\n"
            f"# clock there and those farther than {args.reach - args.free_margin:g} um from a free-clock pin\n"
            + "".join(f"{name}\n" for name in kept))
        print(f"{label}: {len(kept)} spare flops for the free clock in {args.free_list}")
    if args.require and beyond:
        print(f"spare_reach: FAIL: {len(beyond)} spare flops of {label} beyond {args.reach:g} um", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
