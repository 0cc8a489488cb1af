#!/usr/bin/env python3
"""The floorplan check must fail on a partition outline, a pin or a bank that breaks its rule, and with --spares on
revision B0's layouts with a spare cluster or a port buffer that breaks its rule, and on the released changed top,
whose ports have no buffer at their pins."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/check_floorplan.py"

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PINS = ["frag_valid", "frag_ready", "pix_valid", "pix_ready"]


def failing_rows(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def partition_def(pin_on_north=False, bank_turned=False):
    """A partition with its four banks and a few pins. One pin may sit on the north edge, and bank 1 may face away from bank 0."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN tmu_pipe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 827040 752220 ) ;", "COMPONENTS 4 ;"]
    banks = [("bank0", 4800, 629660, "N"), ("bank1", 4800, 382360, "N" if bank_turned else "FS"),
             ("bank2", 4800, 251080, "N"), ("bank3", 4800, 3780, "FS")]
    lines += [f"    - {name} {SRAM} + FIXED ( {x} {y} ) {orient} ;" for name, x, y, orient in banks]
    lines += ["END COMPONENTS", f"PINS {len(PINS)} ;"]
    for index, name in enumerate(PINS):
        if pin_on_north and index == 0:
            place = "FIXED ( 600000 751860 ) N", "( -100 -360 ) ( 100 360 )", "Metal2"
        else:
            place = f"FIXED ( 826680 {370000 + 1680 * index} ) N", "( -360 -100 ) ( 360 100 )", "Metal3"
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER {place[2]} {place[1]} + {place[0]} ;")
    lines += ["END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def nets_start(text):
    return re.search(r"^NETS\s+\d+\s*;", text, re.M).end()


def net_with(text, inst, pin):
    """The name and the statement of the net that holds the pin."""
    found = re.search(rf"^\s*-\s+(\S+)[^;]*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)[^;]*;", text[nets_start(text):], re.M)
    return found[1], found[0]


def take_pin(text, inst, pin):
    """The text without the pin on its net."""
    begin = nets_start(text)
    return text[:begin] + re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)", "", text[begin:], count=1)


def put_pin(text, net, inst, pin):
    begin = nets_start(text)
    return text[:begin] + re.sub(rf"^(\s*-\s+{re.escape(net)})(\s)", lambda found: f"{found[1]} ( {inst} {pin} ){found[2]}",
                                 text[begin:], count=1, flags=re.M)


def drop_cells(text, pattern):
    """The text without the components whose names match, and without their pins on nets."""
    text = re.sub(rf"^\s*-\s+{pattern}\s+\S+\s+\+[^;]*;\n", "", text, flags=re.M)
    begin = nets_start(text)
    return text[:begin] + re.sub(rf"\(\s*{pattern}\s+\S+\s*\)", "", text[begin:])


def move_cell(text, name, x, y):
    return re.sub(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                  lambda found: f"{found[1]}( {x} {y} )", text, count=1, flags=re.M)


def cell_place(text, name):
    found = re.search(rf"^\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    return int(found[1]), int(found[2])


def unfix_cell(text, name):
    return re.sub(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+)FIXED(\s)", lambda found: f"{found[1]}PLACED{found[2]}",
                  text, count=1, flags=re.M)


