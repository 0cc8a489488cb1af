#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# role of a spare, its master and the master's outputs
ROLES = {
    "inv": ("sg13g2_inv_1", ["Y"]),
    "nand2": ("sg13g2_nand2_1", ["Y"]),
    "nor2": ("sg13g2_nor2_1", ["Y"]),
    "and2": ("sg13g2_and2_1", ["X"]),
    "mux2": ("sg13g2_mux2_1", ["X"]),
    "xor2": ("sg13g2_xor2_1", ["X"]),
    "a21oi": ("sg13g2_a21oi_1", ["Y"]),
    "o21ai": ("sg13g2_o21ai_1", ["Y"]),
    "buf": ("sg13g2_buf_4", ["X"]),
    "flop": ("sg13g2_sdfrbpq_1", ["Q"]),
    "tielo": ("sg13g2_tielo", ["L_LO"]),
    "tiehi": ("sg13g2_tiehi", ["L_HI"]),
}
# Derivative D's top gives a cluster up to three flops, flop to flop3, where
# a register lies within reach of it, and none where none does.
EXTRA_FLOPS = {"flop2": ROLES["flop"], "flop3": ROLES["flop"]}
FLOP_ROLES = ("flop", *EXTRA_FLOPS)
TIE_NETS = {"tielo": "lo", "tiehi": "hi"}
SPARE = re.compile(r"spare_(c\d+r\d+)_(\w+)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


class Error(Exception):
    pass


def records(lines, start, section):
    """Records of a DEF section as (first line number, text before the first +, whole text)."""
    header = re.match(rf"{section} (\d+) ;", lines[start].strip())
    if not header:
        raise Error(f"line {start + 1}: cannot read the {section} header")
    found = []
    number = start + 1
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if line == f"END {section}":
            break
        if not line:
            continue
        if not line.startswith("- "):
            raise Error(f"line {number}: cannot read in {section}: {line[:60]}")
        first = number
        parts = [line]
        while not parts[-1].endswith(";"):
            if number >= len(lines):
                raise Error(f"line {first}: {section} record without its ;")
            parts.append(lines[number].strip())
            number += 1
            if parts[-1].startswith("- ") or parts[-1].startswith("END "):
                raise Error(f"line {number}: {section} record of line {first} without its ;")
        text = " ".join(parts)
        found.append((first, text.split(" + ")[0].rstrip(" ;"), text))
    else:
        raise Error(f"{section} has no END")
    if len(found) != int(header.group(1)):
        raise Error(f"{section} declares {header.group(1)} records and holds {len(found)}")
    return found


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Error(f"{path}: {error.strerror}")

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
        elif word in ("COMPONENTS", "NETS"):
            sections[word] = number
    for what, value in (("DESIGN", design), ("UNITS", units), ("COMPONENTS", sections.get("COMPONENTS")),
                        ("NETS", sections.get("NETS"))):
        if value is None:
            raise Error(f"{path} has no {what}")

    components = {}
    for first, head, text in records(lines, sections["COMPONENTS"], "COMPONENTS"):
        words = head.split()
        if len(words) != 3:
            raise Error(f"line {first}: cannot read the component {head[:60]}")
        components[words[1]] = (words[2], text, first)

    # pin -> net, for the spares' pins only
    pins = {}
    nets = {}
    for first, head, text in records(lines, sections["NETS"], "NETS"):
        words = head.split()
        if len(words) < 2 or (len(words) - 2) % 4:
            raise Error(f"line {first}: cannot read the net {head[:60]}")
        name = words[1]
        members = []
        for at in range(2, len(words), 4):
            opening, instance, pin, closing = words[at:at + 4]
            if opening != "(" or closing != ")":
                raise Error(f"line {first}: cannot read the connections of net {name}")
            members.append((instance, pin))
            if instance.startswith("spare_"):
                pins[(instance, pin)] = name
        if name.startswith("spare_"):
            nets[name] = members
    return design, units, components, pins, nets


def spare_list(path):
    design, units, components, pins, nets = read_def(path)

    spares = {}
    for name, (master, text, first) in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found.group(2) not in {**ROLES, **EXTRA_FLOPS}:
            raise Error(f"line {first}: {name} is not spare_<tag>_<role> with a known role")
        tag, role = found.groups()
        wanted = {**ROLES, **EXTRA_FLOPS}[role][0]
        # repair may resize a spare flop that drives the next flop's scan input
        if role in FLOP_ROLES and re.fullmatch(re.sub(r"_\d+$", "", wanted) + r"_\d+", master):
            wanted = master
        if master != wanted:
            raise Error(f"line {first}: {name} is a {master}, not {wanted}")
        placement = PLACEMENT.search(text)
        if not placement:
            raise Error(f"line {first}: {name} is not placed")
        spares[name] = (tag, role, master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    if not spares:
        raise Error(f"{path} holds no spare_<tag>_<role> cell")

    # Every cluster holds each role once. Where any cluster holds extra flops,
    # every cluster holds as many, or no flop at all.
    clusters = Counter(spare[0] for spare in spares.values())
    roles_of = {}
    for tag, role, *_ in spares.values():
        roles_of.setdefault(tag, set()).add(role)
    flops = 1 + max((FLOP_ROLES.index(spare[1]) for spare in spares.values() if spare[1] in EXTRA_FLOPS), default=0)
    whole = set(ROLES) | set(FLOP_ROLES[:flops])
    gates_only = set(ROLES) - {"flop"}
    for tag, count in sorted(clusters.items()):
        if roles_of[tag] != whole and (flops == 1 or roles_of[tag] != gates_only):
            missing = sorted(role for role in whole if f"spare_{tag}_{role}" not in spares)
            raise Error(f"cluster {tag} has {count} cells, missing {', '.join(missing) or 'none'}")

    # A gate is used once an output drives a net. The flop's Q is always in
    # a scan chain, so it counts as used only when its D leaves the tie net,
    # and a tie when its net reaches anything but its own cluster's spares.
    used, unused = [], []
    for name, (tag, role, master, x, y, orient) in sorted(spares.items()):
        outputs = [pins[(name, pin)] for pin in {**ROLES, **EXTRA_FLOPS}[role][1] if (name, pin) in pins]
        if role in FLOP_ROLES:
            net = pins.get((name, "D"))
            why = None if net == f"spare_{tag}_lo" else f"D on {net or 'no net'}"
        elif role in TIE_NETS:
            own = f"spare_{tag}_{TIE_NETS[role]}"
            others = [f"{instance}/{pin}" for instance, pin in nets.get(own, [])
                      if not instance.startswith(f"spare_{tag}_")]
            if outputs and outputs[0] != own:
                why = f"drives {outputs[0]}"
            else:
                why = f"drives {others[0]}" if others else None
        else:
            why = f"drives {', '.join(outputs)}" if outputs else None
        row = (name, master, x / units, y / units, orient)
        if why:
            used.append(row + (why,))
        else:
            unused.append(row)
    return design, len(clusters), used, unused


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed DEF that are left unused")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design, clusters, used, unused = spare_list(args.def_file)
    except Error as error:
        print(f"spare_list: FAIL: {error}", file=sys.stderr)
        return 1

    roles = Counter(SPARE.match(row[0]).group(2) for row in used)
    summary = (f"{design}: {clusters} cluster{'s' if clusters != 1 else ''}, {len(used) + len(unused)} spare cells, {len(unused)} unused, "
               f"{len(used)} used" + (f" ({', '.join(f'{role} {count}' for role, count in sorted(roles.items()))})"
                                      if used else ""))
    out = [f"Spare cells left unused in {design}, from {args.def_file}", summary, "",
           f"{'instance':<24} {'cell':<18} {'x um':>10} {'y um':>10}  orient"]
    out += [f"{name:<24} {master:<18} {x:10.3f} {y:10.3f}  {orient}" for name, master, x, y, orient in unused]
    if used:
        out += ["", "Used", "", f"{'instance':<24} {'cell':<18} {'x um':>10} {'y um':>10}  orient  use"]
        out += [f"{name:<24} {master:<18} {x:10.3f} {y:10.3f}  {orient:<6}  {why}"
                for name, master, x, y, orient, why in used]
    out += ["", "Place is the lower left corner of the cell in the level's own coordinates."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
