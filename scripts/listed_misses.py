#!/usr/bin/env python3
"""Hold a check's failing rows to the misses listed for it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROW = re.compile(r"^(pass|FAIL)\s+(\S+)\s+(.+?)\s{2,}")


def listed(path):
    misses = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        level, _, name = line.partition(" ")
        if not name:
            raise SystemExit(f"listed misses: FAIL {path}:{number}: a miss is a level and a row name")
        misses.add((level, name.strip()))
    if not misses:
        raise SystemExit(f"listed misses: FAIL {path} lists no miss; run the check alone instead")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--misses", required=True, help="file of listed misses, a level and a row name a line")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the check and its arguments, after --")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        raise SystemExit("listed misses: FAIL no check to run")
    misses = listed(arguments.misses)

    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    rows = {}
    for line in result.stdout.splitlines():
        found = ROW.match(line)
        if found:
            rows[(found[2], found[3])] = found[1]
    failed = {key for key, verdict in rows.items() if verdict == "FAIL"}

    faults = []
    if not rows:
        faults.append("the check printed no row")
    faults += [f"{level} {name} fails and is not listed" for level, name in sorted(failed - misses)]
    faults += [f"{level} {name} is listed but {'passes' if key in rows else 'was not checked'}"
               for key in sorted(misses - failed) for level, name in [key]]
    if result.returncode != 0 and not failed:
        faults.append(f"the check exited {result.returncode} with no failing row")
    if result.returncode == 0 and failed:
        faults.append("the check exited 0 with failing rows")
    for fault in faults:
        print(f"listed misses: {fault}")
    if faults:
        print(f"listed misses: FAIL, {len(faults)} faults")
        return 1
    print(f"listed misses: PASS, the {len(failed)} failing rows are the listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
