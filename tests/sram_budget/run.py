#!/usr/bin/env python3
"""scripts/sram_budget.py on the kit's files, on a small Liberty of known figures, and on copies with one fault each."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "sram_budget.py"
sys.path.insert(0, str(SCRIPT.parent))
import sram_budget  # noqa: E402

D = "RM_IHPSG13_1P_512x32_c2_bm_bist"
C = "RM_IHPSG13_1P_256x32_c2_bm_bist"
OUTPUTS = ("macros.rst", "read_path.rst", "inputs.rst", "power.rst")


def inputs(kit, cells):
    sram = Path(kit) / "sg13g2_sram"
    found = {}
    for label, macro in (("d", D), ("c", C)):
        for corner, suffix in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m55C"), ("typ", "typ_1p20V_25C")):
            found[f"{label}_{corner}"] = sram / "lib" / f"{macro}_{suffix}.lib"
        found[f"{label}_lef"] = sram / "lef" / f"{macro}.lef"
    found["cells_slow"] = Path(cells) / "sg13g2_stdcell_slow_1p08V_125C.lib"
    found["cells_fast"] = Path(cells) / "sg13g2_stdcell_fast_1p32V_m40C.lib"
    found["limits_pipe"] = ROOT / "signoff" / "tmu_pipe_d.limits.toml"
    found["limits_top"] = ROOT / "signoff" / "loach_tmu_d.limits.toml"
    found["sdc"] = ROOT / "constraints" / "tmu_pipe.func.sdc"
    found["power_pipe"] = ROOT / "doc" / "power" / "tmu_pipe.rst"
    found["power_top"] = ROOT / "doc" / "power" / "loach_tmu.rst"
    return found


def command(paths, out):
    return [sys.executable, str(SCRIPT),
            "--sram-d", str(paths["d_slow"]), str(paths["d_fast"]), str(paths["d_typ"]),
            "--sram-c", str(paths["c_slow"]), str(paths["c_fast"]), str(paths["c_typ"]),
            "--lef-d", str(paths["d_lef"]), "--lef-c", str(paths["c_lef"]),
            "--cells", str(paths["cells_slow"]), str(paths["cells_fast"]),
            "--limits", str(paths["limits_pipe"]), str(paths["limits_top"]),
            "--sdc", str(paths["sdc"]),
            "--power", str(paths["power_pipe"]), str(paths["power_top"]),
            "--out", str(out)]


def replace_once(pattern, new, flags=0):
    def edit(text):
        edited, count = re.subn(pattern, new, text, count=1, flags=flags)
        if count != 1:
            raise ValueError(f"'{pattern}' is not in the file")
        return edited
    return edit


def drop_line(prefix):
    def edit(text):
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not line.lstrip().startswith(prefix)]
        if len(kept) == len(lines):
            raise ValueError(f"no line begins with {prefix}")
        return "".join(kept)
    return edit


def bank_power(text):
    # the first bank's C total, the ninth cell of its row
    lines = text.splitlines(keepends=True)
    start = next(n for n, line in enumerate(lines) if line.startswith("   * - u_banks.g_bank[0].u_sram"))
    lines[start + 8] = "     - 0.946\n"
    return "".join(lines)


DOUT_RISE = r"(bus\(A_DOUT\).*?)cell_rise\(SIG2SRAM_delay_template\) \{.*?\}"

# name: file, edit (None removes the file, "" empties it), text expected in the failure
CASES = {
    "sram_missing": ("d_slow", None, "is missing"),
    "sram_empty": ("d_slow", "", "is empty"),
    "access_table_missing": ("d_slow", replace_once(DOUT_RISE, r"\1", re.S), "no cell_rise table"),
    "access_row_missing": ("d_slow", replace_once(r'"6\.3865,6\.3892,6\.4014,6\.4156,6\.4682,6\.5231",\\\n', ""),
                           "do not match"),
    "access_not_a_number": ("d_slow", replace_once(r"6\.4467", "6.44x7"), "is not a number"),
    "clock_ramp_outside": ("d_slow", replace_once(r'(bus\(A_DOUT\).*?index_1\(")0\.0080,0\.0288,0\.0616,0\.1072',
                                                  r"\g<1>0.1100,0.1200,0.1300,0.1400", re.S), "outside the table"),
    "group_unclosed": ("d_slow", replace_once(r"\}\s*\}\s*$", "}\n"), "ends inside"),
    "input_pin_missing": ("d_fast", replace_once(r"bus\(A_DIN\)", "bus(A_DIX)"), "no pin A_DIN"),
    "read_energy_missing": ("d_typ", replace_once(r'when : "A_MEN  & !A_WEN & A_REN";', 'when : "A_MEN & A_REN";'),
                            "no internal power of A_CLK"),
    "time_unit_other": ("c_slow", replace_once(r'time_unit\s*:\s*"1ns"', 'time_unit : "1ps"'), "time_unit is"),
    "lef_size_missing": ("d_lef", drop_line("SIZE"), "has no SIZE"),
    "capture_flop_missing": ("cells_slow", replace_once(r"cell \(sg13g2_sdfrbp_1\)", "cell (sg13g2_sdfrbp_9)"),
                             "0 cells named sg13g2_sdfrbp_1"),
    "clock_buffer_missing": ("cells_fast", replace_once(r"cell \(sg13g2_buf_16\)", "cell (sg13g2_buf_99)"),
                             "0 cells named sg13g2_buf_16"),
    "power_goal_missing": ("limits_pipe", replace_once(r'figure = "power_mw"', 'figure = "area_um2"'),
                           "no single power_mw goal"),
    "derate_missing": ("sdc", drop_line("set_timing_derate -late -cell_delay"), "of the four cell and net derates"),
    "banks_total_missing": ("power_pipe", replace_once(r"   \* - all banks\n", "   * - every bank\n"),
                            "rows 'all banks'"),
    "banks_do_not_add_up": ("power_pipe", bank_power, "do not add up"),
    "tag_unit_missing": ("power_pipe", replace_once(r"   \* - u_tags\n", "   * - u_tag\n"), "rows 'u_tags'"),
    "top_table_missing": ("power_top", replace_once(r"\.\. list-table:: Power by class", ".. list-table:: Power of class"),
                          "no table 'Power by class'"),
}


def run(arguments):
    return subprocess.run(arguments, capture_output=True, text=True)


def check_known_liberty(work):
    # a bilinear table gives its own value between the points, and a point off the table fails
    text = """library (known) {
  time_unit : "1ns" ;
  capacitive_load_unit (1, pf) ;
  lu_table_template (two) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.1, 0.3") ;
    index_2 ("0.01, 0.05") ;
  }
  cell (one) {
    pin (Y) {
      timing () {
        related_pin : "A"
        cell_rise (two) {
          values ("%s", \\
                  "%s") ;
        }
      }
    }
  }
}
"""

    def value(x, y):
        return 1 + 2 * x + 3 * y + 4 * x * y
    rows = [", ".join(f"{value(x, y):.6f}" for y in (0.01, 0.05)) for x in (0.1, 0.3)]
    path = work / "known.lib"
    path.write_text(text % tuple(rows))
    library = sram_budget.read_liberty(path)
    sram_budget.check_units(library)
    arcs = sram_budget.timings(library, "one", "Y", "A", "combinational")
    table = sram_budget.table(library, arcs, "cell_rise")
    errors = []
    for x, y in ((0.1, 0.01), (0.25, 0.02), (0.3, 0.05), (0.17, 0.049)):
        found = table.at({"input_net_transition": x, "total_output_net_capacitance": y})
        if abs(found - value(x, y)) > 1e-9:
            errors.append(f"known table at ({x}, {y}) gives {found}, not {value(x, y)}")
    try:
        table.at({"input_net_transition": 0.31, "total_output_net_capacitance": 0.02})
        errors.append("known table: a ramp beyond the table passed")
    except sram_budget.Failure as failure:
        if "outside the table" not in str(failure):
            errors.append(f"known table: unexpected failure {failure}")
    return errors


def check_good(paths, work):
    out = work / "good"
    result = run(command(paths, out))
    if result.returncode != 0:
        return [f"the kit's files fail: {result.stderr.strip()}"]
    errors = []
    for name in OUTPUTS:
        path = out / name
        if not path.is_file() or ".. list-table::" not in path.read_text():
            errors.append(f"{name} is missing or holds no table")
    if errors:
        return errors
    # the 256 x 32's access at the budget's point must be the figure of the released read budget
    spec = (ROOT / "doc" / "specification.rst").read_text()
    released = re.search(r"access at the slow corner, ([\d.]+) ns with 5% OCV", spec)
    macros = (out / "macros.rst").read_text()
    generated = re.search(r"access, slow, at [^\n]*\n     - [\d.]+, [\d.]+\n     - ([\d.]+), ", macros)
    if not released or not generated:
        errors.append("the released access figure or the generated one is not found")
    elif f"{float(generated.group(1)):.2f}" != released.group(1):
        errors.append(f"the 256 x 32's access is {generated.group(1)} ns, the released budget {released.group(1)} ns")
    return errors


def check_fault(name, paths, work):
    role, edit, expected = CASES[name]
    folder = work / name
    folder.mkdir()
    changed = dict(paths)
    target = folder / Path(paths[role]).name
    if edit is None:
        pass
    elif edit == "":
        target.write_text("")
    else:
        try:
            target.write_text(edit(Path(paths[role]).read_text()))
        except ValueError as problem:
            return [f"{name}: the fault cannot be made: {problem}"]
    changed[role] = target
    result = run(command(changed, folder / "out"))
    if result.returncode != 1:
        return [f"{name}: exit status {result.returncode}, not 1"]
    if expected not in result.stderr:
        return [f"{name}: the failure does not say '{expected}': {result.stderr.strip()}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "ihp-sg13g2", "lib"))
    args = parser.parse_args()
    paths = inputs(args.kit, args.cells)
    missing = [str(path) for path in paths.values() if not Path(path).is_file()]
    if missing:
        print("sram_budget test: missing inputs: " + ", ".join(missing), file=sys.stderr)
        return 1

    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        checks = [("known_liberty", lambda: check_known_liberty(work)), ("kit_files", lambda: check_good(paths, work))]
        checks += [(name, lambda name=name: check_fault(name, paths, work)) for name in CASES]
        for name, check in checks:
            errors = check()
            if errors:
                failed += 1
                print(f"FAIL {name}")
                for error in errors:
                    print(f"  {error}")
            else:
                passed += 1
                print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
