#!/usr/bin/env python3
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

ROLES = {
    "inv": ("sg13g2_inv_1", ["A"]), "nand2": ("sg13g2_nand2_1", ["A", "B"]), "nor2": ("sg13g2_nor2_1", ["A", "B"]),
    "and2": ("sg13g2_and2_1", ["A", "B"]), "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"]),
    "xor2": ("sg13g2_xor2_1", ["A", "B"]), "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"]), "buf": ("sg13g2_buf_4", ["A"]),
    "flop": ("sg13g2_sdfrbpq_1", ["D"]), "tielo": ("sg13g2_tielo", []), "tiehi": ("sg13g2_tiehi", []),
}


def good_def():
    components = ["    - u_reg sg13g2_dfrbpq_1 + PLACED ( 1000 2000 ) N ;",
                  "    - u_and sg13g2_and2_1 + PLACED ( 3000 2000 ) FS ;"]
    tie = []
    for column, role in enumerate(ROLES):
        components.append(f"    - spare_c00r00_{role} {ROLES[role][0]} + PLACED ( {4800 + 480 * column} 3780 ) FN ;")
        tie += [f"( spare_c00r00_{role} {pin} )" for pin in ROLES[role][1]]
    nets = [
        "    - clk ( PIN clk ) ( u_reg CLK ) ( spare_c00r00_flop CLK ) + USE CLOCK ;",
        "    - d ( u_and X ) ( u_reg D ) + USE SIGNAL\n      + ROUTED Metal2 ( 3100 2100 ) ( * 2500 ) ;",
        "    - spare_c00r00_lo " + " ".join(tie[:10]) + "\n      " + " ".join(tie[10:])
        + " ( spare_c00r00_tielo L_LO ) + USE SIGNAL ;",
        "    - spare_c00r00_hi ( spare_c00r00_flop RESET_B ) ( spare_c00r00_tiehi L_HI ) + USE SIGNAL ;",
        "    - spare_c00r00_flop_Q ( spare_c00r00_flop Q ) ( u_reg SCD ) + USE SIGNAL ;",
    ]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def d_edits(extra_flops=()):
    """D's top: cluster c00r00 with flop2 and flop3 on its low tie, and c01r00 of gates and ties alone, or with the
    extra flops given."""
    cells = [("c00r00", "flop2"), ("c00r00", "flop3")]
    cells += [("c01r00", role) for role in ROLES if role != "flop"] + [("c01r00", role) for role in extra_flops]
    lines = [f"    - spare_{tag}_{role} {ROLES.get(role, ROLES['flop'])[0]} + PLACED ( {4800 + 480 * index} 11340 ) N ;"
             for index, (tag, role) in enumerate(cells)]
    return [("COMPONENTS 14 ;", f"COMPONENTS {14 + len(cells)} ;"), ("END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS"),
            ("( spare_c00r00_tielo L_LO )", "( spare_c00r00_flop2 D ) ( spare_c00r00_flop3 D ) ( spare_c00r00_tielo L_LO )")]


