#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, METAL1_TEXT, VIA1, METAL2, VIA2 = (8, 0), (8, 25), (19, 0), (10, 0), (29, 0)
METAL3, VIA3, METAL4, VIA4, METAL5 = (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)
ACTIV_LABEL, TOPVIA1, TOPMETAL1 = (1, 1), (125, 0), (126, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Box(left, bottom, right, top))


def base():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    part = layout.create_cell("part")
    via = layout.create_cell("via12")

    box(via, METAL1, -200, -200, 200, 200)
    box(via, VIA1, -95, -95, 95, 95)
    box(via, METAL2, -200, -200, 200, 200)

    # a gate with its contacts and a little routing up to TopMetal1
    box(part, ACTIV, 0, 0, 4000, 2000)
    box(part, GATPOLY, 1900, -500, 2100, 2500)
    box(part, CONT, 500, 900, 660, 1060)
    box(part, CONT, 3340, 900, 3500, 1060)
    box(part, METAL1, 300, 700, 900, 1300)
    box(part, METAL1, 3100, 700, 3700, 1300)
    part.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("a", db.Trans(600, 1000)))
    part.shapes(layout.layer(*ACTIV_LABEL)).insert(db.Text("diff", db.Trans(200, 200)))
    part.insert(db.CellInstArray(via.cell_index(), db.Trans(600, 1000)))
    box(part, METAL2, 400, 800, 800, 6000)
    box(part, VIA2, 505, 5505, 695, 5695)
    box(part, METAL3, 300, 5300, 8000, 5900)
    box(part, VIA3, 7505, 5505, 7695, 5695)
    box(part, METAL4, 7300, 5300, 7900, 9000)
    box(part, VIA4, 7505, 8505, 7695, 8695)
    box(part, METAL5, 7300, 8300, 12000, 8900)
    box(part, TOPVIA1, 11000, 8400, 11420, 8820)
    box(part, TOPMETAL1, 10500, 7900, 12500, 10000)

    top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(db.Trans.M0, db.Vector(20000, 30000))))
    box(top, METAL3, 0, 20000, 20000, 20600)
    box(top, TOPMETAL1, 0, 25000, 20000, 27000)
    return layout


def metal_only(layout):
    part = layout.cell("part")
    box(part, METAL2, 3200, 800, 3600, 4000)
    box(part, VIA2, 3305, 3505, 3495, 3695)
    box(part, METAL3, 3200, 3400, 5000, 3800)


def via_placed(layout):
    part = layout.cell("part")
    part.insert(db.CellInstArray(layout.cell("via12").cell_index(), db.Trans(3400, 1000)))
    box(part, METAL2, 3200, 800, 3600, 4000)


def move_shape(layer, old, new):
    def edit(layout):
        shapes = layout.cell("part").shapes(layout.layer(*layer))
        for shape in shapes.each():
            if shape.box == db.Box(*old):
                shape.box = db.Box(*new)
                return
        raise SystemExit(f"WRONG case: no shape {old} on {layer}")
    return edit


def remove_shape(layer, old):
    def edit(layout):
        shapes = layout.cell("part").shapes(layout.layer(*layer))
        for shape in shapes.each():
            if shape.box == db.Box(*old):
                shapes.erase(shape)
                return
        raise SystemExit(f"WRONG case: no shape {old} on {layer}")
    return edit


def gatpoly_added(layout):
    box(layout.cell("part"), GATPOLY, 2900, -500, 3000, 2500)


def activ_label_moved(layout):
    shapes = layout.cell("part").shapes(layout.layer(*ACTIV_LABEL))
    shapes.clear()
    shapes.insert(db.Text("diff", db.Trans(300, 200)))


def instance_moved(layout):
    top = layout.cell("chip")
    for instance in top.each_inst():
        if instance.trans.disp == db.Vector(20000, 30000):
            instance.transform(db.Trans(db.Vector(0, 400)))
            return
    raise SystemExit("WRONG case: no instance at 20000,30000")


def cell_added(layout):
    spare = layout.create_cell("spare")
    box(spare, ACTIV, 0, 0, 1000, 2000)
    box(spare, GATPOLY, 400, -500, 600, 2500)
    box(spare, METAL1, 0, 0, 1000, 300)
    layout.cell("chip").insert(db.CellInstArray(spare.cell_index(), db.Trans(15000, 0)))


