#!/usr/bin/env python3
"""Compare two port traces of loach_tmu cycle by cycle."""

import argparse
import re
import sys
from pathlib import Path

MAGIC = "# loach_tmu port trace 1"

# (interface, valid, ready, payload columns); configuration packets share
# the fragments' handshake with frag_cfg high
INTERFACES = (
    ("frag", "frag_valid", "frag_ready", ("frag_cfg", "frag_keep", "frag_data")),
    ("pix", "pix_valid", "pix_ready", ("pix_keep", "pix_err", "pix_data")),
    ("ar", "m_axi_arvalid", "m_axi_arready",
     ("m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr")),
    ("r", "m_axi_rvalid", "m_axi_rready", ("m_axi_rid", "m_axi_rresp", "m_axi_rlast", "m_axi_rdata")),
)
# compared whatever the handshakes do: the inputs are the bench's stimulus,
# so a difference means the runs were not driven alike, and scan_out is tied
# to zero in the RTL
EVERY_CYCLE = ("rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
HANDSHAKES = tuple(name for _, valid, ready, _ in INTERFACES for name in (valid, ready))
PAYLOADS = tuple(name for _, _, _, payload in INTERFACES for name in payload)
EXPECTED = {"cycle"} | set(EVERY_CYCLE) | set(HANDSHAKES) | set(PAYLOADS)
DIGITS = re.compile(r"^[0-9a-fA-FxXzZ]+$")


class TraceError(Exception):
    """A trace that cannot be compared."""


class Trace:
    """Streaming reader of one trace file."""

    def __init__(self, path, label):
        self.path = Path(path)
        self.label = label
        if not self.path.is_file():
            raise TraceError(f"{label}: trace {self.path} is missing")
        if self.path.stat().st_size == 0:
            raise TraceError(f"{label}: trace {self.path} is empty")
        self.handle = open(self.path)
        self.number = 0
        self.columns = None
        self.widths = None
        self.end_count = None
        self.cycles = 0
        self.read_header()

    def fail(self, text):
        raise TraceError(f"{self.label}: {self.path} line {self.number}: {text}")

    def next_line(self):
        line = self.handle.readline()
        if not line:
            return None
        self.number += 1
        if not line.endswith("\n"):
            self.fail("line without its newline (cut short)")
        return line[:-1]

    def read_header(self):
        line = self.next_line()
        if line != MAGIC:
            self.fail(f"first line is not '{MAGIC}': {line!r}")
        while True:
            line = self.next_line()
            if line is None:
                self.fail("header without its columns line")
            if line.startswith("# columns "):
                break
            if not line.startswith("# "):
                self.fail(f"unparsed header line {line!r}")
        columns, widths = [], {}
        for field in line.split()[2:]:
            match = re.fullmatch(r"([a-z_]+):(\d+)", field)
            if not match:
                self.fail(f"unparsed column {field!r}")
            name, width = match.group(1), int(match.group(2))
            if name in widths:
                self.fail(f"column {name} given twice")
            columns.append(name)
            widths[name] = width
        missing = EXPECTED - set(columns)
        extra = set(columns) - EXPECTED
        if missing or extra:
            self.fail(f"columns differ from the compared ports: missing {sorted(missing)}, unknown {sorted(extra)}")
        if columns[0] != "cycle":
            self.fail("the first column is not the cycle")
        for name in HANDSHAKES + ("rst_n",):
            if widths[name] != 1:
                self.fail(f"{name} is {widths[name]} bits wide, not 1")
        self.columns = columns
        self.widths = widths
        self.digits = [None] + [(widths[name] + 3) // 4 for name in columns[1:]]

    def records(self):
        """Yield each cycle's values as a dict, then check the end line."""
        while True:
            line = self.next_line()
            if line is None:
                self.fail("trace ends without its '# end cycles=N' line (cut short)")
            if line.startswith("# end "):
                match = re.fullmatch(r"# end cycles=(\d+)", line)
                if not match:
                    self.fail(f"unparsed end line {line!r}")
                self.end_count = int(match.group(1))
                if self.end_count != self.cycles:
                    self.fail(f"end line gives {self.end_count} cycles, the trace has {self.cycles}")
                extra = self.next_line()
                if extra is not None:
                    self.fail(f"line after the end line: {extra!r}")
                return
            fields = line.split(" ")
            if len(fields) != len(self.columns):
                self.fail(f"unparsed line, {len(fields)} fields for {len(self.columns)} columns: {line[:80]!r}")
            if fields[0] != str(self.cycles):
                self.fail(f"unparsed line, cycle {fields[0]!r} where {self.cycles} is due")
            for name, digits, value in zip(self.columns[1:], self.digits[1:], fields[1:]):
                if len(value) != digits or not DIGITS.match(value):
                    self.fail(f"unparsed line, {name}={value!r} is not {digits} hex digits")
            self.cycles += 1
            yield dict(zip(self.columns, (value.lower() for value in fields)))


class Difference(Exception):
    pass


def compare_pair(run, path_a, path_b):
    """Compare one run; returns (cycles, transfers by interface) or raises."""
    trace_a = Trace(path_a, "A")
    trace_b = Trace(path_b, "B")
    if trace_a.widths != trace_b.widths or trace_a.columns != trace_b.columns:
        differing = sorted(name for name in EXPECTED if trace_a.widths.get(name) != trace_b.widths.get(name))
        raise Difference(f"run {run}: the traces' columns differ (widths of {differing or 'none'}, "
                         f"or the column order)")
    transfers = {name: 0 for name, _, _, _ in INTERFACES}
    records_a = trace_a.records()
    records_b = trace_b.records()
    cycle = 0
    while True:
        a = next(records_a, None)
        b = next(records_b, None)
        if a is None or b is None:
            if a is None and b is None:
                break
            longer = "A" if b is None else "B"
            # drain the longer one to report its length, or its own defect
            rest = records_a if b is None else records_b
            more = 1 + sum(1 for _ in rest)
            raise Difference(f"run {run}: different lengths, A has {trace_a.cycles} cycles and B "
                             f"{trace_b.cycles}; {longer} goes on for {more} more from cycle {cycle}")

        def differ(signal, why=""):
            raise Difference(f"run {run} cycle {cycle}: {signal} differs{why}: A={a[signal]} B={b[signal]}")

        for signal in EVERY_CYCLE:
            if a[signal] != b[signal]:
                differ(signal)
        for name, valid, ready, payload in INTERFACES:
            for signal in (valid, ready):
                if a[signal] != b[signal]:
                    differ(signal, f" ({name} interface: A valid={a[valid]} ready={a[ready]}, "
                                   f"B valid={b[valid]} ready={b[ready]})")
        # a payload only with its valid high, since C may hold other values on idle cycles
        for name, valid, ready, payload in INTERFACES:
            if a[valid] != "0":
                for signal in payload:
                    if a[signal] != b[signal]:
                        differ(signal, f" with {valid}={a[valid]} {ready}={a[ready]}")
                if a[valid] == "1" and a[ready] == "1":
                    transfers[name] += 1
        cycle += 1
    if cycle == 0:
        raise Difference(f"run {run}: the traces hold no cycle")
    return cycle, transfers


def run_list(folder, label):
    folder = Path(folder)
    manifest = folder / "runs.txt"
    traces = sorted(path.name[:-len(".trace")] for path in folder.glob("*.trace"))
    if manifest.is_file():
        runs = [line.strip() for line in manifest.read_text().splitlines() if line.strip()]
        if not runs:
            raise TraceError(f"{label}: {manifest} lists no run")
        if len(set(runs)) != len(runs):
            raise TraceError(f"{label}: {manifest} lists a run twice")
        unlisted = sorted(set(traces) - set(runs))
        if unlisted:
            raise TraceError(f"{label}: traces of runs that {manifest} does not list: {', '.join(unlisted)}")
        return runs, True
    if not traces:
        raise TraceError(f"{label}: {folder} holds no runs.txt and no trace")
    return traces, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a", type=Path, help="trace file or folder A (the reference, B1)")
    parser.add_argument("b", type=Path, help="trace file or folder B (the revision under test, C)")
    parser.add_argument("--summary", type=Path, help="write the per-run lines here as well")
    args = parser.parse_args()

    lines = []
    try:
        if args.a.is_dir() or args.b.is_dir():
            if not (args.a.is_dir() and args.b.is_dir()):
                raise TraceError("give two trace files or two folders, not one of each")
            runs_a, listed_a = run_list(args.a, "A")
            runs_b, listed_b = run_list(args.b, "B")
            if listed_a != listed_b:
                raise TraceError("only one folder has runs.txt")
            if runs_a != runs_b:
                raise TraceError(f"different run lists: A {runs_a}, B {runs_b}")
            pairs = [(run, args.a / f"{run}.trace", args.b / f"{run}.trace") for run in runs_a]
        else:
            pairs = [(args.a.name[:-len(".trace")] if args.a.name.endswith(".trace") else args.a.name,
                      args.a, args.b)]
        for run, path_a, path_b in pairs:
            cycles, transfers = compare_pair(run, path_a, path_b)
            line = (f"EQUAL  {run:22s} cycles {cycles:6d}  "
                    + "  ".join(f"{name} {count:5d}" for name, count in transfers.items()))
            print(line, flush=True)
            lines.append(line)
    except (TraceError, Difference) as problem:
        print(f"TRACE FAIL {problem}")
        print(f"  A = {args.a}\n  B = {args.b}")
        return 1
    summary = f"{len(lines)} of {len(lines)} runs equal at the ports, cycle by cycle"
    print(summary)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines + [summary]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
