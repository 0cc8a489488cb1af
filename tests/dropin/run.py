#!/usr/bin/env python3
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 20.63 40.32 25.63 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 5.63 40.32 10.63 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  19.58 0 19.78 0.72 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.015900 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.06 0.72 10.26 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.58 0.72 12.78 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39.6 20.06 40.32 20.26 ;
    END
  END q
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 30.24 ;
    LAYER TopMetal2 ;
     RECT  0 0 40.32 30.24 ;
  END
END tiny
END LIBRARY
"""

D1 = """  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.58 0.72 12.78 ;
    END
  END d[1]
"""

SPARE = """  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.1 0.72 15.3 ;
    END
  END spare
"""

# name: edits of the good abstract as (old, new), and the text expected in
# the check's output; a name in PASSES must pass
CASES = {
    "own": ([], "PASS"),
    "pin_order": ([(D1, ""), ("  PIN VDD\n", D1 + "  PIN VDD\n")], "PASS"),
    "other_antenna": ([("ANTENNADIFFAREA 2.015400", "ANTENNADIFFAREA 3.100000")], "antenna figures differ on 1 pins"),
    "moved_pin": ([("RECT  0 10.06 0.72 10.26", "RECT  0 10.54 0.72 10.74")],
                  "pin d[0]: 1 shapes not in the released abstract, first Metal3 (0 10.54 0.72 10.74)"),
    "other_layer": ([("      LAYER Metal3 ;\n        RECT  39.6", "      LAYER Metal4 ;\n        RECT  39.6")],
                    "pin q: 1 shapes not in the released abstract, first Metal4"),
    "missing_pin": ([(D1, "")], "pin d[1] of the released abstract is missing"),
    "extra_pin": ([("  OBS\n", SPARE + "  OBS\n")], "pin spare is not in the released abstract"),
    "renamed_pin": ([("PIN d[1]", "PIN e[1]"), ("END d[1]", "END e[1]")], "pin d[1] of the released abstract is missing"),
    "other_outline": ([("SIZE 40.32 BY 30.24", "SIZE 40.80 BY 30.24")], "SIZE 40.8 BY 30.24, released 40.32 BY 30.24"),
    "other_origin": ([("  SIZE 40.32", "  ORIGIN 0.48 0 ;\n  SIZE 40.32")], "ORIGIN 0.48 0, released 0 0"),
    "other_direction": ([("DIRECTION OUTPUT", "DIRECTION INOUT")], "pin q: DIRECTION INOUT, released OUTPUT"),
    "other_use": ([("USE SIGNAL ;\n    ANTENNAGATEAREA", "USE CLOCK ;\n    ANTENNAGATEAREA")],
                  "pin clk: USE CLOCK, released SIGNAL"),
    "off_grid": ([("RECT  0 10.06 0.72 10.26", "RECT  0 10.0605 0.72 10.2605")], "off the database grid"),
    "moved_strap": ([("RECT  0 20.63 40.32 25.63", "RECT  0 20.64 40.32 25.64")], "pin VDD: 1 shapes"),
    "extra_shape": ([("RECT  39.6 20.06 40.32 20.26 ;\n", "RECT  39.6 20.06 40.32 20.26 ;\n        RECT  39.6 22.58 40.32 22.78 ;\n")],
                    "pin q: 1 shapes not in the released abstract"),
    "open_obstruction": ([("    LAYER Metal3 ;\n     RECT  0 0 40.32 30.24 ;\n", "")],
                         "obstructions: 1 released shapes missing, first Metal3"),
    "several": ([("DIRECTION OUTPUT", "DIRECTION INOUT"), (D1, ""), ("SIZE 40.32 BY", "SIZE 40.80 BY")],
                "FAIL: SIZE 40.8"),
}
PASSES = {"own", "pin_order", "other_antenna"}


def edited(name, edits):
    text = LEF
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"WRONG case {name}: its edit does not apply once: {old.strip()[:40]}")
        text = text.replace(old, new)
    if edits and text == LEF:
        raise SystemExit(f"WRONG case {name} leaves the abstract unchanged")
    return text


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/dropin")
    folder.mkdir(parents=True, exist_ok=True)
    released = folder / "released.lef"
    released.write_text(LEF)

    results = []
    for name, (edits, expect) in CASES.items():
        lef = folder / f"{name}.lef"
        lef.write_text(edited(name, edits))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/check_dropin.py"), "--lef", str(lef),
                                 "--released", str(released), "--macro", "tiny", "--out", str(folder / f"{name}.txt")],
                                capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        if name in PASSES:
            good = result.returncode == 0 and "PASS" in output and expect in output
        else:
            good = result.returncode == 1 and "FAIL" in output and "PASS" not in output and expect in output
        lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "check_dropin"))]
        print(f"{'ok' if good else 'WRONG':5} {'pass' if name in PASSES else 'fail'} {name}: exit {result.returncode}, "
              f"{lines[0] if lines else 'no verdict'}")
        if not good:
            print(output)
        results.append(good)

    print(f"drop-in test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
