#!/usr/bin/env python3
"""The floorplan check with --bank-rows must pass a partition laid out as derivative D's, and fail where a bank leaves
its row or its place or faces away from the band, where the cells fall under 56% of the core less the banks, where a chain grows
past 600 flops, where the outline passes 1.1:1 and where the level sets other than five chains."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts/check_floorplan.py"
D_CONFIG = ROOT / "flow/tmu_pipe_d/config.mk"

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_SIZE = (416640, 191340)
FLOP = ("sg13g2_sdfrbpq_1", 16800 * 3780)
LOGIC = ("sg13g2_buf_16", 12000 * 3780)
DIE = (940320, 888300)
CORE = (4800, 3780, 935520, 884520)
HALO, PIN_HALO = 10000, 40000
CHAINS, CHAIN_FLOPS = 5, 460
PINS = ["clk", "frag_valid", "frag_ready", "pix_valid", "pix_ready"]

SETTINGS = f"""export DIE_AREA = 0 0 {DIE[0] / 1000:.2f} {DIE[1] / 1000:.2f}
export CORE_AREA = {' '.join(f'{value / 1000:.2f}' for value in CORE)}
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS = 5
export SCAN_MAX_LENGTH = 600
"""


def bank_name(number):
    return f"u_banks.g_bank[{number}].u_sram.u_macro"


def partition_def(banks=None, logic_share=1.0, chains=(CHAIN_FLOPS,) * CHAINS):
    """D's partition: four banks, their halos, pins on the east edge, five stitched chains and enough logic for 58%.
    banks maps a bank number to (x, y, orient) in place of its own place."""
    west, east = CORE[0], CORE[0] + 889 * 480
    north, south = CORE[3] - SRAM_SIZE[1], CORE[1]
    places = {0: (west, north, "N"), 1: (east, north, "N"), 2: (west, south, "FS"), 3: (east, south, "FS")}
    places.update(banks or {})

    components, nets, blockages = [], [], []
    for number, (x, y, orient) in sorted(places.items()):
        components.append(f"- {bank_name(number)} {SRAM} + FIXED ( {x} {y} ) {orient} ;")
        below, above = (PIN_HALO, HALO) if orient == "N" else (HALO, PIN_HALO)
        box = (max(x - HALO, CORE[0]), max(y - below, CORE[1]),
               min(x + SRAM_SIZE[0] + HALO, CORE[2]), min(y + SRAM_SIZE[1] + above, CORE[3]))
        blockages.append("- PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*box))

    band_y = CORE[1] + SRAM_SIZE[1] + PIN_HALO + 10000
    for chain, count in enumerate(chains):
        previous = ("PIN", f"scan_in[{chain}]")
        for index in range(count):
            name = f"flop_{chain}_{index}"
            components.append(f"- {name} {FLOP[0]} + PLACED ( {20000 + 17280 * (index % 40)} {band_y + 3780 * (chain * 12 + index // 40)} ) N ;")
            nets.append(f"- {name}_in ( {previous[0]} {previous[1]} ) ( {name} SCD ) ;")
            previous = (name, "Q")
        nets.append(f"- scan_out_{chain} ( {previous[0]} {previous[1]} ) ( PIN scan_out[{chain}] ) ;")

    core_less_banks = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1]) - 4 * SRAM_SIZE[0] * SRAM_SIZE[1]
    flops = sum(chains) * FLOP[1]
    logic = int(logic_share * max(0, 0.58 * core_less_banks - flops) / LOGIC[1])
    for index in range(logic):
        components.append(f"- logic_{index} {LOGIC[0]} + PLACED ( {500000 + 12000 * (index % 30)} {band_y + 3780 * (index // 30)} ) N ;")

    ports = PINS + [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]
    pins = []
    for index, name in enumerate(ports):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 )"
                    f" + FIXED ( {DIE[0] - 360} {400000 + 1260 * index} ) N ;")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN tmu_pipe ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def failing_rows(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def run(config, layout=None):
    command = [sys.executable, str(CHECK), "--bank-rows", "--pipe-config", str(config)]
    command += ["--pipe-def", str(layout)] if layout else []
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="folder for the inputs, else a temporary one")
    arguments = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(arguments.work or scratch)
        folder.mkdir(parents=True, exist_ok=True)
        config = folder / "rows.mk"
        config.write_text(SETTINGS)

        (folder / "good.def").write_text(partition_def())
        good = run(config, folder / "good.def")
        print("D's partition as planned:")
        print("\n".join(line for line in good.stdout.splitlines() if re.search(r"bank|utilization|chain|row|band", line)))
        if good.returncode != 0:
            print("\n".join(failing_rows(good)))
            print("the check failed D's partition as planned")
            failures += 1

        north = CORE[3] - SRAM_SIZE[1]
        column_y = north - PIN_HALO - PIN_HALO - SRAM_SIZE[1]
        cases = [
            ("bank 1 below bank 0, as in C's column", partition_def(banks={1: (CORE[0], column_y, "FS")}),
             "banks on the north edge, west to east"),
            ("bank 3 in R0, its pins facing the south edge", partition_def(banks={3: (CORE[0] + 889 * 480, CORE[1], "N")}),
             f"{bank_name(3)} orientation"),
            ("north row 20 um off the west edge",
             partition_def(banks={0: (CORE[0] + 20160, north, "N"), 1: (CORE[0] + 889 * 480 + 20160, north, "N")}),
             "north row west side"),
            ("a fifth of the logic taken out", partition_def(logic_share=0.8), "utilization"),
            ("chain 2 with 601 flops", partition_def(chains=(460, 460, 601, 460, 460)), "scan chain 2"),
        ]
        for label, text, row in cases:
            path = folder / (re.sub(r"\W+", "_", label) + ".def")
            path.write_text(text)
            bad = run(config, path)
            added = [line for line in failing_rows(bad) if line not in failing_rows(good)]
            print(f"{label}:")
            print("\n".join(added))
            if bad.returncode == 0 or not any(f"partition  {row}" in line for line in added):
                print(f"the check did not fail on {label}")
                failures += 1

        # settings of D's own configuration with one value changed
        settings = D_CONFIG.read_text()
        for label, pattern, value, row in (
            ("outline 1010 x 880 um", r"^(export\s+DIE_AREA\s*=).*$", r"\1 0 0 1010.40 880.74", "aspect ratio"),
            ("four scan chains", r"^(export\s+SCAN_CHAINS\s*=).*$", r"\1 4", "scan chains setting"),
        ):
            changed, count = re.subn(pattern, value, settings, flags=re.M)
            if count != 1:
                print(f"{D_CONFIG} has no single line for {label}")
                failures += 1
                continue
            path = folder / (re.sub(r"\W+", "_", label) + ".mk")
            path.write_text(changed)
            result = run(path)
            print(f"{label}:")
            print("\n".join(failing_rows(result)))
            if result.returncode == 0 or not any(f"partition  {row}" in line for line in failing_rows(result)):
                print(f"the check did not fail on {label}")
                failures += 1

    print("bank rows check test: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
