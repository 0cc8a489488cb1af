#!/usr/bin/env python3
"""Worst setup and hold slack of each class of paths, from the lines that
grade/class_timing.tcl writes (check, slack, startpoint, endpoint).

A path takes the first class whose start and end patterns both match; a path
that matches none is counted under "other", so that nothing is left out.
"""
import argparse
import re
import sys

# (class, startpoint pattern, endpoint pattern), first match wins
CLASSES = [
    ("sram_read", r"u_sram\.u_macro/", r".*"),
    ("sram_inputs", r".*", r"u_sram\.u_macro/"),
    ("region_enable", r".*", r"u_region_gate\."),
    ("region_test", r".*", r"u_region\.inside_q"),
    ("clamp", r".*", r"u_clamp\."),
    ("input_ports", r"^[^/.]+$", r".*"),
    ("output_ports", r".*", r"^[^/.]+$"),
    ("fill_bus", r".*u_fill_bus\.", r".*"),
    ("fill_bus", r".*", r".*u_fill_bus\."),
    ("axi", r".*", r".*u_axi_master\."),
    ("axi", r".*u_axi_master\.", r".*"),
    ("pipe_boundary", r"^u_pipe\d/", r".*"),
    ("pipe_boundary", r".*", r"^u_pipe\d/"),
]


def classify(start, end):
    for name, start_re, end_re in CLASSES:
        if re.search(start_re, start) and re.search(end_re, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="files of check, slack, startpoint, endpoint")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    worst = {}
    count = {}
    example = {}
    lines = 0
    for name in args.paths:
        with open(name) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"classes: unparsed line in {name}: {line!r}")
                check, slack, start, end = fields
                slack = float(slack)
                key = (check, classify(start, end))
                lines += 1
                if key not in worst or slack < worst[key]:
                    worst[key] = slack
                    example[key] = f"{start} -> {end}"
                if slack < 0:
                    count[key] = count.get(key, 0) + 1
    if lines == 0:
        sys.exit("classes: no path read")
    print(f"{'check':6} {'class':18} {'worst':>8} {'failing':>8}  worst path {args.label}")
    for key in sorted(worst, key=lambda k: (k[0], worst[k])):
        print(f"{key[0]:6} {key[1]:18} {worst[key]:8.3f} {count.get(key, 0):8d}  {example[key]}")


if __name__ == "__main__":
    main()