def instance_doubled(layout):
    layout.cell("chip").insert(db.CellInstArray(layout.cell("part").cell_index(), db.Trans(0, 0)))


# name: edit of the after layout, extra arguments, exit code, layers that
# must differ (None where the script stops before comparing), text expected
CASES = {
    "metal_only": (metal_only, [], 0, {METAL2, VIA2, METAL3}, "PASS"),
    "via_placed": (via_placed, [], 0, {VIA1, METAL2}, "PASS"),
    "doubled_instance": (instance_doubled, ["--allow-none"], 0, set(), "PASS: no layer differs"),
    "activ_moved": (move_shape(ACTIV, (0, 0, 4000, 2000), (0, 100, 4000, 2100)), [], 1, {ACTIV}, "Activ.drawing 1/0"),
    "gatpoly_added": (gatpoly_added, [], 1, {GATPOLY}, "GatPoly.drawing 5/0"),
    "cont_removed": (remove_shape(CONT, (3340, 900, 3500, 1060)), [], 1, {CONT}, "Cont.drawing 6/0"),
    "topmetal1_changed": (move_shape(TOPMETAL1, (10500, 7900, 12500, 10000), (10500, 7900, 12600, 10000)), [], 1,
                          {TOPMETAL1}, "TopMetal1.drawing 126/0"),
    "activ_label_moved": (activ_label_moved, [], 1, {ACTIV_LABEL}, "Activ.label 1/1"),
    "instance_moved": (instance_moved, [], 1,
                       {ACTIV, GATPOLY, CONT, METAL1, METAL1_TEXT, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4,
                        METAL5, ACTIV_LABEL, TOPVIA1, TOPMETAL1}, "FAIL: base or held layers differ"),
    "cell_added": (cell_added, [], 1, {ACTIV, GATPOLY, METAL1}, "FAIL: base or held layers differ"),
    "no_change": (None, [], 1, set(), "FAIL: no layer differs"),
    "unreadable": ("unreadable", [], 2, None, "unreadable"),
    "missing_file": ("missing", [], 2, None, "no such file"),
    "missing_top": (None, ["--top", "loach_tmu"], 2, None, "no cell loach_tmu"),
    "other_layer_table": (metal_only, ["--layer-names", "{folder}/shifted.lyp"], 2, None, "names 8/0 Metal2.drawing"),
}

# a layer table with the metals one step off, which the script must refuse
SHIFTED = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
""" + "".join(f" <properties><name>{name}.drawing</name><source>{number}/0</source></properties>\n" for name, number in (
    ("Metal2", 8), ("Via1", 19), ("Metal3", 10), ("Via2", 29), ("Metal4", 30), ("Via3", 49), ("Metal5", 50),
    ("Via4", 66), ("TopMetal1", 67))) + "</layer-properties>\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/revb/tests/mask_list")
    args = parser.parse_args()
    folder = pathlib.Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    before = folder / "before.gds"
    base().write(str(before))
    (folder / "shifted.lyp").write_text(SHIFTED)

    results = []
    for name, (edit, extra, code, layers, expect) in CASES.items():
        after = folder / f"{name}.gds"
        if after.exists():
            after.unlink()
        if edit == "unreadable":
            after.write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"not a stream file\n" * 8)
        elif edit != "missing":
            layout = base()
            if edit:
                edit(layout)
            layout.write(str(after))

        command = [sys.executable, str(ROOT / "scripts/mask_list.py"), "--before", str(before), "--after", str(after),
                   "--top", "chip", "--report", str(folder / f"{name}.txt")] + [item.format(folder=folder) for item in extra]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        found = {tuple(int(number) for number in pair)
                 for pair in re.findall(r"^mask_list: \S+ (\d+)/(\d+) differs", result.stdout, re.M)}
        good = result.returncode == code and expect in output
        if code:
            good = good and "PASS" not in output
        if layers is not None:
            good = good and found == layers
        verdict = [line for line in output.splitlines() if "PASS" in line or "FAIL" in line or "ERROR" in line]
        print(f"{'ok' if good else 'WRONG':5} {'pass' if code == 0 else 'fail'} {name}: exit {result.returncode}, "
              f"{verdict[-1] if verdict else 'no verdict'}")
        if not good:
            print(f"  expected exit {code}, layers {sorted(layers) if layers is not None else '-'}, found {sorted(found)}")
            print(output)
        results.append(good)

    print(f"mask list test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
