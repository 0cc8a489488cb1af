#!/usr/bin/env python3
"""Static IR drop of the partition and of the top against their shares of the budget, rail by rail."""

import argparse
import json
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off's report.json of the partition")
    parser.add_argument("--top", required=True, help="sign-off's report.json of the top")
    parser.add_argument("--partition-limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--top-limit", type=float, default=1.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def fail(message):
    print(f"ir_split: FAIL {message}")
    sys.exit(1)


def drops(path):
    """Drop in percent of the supply by rail, from the ir check's items, else from the figure for every rail."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ?%", item.get("text", ""))
        if not match:
            fail(f"{path}: the drop of {name[5:]} was not measured ({item.get('text', '')})")
        found[name[5:]] = float(match.group(1))
    if found:
        return found, "per rail"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path}: the ir check gave neither a rail's drop nor the figure ir_drop_pct (status {check.get('status')})")
    return {"*": float(figure)}, "worst rail only"


def main():
    arguments = parse_arguments()
    partition, partition_basis = drops(arguments.partition)
    top, top_basis = drops(arguments.top)

    # a level that gives only its worst rail is charged that figure on every rail
    rails = sorted((set(partition) | set(top)) - {"*"}) or ["*"]
    if set(partition) != set(top) and "*" not in partition and "*" not in top:
        fail(f"the levels report different rails: {', '.join(sorted(partition))} and {', '.join(sorted(top))}")
    rows = []
    faults = []
    for rail in rails:
        inside = partition.get(rail, partition.get("*"))
        outside = top.get(rail, top.get("*"))
        total = inside + outside
        rows.append((rail, inside, outside, total))
        if inside > arguments.partition_limit:
            faults.append(f"{rail}: partition drop {inside:.3f}% over its share of {arguments.partition_limit}%")
        if outside > arguments.top_limit:
            faults.append(f"{rail}: top drop {outside:.3f}% over its share of {arguments.top_limit}%")
        if total > arguments.total_limit:
            faults.append(f"{rail}: partition and top together drop {total:.3f}%, over {arguments.total_limit}%")

    lines = [f"partition: {arguments.partition} ({partition_basis})", f"top: {arguments.top} ({top_basis})", "",
             f"{'rail':8} {'partition %':>12} {'top %':>8} {'sum %':>8}",
             f"{'limit':8} {arguments.partition_limit:>12.2f} {arguments.top_limit:>8.2f} {arguments.total_limit:>8.2f}"]
    for rail, inside, outside, total in rows:
        lines.append(f"{'every' if rail == '*' else rail:8} {inside:>12.3f} {outside:>8.3f} {total:>8.3f}")
    lines += [f"fault: {fault}" for fault in faults]
    summary = pathlib.Path(arguments.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    if faults:
        for fault in faults:
            print(f"ir_split: {fault}")
        fail(f"{len(faults)} rails over their share, see {summary}")
    print("ir_split: PASS " + ", ".join(f"{'every rail' if rail == '*' else rail} {inside:.2f}% + {outside:.2f}% "
                                        f"= {total:.2f}%" for rail, inside, outside, total in rows))


if __name__ == "__main__":
    main()
