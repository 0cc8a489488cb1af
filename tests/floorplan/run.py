#!/usr/bin/env python3
"""The floorplan check must fail on a partition outline, a pin or a bank that breaks its rule."""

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


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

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

    print("floorplan check test: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