def in_halo(text):
    """A point 5 um inside the east edge of the first placement blockage, clear of the block that it surrounds."""
    found = re.search(r"-\s+PLACEMENT\s+(?:\+\s+COMPONENT\s+\S+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = map(int, found.groups())
    return x1 - 5000, y0 + 50000


def spare_cases(arguments, folder):
    """Revision B0 as laid out, then copies with one fault each."""
    failures = 0
    pipe_config, top_config = ROOT / "flow/tmu_pipe_b0/config.mk", ROOT / "flow/loach_tmu_b0/config.mk"
    for path in (arguments.pipe_def, arguments.top_def, arguments.pipe_lef, arguments.released_top_def):
        if not Path(path).exists():
            print(f"{path} is missing")
            return 1

    def check(pipe_def=None, top_def=None):
        command = [sys.executable, str(CHECK), "--pipe-config", pipe_config, "--top-config", top_config, "--pipe-lef", arguments.pipe_lef]
        command += ["--pipe-def", pipe_def] if pipe_def else []
        command += ["--top-def", top_def] if top_def else []
        return subprocess.run(command, capture_output=True, text=True)

    good = check(arguments.pipe_def, arguments.top_def)
    print("revision B0 as laid out:")
    print("\n".join(line for line in good.stdout.splitlines() if re.search(r"spare|cluster|keep-outs|port buffer", line)))
    if good.returncode != 0:
        print("\n".join(failing_rows(good)))
        print("the check failed revision B0 as laid out")
        return 1
    pipe = Path(arguments.pipe_def).read_text()
    top = Path(arguments.top_def).read_text()
    tag = re.search(r"^\s*-\s+spare_(c\d+r\d+)_flop\s", pipe, re.M)[1]
    flop = f"spare_{tag}_flop"

    # the chain closed past the flop: its Q loads moved to the net of its SCD
    scan_in = net_with(pipe, flop, "SCD")[0]
    unchained = take_pin(pipe, flop, "SCD")
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_with(pipe, flop, "Q")[1]):
        if inst != flop:
            unchained = put_pin(take_pin(unchained, inst, pin), scan_in, inst, pin)

    tied = put_pin(take_pin(pipe, flop, "CLK"), f"spare_{tag}_lo", flop, "CLK")
    cases = [
        ("partition without spares", drop_cells(pipe, r"spare_c\d+r\d+_[a-z0-9]+"), "partition", "spare clusters"),
        (f"cluster {tag} without its xor2", drop_cells(pipe, re.escape(f"spare_{tag}_xor2")), "partition", "spare cluster contents"),
        (f"{flop} out of its chain", unchained, "partition", "spare flops on scan chains"),
        (f"{flop} clocked from its tie", tied, "partition", "spare flop clocks"),
        (f"spare_{tag}_inv in an SRAM halo", move_cell(pipe, f"spare_{tag}_inv", *in_halo(pipe)), "partition", "spares in blocks and halos"),
        (f"spare_{tag}_nand2 input B floating", take_pin(pipe, f"spare_{tag}_nand2", "B"), "partition", "spare inputs off their ties"),
    ]
    top_tag = re.search(r"^\s*-\s+spare_(c\d+r\d+)_inv\s", top, re.M)[1]
    cases.append((f"top spare_{top_tag}_inv in a partition halo", move_cell(top, f"spare_{top_tag}_inv", *in_halo(top)),
                  "top", "spares in blocks and halos"))

    # port buffers: the released changed top, which has only the flow's own
    # port buffers, placed by global placement; a buffer of B0 moved 150 um
    # east of its place; a buffer left movable; a second load on a port
    cases.append(("released changed top", Path(arguments.released_top_def).read_text(), "top", "port buffer farthest from its pin"))
    buffer = "port_buffer_frag_data_0"
    x, y = cell_place(top, buffer)
    cases.append((f"{buffer} moved 150 um east", move_cell(top, buffer, x + 150000, y), "top", "port buffer farthest from its pin"))
    cases.append((f"{buffer} placed, not fixed", unfix_cell(top, buffer), "top", "port buffers fixed"))
    cases.append((f"spare_{top_tag}_inv A on port frag_valid",
                  put_pin(take_pin(top, f"spare_{top_tag}_inv", "A"), "frag_valid", f"spare_{top_tag}_inv", "A"), "top", "port buffers"))

    for label, text, level, row in cases:
        path = folder / (re.sub(r"\W+", "_", label) + ".def")
        path.write_text(text)
        bad = check(*((path, None) if level == "partition" else (None, path)))
        added = [line for line in failing_rows(bad) if line not in failing_rows(good)]
        print(f"{label}:")
        print("\n".join(added))
        if bad.returncode == 0 or not any(f"{level:9}  {row}" in line for line in added):
            print(f"the check did not fail on {label}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="folder for the bad inputs, else a temporary one")
    parser.add_argument("--spares", action="store_true", help="also the spare cases on revision B0's layouts")
    parser.add_argument("--pipe-def", default=ROOT / "build/tmu_pipe_b0/gpl.def")
    parser.add_argument("--top-def", default=ROOT / "build/loach_tmu_b0/place.def")
    parser.add_argument("--pipe-lef", default=ROOT / "build/tmu_pipe_b0/tmu_pipe.lef")
    parser.add_argument("--released-top-def", default=ROOT / "build/loach_tmu/place.def",
                        help="the released changed top as placed, whose layout is the released top's")
    arguments = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(arguments.work or scratch)
        folder.mkdir(parents=True, exist_ok=True)

        # a 1010 x 780 um partition, 1.29:1 (DR-4)
        config = (ROOT / "flow/tmu_pipe/config.mk").read_text()
        config = re.sub(r"^(export\s+DIE_AREA\s*=).*$", r"\1 0 0 1010.0 780.0", config, flags=re.M)
        (folder / "wide.mk").write_text(config)
        result = subprocess.run([sys.executable, str(CHECK), "--pipe-config", folder / "wide.mk"], capture_output=True, text=True)
        rows = failing_rows(result)
        print("outline 1010 x 780 um:")
        print("\n".join(rows))
        if result.returncode == 0 or not any("aspect ratio" in row for row in rows):
            print("the check passed a partition of 1.29:1")
            failures += 1

        # one pin moved from the east edge to the north edge
        (folder / "good.def").write_text(partition_def())
        (folder / "bad.def").write_text(partition_def(pin_on_north=True))
        good = subprocess.run([sys.executable, str(CHECK), "--pipe-def", folder / "good.def"], capture_output=True, text=True)
        bad = subprocess.run([sys.executable, str(CHECK), "--pipe-def", folder / "bad.def"], capture_output=True, text=True)
        added = [row for row in failing_rows(bad) if row not in failing_rows(good)]
        print("pin frag_valid on the north edge:")
        print("\n".join(added))
        if bad.returncode == 0 or len(added) != 1 or "signal pins on the east edge" not in added[0]:
            print("the check did not fail on exactly the pin rule")
            failures += 1

        # bank 1 turned to R0, its pins facing bank 2 rather than bank 0
        (folder / "turned.def").write_text(partition_def(bank_turned=True))
        turned = subprocess.run([sys.executable, str(CHECK), "--pipe-def", folder / "turned.def"], capture_output=True, text=True)
        added = [row for row in failing_rows(turned) if row not in failing_rows(good)]
        print("bank 1 turned to R0:")
        print("\n".join(added))
        if turned.returncode == 0 or not any("bank1 orientation" in row for row in added):
            print("the check passed a bank that faces away from its pair")
            failures += 1

        if arguments.spares:
            failures += spare_cases(arguments, folder)

    print("floorplan check test: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