# name: edits of the good DEF as (old, new), and the text expected in the
# output; a name in PASSES must pass
CASES = {
    "own": ([], "1 cluster, 12 spare cells, 12 unused, 0 used"),
    "used_gate": ([("( spare_c00r00_inv A ) ", ""),
                   ("    - d ( u_and X )", "    - d ( u_and X ) ( spare_c00r00_inv A )"),
                   ("NETS 5 ;", "NETS 6 ;\n    - e ( spare_c00r00_inv Y ) ( u_and A ) + USE SIGNAL ;")],
                  "11 unused, 1 used (inv 1)"),
    "used_flop": ([("( spare_c00r00_flop D ) ", ""), ("( u_reg D )", "( u_reg D ) ( spare_c00r00_flop D )")],
                  "11 unused, 1 used (flop 1)"),
    "used_tie": ([("( spare_c00r00_tiehi L_HI )", "( spare_c00r00_tiehi L_HI ) ( u_and B )")],
                 "11 unused, 1 used (tiehi 1)"),
    "no_spares": ([("spare_", "extra_")], "holds no spare_<tag>_<role> cell"),
    "unparsable_line": ([("END COMPONENTS", "  spare_c00r00_inv moved\nEND COMPONENTS")], "cannot read in COMPONENTS"),
    "broken_net": ([("( spare_c00r00_flop RESET_B )", "( spare_c00r00_flop RESET_B")], "cannot read the net"),
    "short_section": ([("COMPONENTS 14 ;", "COMPONENTS 15 ;")], "declares 15 records and holds 14"),
    "missing_role": ([("    - spare_c00r00_xor2 sg13g2_xor2_1 + PLACED ( 7200 3780 ) FN ;\n", ""),
                      ("COMPONENTS 14 ;", "COMPONENTS 13 ;")], "cluster c00r00 has 11 cells, missing xor2"),
    "other_master": ([("spare_c00r00_buf sg13g2_buf_4", "spare_c00r00_buf sg13g2_buf_8")], "not sg13g2_buf_4"),
    "unplaced": ([("spare_c00r00_nor2 sg13g2_nor2_1 + PLACED ( 5760 3780 ) FN", "spare_c00r00_nor2 sg13g2_nor2_1")],
                 "spare_c00r00_nor2 is not placed"),
    "no_flop": ([("    - spare_c00r00_flop sg13g2_sdfrbpq_1 + PLACED ( 9120 3780 ) FN ;\n", ""),
                 ("COMPONENTS 14 ;", "COMPONENTS 13 ;")], "cluster c00r00 has 11 cells, missing flop"),
    "d_top": (d_edits(), "2 clusters, 25 spare cells, 25 unused, 0 used"),
    "d_used_flop3": (d_edits() + [("( spare_c00r00_flop3 D ) ", ""), ("( u_reg D )", "( u_reg D ) ( spare_c00r00_flop3 D )")],
                     "24 unused, 1 used (flop3 1)"),
    "d_two_flops": (d_edits(("flop", "flop2")), "cluster c01r00 has 13 cells, missing flop3"),
    "d_flop3_master": (d_edits() + [("spare_c00r00_flop3 sg13g2_sdfrbpq_1", "spare_c00r00_flop3 sg13g2_dfrbpq_1")],
                       "spare_c00r00_flop3 is a sg13g2_dfrbpq_1, not sg13g2_sdfrbpq_1"),
    "d_flop3_resized": (d_edits() + [("spare_c00r00_flop3 sg13g2_sdfrbpq_1", "spare_c00r00_flop3 sg13g2_sdfrbpq_2")],
                        "25 unused, 0 used"),
}
PASSES = {"own", "used_gate", "used_flop", "used_tie", "d_top", "d_used_flop3", "d_flop3_resized"}


def edited(name, edits):
    text = good_def()
    for old, new in edits:
        if text.count(old) < 1 or (name != "no_spares" and text.count(old) != 1):
            raise SystemExit(f"WRONG case {name}: its edit does not apply once: {old.strip()[:40]}")
        text = text.replace(old, new)
    return text


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/spare_list")
    folder.mkdir(parents=True, exist_ok=True)

    results = []
    for name, (edits, expect) in CASES.items():
        path = folder / f"{name}.def"
        path.write_text(edited(name, edits))
        out = folder / f"{name}.txt"
        out.unlink(missing_ok=True)
        result = subprocess.run([sys.executable, str(ROOT / "scripts/spare_list.py"), "--def", str(path), "--out", str(out)],
                                capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        if name in PASSES:
            good = result.returncode == 0 and out.is_file() and expect in out.read_text()
        else:
            good = result.returncode == 1 and "FAIL" in output and expect in output and not out.exists()
        print(f"{'ok' if good else 'WRONG':5} {'pass' if name in PASSES else 'fail'} {name}: exit {result.returncode}, "
              f"{output.strip().splitlines()[-1] if output.strip() else 'no output'}")
        if not good:
            print(output)
        results.append(good)

    print(f"spare list test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
