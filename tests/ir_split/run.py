#!/usr/bin/env python3
"""scripts/ir_split.py on made-up sign-off reports: within the shares, over one, unmeasured and missing."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def report(drops, figure=None):
    """A report.json with the ir check's items in sign-off's wording; a drop of None was not measured."""
    items = []
    for net, share in drops.items():
        if share is None:
            items.append({"name": f"drop/{net}", "status": "fail",
                          "text": f"{net} is not in one piece; see the check grid"})
        else:
            items.append({"name": f"drop/{net}", "status": "pass",
                          "text": f"{share:.5g} % (at most 5), {share * 12:.3g} mV at _1234_ (100.5, 200.25)"})
    figures = {} if figure is None else {"ir_drop_pct": {"value": figure, "recorded": False, "scale": None}}
    return {"verdict": "OPEN", "figures": figures, "checks": {"ir": {"status": "pass", "items": items}}}


def run_case(folder, name, partition, top, expect):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    paths = []
    for level, content in (("tmu_pipe", partition), ("loach_tmu", top)):
        path = case / f"{level}.json"
        path.unlink(missing_ok=True)
        if content is not None:
            path.write_text(json.dumps(content))
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/ir_split.py"), "--partition", paths[0],
                             "--top", paths[1], "--summary", str(case / "ir_split.txt")],
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    if expect is None:
        good = result.returncode == 0 and "ir_split: PASS" in output
    else:
        good = result.returncode != 0 and "ir_split: FAIL" in output and expect in output
    print(f"{'ok' if good else 'WRONG':5} {name}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    if not good:
        print(output)
    return good


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/tests/ir_split")
    cases = [
        ("within", report({"VDD": 1.4, "VSS": 1.1}), report({"VDD": 0.7, "VSS": 0.6}), None),
        ("figure_only", report({}, figure=1.5), report({}, figure=0.8), None),
        ("partition_over", report({"VDD": 2.3, "VSS": 1.1}), report({"VDD": 0.5, "VSS": 0.6}),
         "VDD: partition drop 2.300% over its share of 2.0%"),
        ("top_over", report({"VDD": 1.2, "VSS": 1.1}), report({"VDD": 0.5, "VSS": 1.25}),
         "VSS: top drop 1.250% over its share of 1.0%"),
        ("unmeasured", report({"VDD": 1.2, "VSS": None}), report({"VDD": 0.5, "VSS": 0.6}),
         "the drop of VSS was not measured"),
        ("missing", report({"VDD": 1.2, "VSS": 1.1}), None, "cannot read"),
        ("no_ir", {"figures": {}, "checks": {}}, report({"VDD": 0.5}), "holds no ir check"),
    ]
    results = [run_case(folder, *case) for case in cases]
    print(f"ir_split test: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
