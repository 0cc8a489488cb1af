#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# layer numbers that a metal-only change may touch, every datatype
ALLOWED = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Error(Exception):
    pass


def layer_names(path):
    names = {}
    if path and os.path.isfile(path):
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            if name and source and "/" in source:
                layer, datatype = source.split("@")[0].split("/")
                names[(int(layer), int(datatype))] = name

        # the numbers above against the kit's own table
        for number, metal in ALLOWED.items():
            if names.get((number, 0)) != f"{metal}.drawing":
                raise Error(f"{path} names {number}/0 {names.get((number, 0))}, not {metal}.drawing")

    # without the kit the allowed layers still get their names
    for number, metal in ALLOWED.items():
        names.setdefault((number, 0), f"{metal}.drawing")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        raise Error(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Error(f"{path}: unreadable ({str(error).splitlines()[0]})")
    top = layout.cell(top_name)
    if top is None:
        raise Error(f"{path}: no cell {top_name}")
    return layout, top


def cells_under(layout, top):
    indexes = set(top.called_cells()) | {top.cell_index()}
    return {layout.cell(index).name: layout.cell(index) for index in indexes}


def texts_of(source):
    return {(text.string, str(text.trans)) for text in db.Texts(source).each()}


def instance_key(instance, names):
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (names[instance.cell_index], str(instance.cplx_trans), array)


def instances_of(cell, names):
    groups = defaultdict(list)
    for instance in cell.each_inst():
        groups[instance_key(instance, names)].append(instance)
    return groups


def flat(layout, cell, index, region, overlapping=True):
    return db.RecursiveShapeIterator(layout, cell, index, region, overlapping)


def text_marks(texts):
    marks = db.Region()
    for _, trans in texts:
        x, y = trans.split()[-1].split(",")
        marks.insert(db.Box(int(x) - 1, int(y) - 1, int(x) + 1, int(y) + 1))
    return marks


def compare_cell(name, before, after, pair, scratch, layers, dbu):
    # The own shapes and the instances in one list only give the places where
    # the cell can differ, and the XOR is taken of its flat content there, so
    # that geometry covered by other shapes (a duplicated instance, a pin
    # shape over drawing metal) is no difference.
    found = []
    for key, (index_before, index_after) in layers.items():
        own_before = pair[0].shapes(index_before)
        own_after = pair[1].shapes(index_after)
        moved = scratch and not (scratch[0].bbox_per_layer(index_before).empty()
                                 and scratch[1].bbox_per_layer(index_after).empty())
        if own_before.is_empty() and own_after.is_empty() and not moved:
            continue

        places = db.Region(own_before) ^ db.Region(own_after)
        texts = texts_of(own_before) ^ texts_of(own_after)
        sources = ["shapes"] if texts or not places.is_empty() else []
        if moved:
            removed = scratch[0].begin_shapes_rec(index_before)
            added = scratch[1].begin_shapes_rec(index_after)
            moved_places = db.Region(removed) ^ db.Region(added)
            moved_texts = texts_of(removed) ^ texts_of(added)
            if moved_texts or not moved_places.is_empty():
                sources.append("instances")
            places += moved_places
            texts |= moved_texts

        xor = db.Region()
        if not places.is_empty():
            places.merge()
            xor = (db.Region(flat(before, pair[0], index_before, places))
                   ^ db.Region(flat(after, pair[1], index_after, places))) & places
        if texts:
            marks = text_marks(texts)
            texts &= (texts_of(flat(before, pair[0], index_before, marks, False))
                      ^ texts_of(flat(after, pair[1], index_after, marks, False)))
        if xor.is_empty() and not texts:
            continue

        found.append({"layer": key, "cell": name, "source": "+".join(sources),
                      "area": xor.area() * dbu * dbu, "polygons": xor.count(), "texts": len(texts)})
    return found


def compare(args):
    started = time.time()
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Error(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu
    print(f"mask_list: read both layouts in {time.time() - started:.1f} s")

    # layers by number in both layouts, empty where one has none
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = {key: (before.layer(*key), after.layer(*key)) for key in keys}

    before_cells = cells_under(before, before_top)
    after_cells = cells_under(after, after_top)
    common = sorted(set(before_cells) & set(after_cells))
    before_names = {cell.cell_index(): cell.name for cell in before.each_cell()}
    after_names = {cell.cell_index(): cell.name for cell in after.each_cell()}

    # Instances that are in one list only are placed in a scratch cell on
    # each side, so that a via placed by the router counts as metal and a
    # moved standard cell as its base layers.
    details = []
    instance_changes = []
    for name in common:
        pair = (before_cells[name], after_cells[name])
        groups_before = instances_of(pair[0], before_names)
        groups_after = instances_of(pair[1], after_names)
        counts_before = Counter({key: len(group) for key, group in groups_before.items()})
        counts_after = Counter({key: len(group) for key, group in groups_after.items()})
        removed = counts_before - counts_after
        added = counts_after - counts_before

        scratch = None
        if removed or added:
            scratch = (before.create_cell(f"{name}$removed"), after.create_cell(f"{name}$added"))
            for key, count in removed.items():
                for instance in groups_before[key][:count]:
                    scratch[0].insert(instance.cell_inst)
            for key, count in added.items():
                for instance in groups_after[key][:count]:
                    scratch[1].insert(instance.cell_inst)

        found = compare_cell(name, before, after, pair, scratch, layers, dbu)
        details += found

        if scratch:
            before.delete_cell(scratch[0].cell_index())
            after.delete_cell(scratch[1].cell_index())
            masters = Counter()
            for key, count in list(removed.items()) + list(added.items()):
                masters[key[0]] += count
            instance_changes.append({
                "cell": name, "removed": sum(removed.values()), "added": sum(added.values()),
                "masters": dict(masters.most_common()),
                "layers": [item["layer"] for item in found if "instances" in item["source"]],
            })
    print(f"mask_list: compared {len(common)} cells in both layouts in {time.time() - started:.1f} s")

    return {
        "details": details, "instance_changes": instance_changes,
        "only_before": sorted(set(before_cells) - set(after_cells)),
        "only_after": sorted(set(after_cells) - set(before_cells)),
        "seconds": time.time() - started,
    }


def label(key, names):
    if key in names:
        return names[key]
    if (key[0], 0) in names:
        return names[(key[0], 0)].split(".")[0] + f".{key[1]}"
    return "unnamed"


def summary(result, names, allow_none):
    layers = {}
    for detail in result["details"]:
        key = detail["layer"]
        row = layers.setdefault(key, {
            "layer": f"{key[0]}/{key[1]}", "name": label(key, names), "allowed": key[0] in ALLOWED,
            "area": 0.0, "polygons": 0, "texts": 0, "cells": [],
        })
        row["area"] += detail["area"]
        row["polygons"] += detail["polygons"]
        row["texts"] += detail["texts"]
        if detail["cell"] not in row["cells"]:
            row["cells"].append(detail["cell"])

    held = [row for row in layers.values() if not row["allowed"]]
    if held:
        verdict = "FAIL: base or held layers differ: " + ", ".join(f"{row['name']} {row['layer']}" for row in held)
    elif not layers:
        verdict = "PASS: no layer differs" if allow_none else "FAIL: no layer differs"
    else:
        verdict = f"PASS: {len(layers)} layers differ, all of them metal or via layers from Metal1 to Metal5"
    return [layers[key] for key in sorted(layers)], verdict


def write_report(path, args, result, rows, verdict, names):
    lines = [
        f"before  {args.before}",
        f"after   {args.after}",
        f"top     {args.top}",
        f"time    {result['seconds']:.1f} s",
        verdict,
        "",
        f"{'layer':22} {'number':8} {'xor um2':>14} {'polygons':>9} {'texts':>6}  {'allowed':8} cells",
    ]
    for row in rows:
        lines.append(f"{row['name']:22} {row['layer']:8} {row['area']:14.3f} {row['polygons']:9d} {row['texts']:6d}  "
                     f"{'yes' if row['allowed'] else 'no':8} {' '.join(row['cells'])}")
    if not rows:
        lines.append("no layer differs")

    if result["details"]:
        lines += ["", "differences by cell", f"{'layer':22} {'number':8} {'cell':40} {'from':17} {'xor um2':>14} "
                  f"{'polygons':>9} {'texts':>6}"]
        for detail in sorted(result["details"], key=lambda item: (item["layer"], item["cell"])):
            key = detail["layer"]
            lines.append(f"{label(key, names):22} {f'{key[0]}/{key[1]}':8} {detail['cell']:40} {detail['source']:17} "
                         f"{detail['area']:14.3f} {detail['polygons']:9d} {detail['texts']:6d}")

    if result["instance_changes"]:
        lines += ["", "instance lists that differ",
                  f"{'cell':40} {'removed':>8} {'added':>8}  layers that differ"]
        for change in result["instance_changes"]:
            moved = " ".join(f"{key[0]}/{key[1]}" for key in change["layers"]) or "none"
            lines.append(f"{change['cell']:40} {change['removed']:8d} {change['added']:8d}  {moved}")
            masters = list(change["masters"].items())
            shown = ", ".join(f"{master} {count}" for master, count in masters[:8])
            lines.append(f"  masters: {shown}{f' and {len(masters) - 8} more' if len(masters) > 8 else ''}")

    for side, key in (("before", "only_before"), ("after", "only_after")):
        if result[key]:
            lines += ["", f"cells only in the {side} layout"] + result[key]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="changed masks between two merged GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json")
    parser.add_argument("--allow-none", action="store_true", help="pass when no layer differs")
    parser.add_argument("--layer-names", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS),
                        help="the kit's layer properties, for the layer names")
    args = parser.parse_args()

    # a stale report must not stand for this run
    for path in (args.report, args.json):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        names = layer_names(args.layer_names)
        result = compare(args)
        rows, verdict = summary(result, names, args.allow_none)
        write_report(args.report, args, result, rows, verdict, names)
        if args.json:
            record = {
                "before": args.before, "after": args.after, "top": args.top, "verdict": verdict,
                "layers": rows, "instance_changes": result["instance_changes"],
                "details": [{**detail, "layer": f"{detail['layer'][0]}/{detail['layer'][1]}"} for detail in result["details"]],
                "only_before": result["only_before"], "only_after": result["only_after"], "seconds": result["seconds"],
            }
            for change in record["instance_changes"]:
                change["layers"] = [f"{key[0]}/{key[1]}" for key in change["layers"]]
            with open(args.json, "w") as handle:
                json.dump(record, handle, indent=1)
    except Error as error:
        print(f"mask_list: ERROR {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"mask_list: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    for row in rows:
        print(f"mask_list: {row['name']} {row['layer']} differs in {' '.join(row['cells'])}, "
              f"{row['area']:.3f} um2, allowed {'yes' if row['allowed'] else 'no'}")
    print(f"mask_list: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
