#!/usr/bin/env python3
"""Outline of derivative D's partition from its synthesized area.

usage: outline.py FIGURES SRAM_LEF LIBERTY

FIGURES is the figures file that synthesis writes beside the netlist.
The chosen DIE_AREA and CORE_AREA go into flow/tmu_pipe_d/config.mk by hand.
"""

import math
import re
import sys

SITE = 0.48
ROW = 3.78
MARGIN_X = 10 * SITE
MARGIN_Y = ROW
BANKS = 4
HALO = 10.0
PIN_HALO = 40.0
MAX_ASPECT = 1.1
# near square, with room under the aspect limit for a later change
ASPECT = 1.05
# growth from the scan netlist to the routed cells, spares included,
# measured on revision C's partition (249,641 um2 over 213,460 um2)
TREE_AND_REPAIR = 0.17
# two points over the floor, in case the growth falls short of the measured one
TARGET = 0.58
FLOOR = 0.56
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_figures(path):
    figures = {}
    flops = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "flops":
                flops[words[1]] = int(words[2])
            else:
                figures[words[0]] = float(words[1])
    if "cell_area_um2" not in figures or not flops:
        raise SystemExit(f"outline: {path} gives no cell area or no flops")
    return figures, flops


def sram_size(path):
    text = open(path).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def cell_areas(path):
    text = open(path).read()
    pattern = r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)'
    return {name: float(area) for name, area in re.findall(pattern, text)}


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    figures, flops = read_figures(sys.argv[1])
    sram_width, sram_height = sram_size(sys.argv[2])
    areas = cell_areas(sys.argv[3])

    synthesized = figures["cell_area_um2"]
    unknown = sorted(master for master in flops if master not in SCAN_TWINS)
    if unknown:
        raise SystemExit(f"outline: no scan twin for {', '.join(unknown)}")
    scan = sum(count * (areas[SCAN_TWINS[master]] - areas[master]) for master, count in flops.items())
    routed = (synthesized + scan) * (1 + TREE_AND_REPAIR)
    srams = BANKS * sram_width * sram_height
    core_for_target = srams + routed / TARGET

    # two banks and two halos in each row, and two pin halos between the rows
    width_floor = up(sram_width + HALO, SITE) + sram_width + HALO
    height_floor = 2 * sram_height + 2 * PIN_HALO
    core_width = up(max(width_floor, math.sqrt(core_for_target * ASPECT)), SITE)
    core_height = up(max(height_floor, core_for_target / core_width), ROW)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    free = core_width * core_height - srams
    utilization = routed / free
    east = core_width - width_floor
    band = core_height - 2 * sram_height - 2 * PIN_HALO

    rows = [
        ("Synthesized cell area", f"{synthesized:,.0f} um2"),
        ("Flops", f"{sum(flops.values()):,}"),
        ("Scan flop growth", f"{scan:,.0f} um2"),
        ("Clock tree, repair and spare growth", f"{TREE_AND_REPAIR:.0%}"),
        ("Expected routed cell area", f"{routed:,.0f} um2"),
        ("SRAM area", f"{BANKS} x {sram_width} x {sram_height} = {srams:,.0f} um2"),
        ("Target utilization", f"{TARGET:.0%}"),
        ("Core area for the target", f"{core_for_target:,.0f} um2"),
        ("Core width floor (two banks and halos)", f"{width_floor:.2f} um"),
        ("Core height floor (two rows, pin halos)", f"{height_floor:.2f} um"),
        ("Core", f"{core_width:.2f} x {core_height:.2f} um"),
        ("Die", f"{die_width:.2f} x {die_height:.2f} um"),
        ("Die aspect ratio", f"{die_width / die_height:.3f}"),
        ("Logic east of the bank rows", f"{east:.2f} um"),
        ("Cell band between the pin halos", f"{band:.2f} um"),
        ("Expected utilization", f"{utilization:.1%}"),
    ]
    label = max(len(name) for name, _ in rows)
    value = max(len(text) for _, text in rows)
    rule = "=" * label + "  " + "=" * value
    print(rule)
    for name, text in rows:
        print(f"{name:<{label}}  {text}")
    print(rule)
    print()
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
          f"{die_width - MARGIN_X:.2f} {die_height - MARGIN_Y:.2f}")
    failed = False
    if die_width / die_height > MAX_ASPECT or die_height > die_width:
        print(f"\nThe bank rows set the outline at {die_width / die_height:.3f}:1, outside 1 to {MAX_ASPECT}.")
        failed = True
    if utilization < FLOOR:
        print(f"\nThe bank rows set the outline, and the expected utilization is under {FLOOR:.0%}.")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
