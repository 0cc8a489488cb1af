#!/usr/bin/env python3
"""The floorplan check on derivative D's levels at global placement and on copies with one spare fault each."""

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/check_floorplan.py"
PIPE_CONFIG = ROOT / "flow/tmu_pipe_d/config.mk"
TOP_CONFIG = ROOT / "flow/loach_tmu_d/config.mk"

sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

spec = importlib.util.spec_from_file_location("floorplan_cases", Path(__file__).with_name("run.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)


def failing_rows(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def check(pipe_config, pipe_def=None, top_def=None, pipe_lef=None):
    command = [sys.executable, str(CHECK), "--bank-rows", "--pipe-config", str(pipe_config), "--top-config", str(TOP_CONFIG)]
    command += ["--pipe-def", str(pipe_def)] if pipe_def else []
    command += ["--top-def", str(top_def), "--pipe-lef", str(pipe_lef)] if top_def else []
    return subprocess.run(command, capture_output=True, text=True)


def clusters_of(text):
    found = {}
    for tag, role in re.findall(r"^\s*-\s+spare_(c\d+r\d+)_([a-z0-9]+)\s", text[:text.index("\nEND COMPONENTS")], re.M):
        found.setdefault(tag, set()).add(role)
    return found


def clock_pins(text, port):
    """Instance pins on the net of a port, or on the core side of the port's buffer."""
    net = cases.net_with(text, "PIN", port)[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
    buffers = [inst for inst, pin in pins if inst.startswith("port_buffer_") and pin == "A"]
    if len(pins) == 2 and buffers:
        net = cases.net_with(text, buffers[0], "X")[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
    return pins


def masters_of(text):
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", text[:text.index("\nEND COMPONENTS")], re.M))


def places_of(text):
    found = re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[:text.index("\nEND COMPONENTS")], re.M)
    return {name: (int(x), int(y)) for name, x, y in found}


def rename(text, old, new):
    return re.sub(rf"(?<=\s){re.escape(old)}(?=\s)", new, text)


def pipe_cases(pipe_def, folder):
    text = Path(pipe_def).read_text()
    settings = check_floorplan.read_settings(PIPE_CONFIG)
    spares = check_floorplan.spare_settings(settings)
    if not spares or not spares["grid"] or not spares["free_flops"]:
        raise SystemExit(f"d spares test: FAIL {PIPE_CONFIG} sets no grid of SPARE_COLUMNS or no SPARE_FREE_FLOPS")
    columns, band_rows, end_rows = spares["grid"]
    clusters = clusters_of(text)
    listed = [name for name in check_floorplan.read_free_flops(spares["free_flops"]) if f"\n    - {name} " in text]
    unlisted = sorted(f"spare_{tag}_flop" for tag in clusters if f"spare_{tag}_flop" not in listed)
    if not listed or not unlisted:
        raise SystemExit(f"d spares test: FAIL {pipe_def} has {len(listed)} listed and {len(unlisted)} unlisted spare flops")
    found = []

    # a band tile, the middle column and row, without its cluster
    band = f"c{columns // 2:02d}r{end_rows + band_rows // 2:02d}"
    found.append((f"band tile {band} without its cluster", PIPE_CONFIG, cases.drop_cells(text, re.escape(f"spare_{band}_") + r"[a-z0-9]+"),
                  "spare clusters"))

    # A logic cell in the core's south-east corner, and the end strip's
    # lowest cluster raised within its tile until that corner lies 85 um
    # from it. No cell of the tile lies farther from the cluster than the
    # corner.
    end = f"c{columns - 1:02d}r00"
    if end not in clusters:
        raise SystemExit(f"d spares test: FAIL {pipe_def} has no cluster {end} in the end strip")
    layout = check_floorplan.read_def(pipe_def)
    masters = check_floorplan.read_lef_sizes(check_floorplan.KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    middle = check_floorplan.cluster_centres(layout["components"], masters, {end: {role: f"spare_{end}_{role}" for role in clusters[end]}})[end]
    cell = next(name for name, master in masters_of(text).items() if master == "sg13g2_nand2_1" and not name.startswith("spare_"))
    width, height, _ = masters["sg13g2_nand2_1"]
    core = check_floorplan.core_of(settings["CORE_AREA"])
    corner = (core[2] - width / 2, core[1] + height / 2)
    rise = ((85.0 ** 2 - (corner[0] - middle[0]) ** 2) ** 0.5 - (middle[1] - corner[1])) * 1000
    if rise <= 0:
        raise SystemExit(f"d spares test: FAIL the corner of {pipe_def} lies 85 um or more from cluster {end} already")
    raised = cases.move_cell(text, cell, round((core[2] - width) * 1000), round(core[1] * 1000))
    for role in clusters[end]:
        x, y = cases.cell_place(raised, f"spare_{end}_{role}")
        raised = cases.move_cell(raised, f"spare_{end}_{role}", x, y + round(rise))
    found.append((f"{cell} in the core's corner, 85 um from cluster {end} raised {rise / 1000:.1f} um in its tile", PIPE_CONFIG,
                  raised, "logic cell farthest from a cluster"))

    # a listed flop on the branch of an unlisted one's gate, and an unlisted
    # flop on the clock port's net
    gate_net = cases.net_with(text, unlisted[0], "CLK")[0]
    clock_net = cases.net_with(text, "PIN", spares["clock"])[0]
    found.append((f"{listed[0]} of SPARE_FREE_FLOPS behind a gate", PIPE_CONFIG,
                  cases.put_pin(cases.take_pin(text, listed[0], "CLK"), gate_net, listed[0], "CLK"), "spare flop clocks"))
    found.append((f"{unlisted[0]} on the free clock", PIPE_CONFIG,
                  cases.put_pin(cases.take_pin(text, unlisted[0], "CLK"), clock_net, unlisted[0], "CLK"), "spare flop clocks"))

    # a name in the list that is a spare but no flop
    stranger = f"spare_{band}_inv"
    names = folder / "free_flops.txt"
    names.write_text(spares["free_flops"].read_text() + stranger + "\n")
    config = folder / "stranger.mk"
    config.write_text(f"include {PIPE_CONFIG}\nexport SPARE_FREE_FLOPS = {names}\n")
    found.append((f"{stranger} in SPARE_FREE_FLOPS", config, text, "spare flop clocks"))
    return found


def top_cases(top_def):
    text = Path(top_def).read_text()
    clusters = clusters_of(text)
    held = sorted(tag for tag, roles in clusters.items() if "flop3" in roles)
    bare = sorted(tag for tag, roles in clusters.items() if not roles & {"flop", "flop2", "flop3"})
    if not held or not bare:
        raise SystemExit(f"d spares test: FAIL {top_def} has {len(held)} clusters with three flops and {len(bare)} without")
    found = [(f"cluster {held[0]} with two flops", rename(text, f"spare_{held[0]}_flop3", "u_moved_flop"), "spare cluster contents")]

    # the registers within 150 um of a cluster with flops moved into u_pipe0,
    # which leaves the cluster far from every register
    masters, places = masters_of(text), places_of(text)
    x, y = places[f"spare_{held[-1]}_inv"]
    block = places["u_pipe0"]
    far = text
    for name, master in masters.items():
        if re.match(r"sg13g2_s?dfrbp", master) and not name.startswith("spare_") and name in places:
            px, py = places[name]
            if abs(px - x) < 150000 and abs(py - y) < 150000:
                far = cases.move_cell(far, name, block[0] + 400000, block[1] + 400000)
    found.append((f"cluster {held[-1]} with flops, its registers moved away", far, "spare flops by reach of the clock pins"))

    # a register of the free clock moved onto a cluster without flops
    register = next(inst for inst, pin in clock_pins(text, "clk")
                    if pin == "CLK" and re.match(r"sg13g2_s?dfrbp", masters.get(inst, "")) and not inst.startswith("spare_"))
    x, y = places[f"spare_{bare[0]}_inv"]
    found.append((f"{register} beside cluster {bare[0]}, which has no flops", cases.move_cell(text, register, x, y + 7560),
                  "spare flops by reach of the clock pins"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", help="folder for the bad inputs, else a temporary one")
    parser.add_argument("--pipe-def", default=ROOT / "build/tmu_pipe_d/gpl.def")
    parser.add_argument("--top-def", default=ROOT / "build/loach_tmu_d/gpl.def")
    parser.add_argument("--pipe-lef", default=ROOT / "build/tmu_pipe_d/tmu_pipe.lef")
    arguments = parser.parse_args()
    for path in (arguments.pipe_def, arguments.top_def, arguments.pipe_lef):
        if not Path(path).exists():
            print(f"d spares test: FAIL {path} is missing")
            return 1
    tiles = check_floorplan.tile_report(arguments.pipe_def)
    if tiles is None:
        print(f"d spares test: FAIL no spare_tiles.rpt of the run of {arguments.pipe_def}")
        return 1

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(arguments.work or scratch)
        folder.mkdir(parents=True, exist_ok=True)

        # the partition beside its run's tile report, as the flow left it
        written = folder / "pipe/reports/ihp-sg13g2/tmu_pipe/base/spare_tiles.rpt"
        written.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(tiles, written)
        shutil.copy(arguments.pipe_def, folder / "pipe/gpl.def")
        good_pipe = check(PIPE_CONFIG, pipe_def=folder / "pipe/gpl.def")
        good_top = check(PIPE_CONFIG, top_def=arguments.top_def, pipe_lef=arguments.pipe_lef)
        print("D's levels as placed:")
        print("\n".join(line for line in (good_pipe.stdout + good_top.stdout).splitlines() if re.search(r"spare|cluster", line)))
        spare_faults = [line for line in failing_rows(good_pipe) + failing_rows(good_top)
                        if re.search(r"spare|cluster", line) and "utilization" not in line]
        tile_row = [line for line in good_pipe.stdout.splitlines() if "spare tile edges" in line]
        if spare_faults or not tile_row or not tile_row[0].startswith("pass"):
            print("\n".join(spare_faults or tile_row or ["no spare tile edges row"]))
            print("the check failed the spares of D's levels as placed")
            failures += 1

        # one tile edge 1 um off the flow's report
        edges = tiles.read_text()
        shifted = re.sub(r"^(rows \S+ )(\S+)", lambda found: f"{found[1]}{float(found[2]) + 1:g}", edges, count=1, flags=re.M)
        moved = folder / "edge/reports/ihp-sg13g2/tmu_pipe/base/spare_tiles.rpt"
        moved.parent.mkdir(parents=True, exist_ok=True)
        moved.write_text(shifted)
        shutil.copy(arguments.pipe_def, folder / "edge/gpl.def")
        runs = [("tile edge 1 um off the flow's report", check(PIPE_CONFIG, pipe_def=folder / "edge/gpl.def"), good_pipe,
                 "partition", "spare tile edges")]

        for label, config, text, row in pipe_cases(arguments.pipe_def, folder):
            path = folder / (re.sub(r"\W+", "_", label) + ".def")
            path.write_text(text)
            runs.append((label, check(config, pipe_def=path), good_pipe, "partition", row))
        for label, text, row in top_cases(arguments.top_def):
            path = folder / (re.sub(r"\W+", "_", label) + ".def")
            path.write_text(text)
            runs.append((label, check(PIPE_CONFIG, top_def=path, pipe_lef=arguments.pipe_lef), good_top, "top", row))

        for label, bad, good, level, row in runs:
            added = [line for line in failing_rows(bad) if line not in failing_rows(good)]
            print(f"{label}:")
            print("\n".join(added))
            if bad.returncode == 0 or not any(f"{level:9}  {row}" in line for line in added):
                print(f"the check did not fail on {label}")
                failures += 1

    print("d spares test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
