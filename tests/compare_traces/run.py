#!/usr/bin/env python3
"""scripts/compare_traces.py on copies of one real port trace, changed in one way each.

Give a trace recorded by tests/port_trace/record.py (make revc-traces-test
records B1's random run for it). Every case writes a pair of folders or
files under --work and runs the comparator on them; a case passes when the
comparator's exit status is the one expected and, for a failure that
points at a cycle, its message names that cycle and signal. Nothing here
needs C's copy to differ from B1's.
"""

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "compare_traces.py"

INTERFACES = {
    "frag": ("frag_valid", "frag_ready", ("frag_cfg", "frag_keep", "frag_data")),
    "pix": ("pix_valid", "pix_ready", ("pix_keep", "pix_err", "pix_data")),
    "ar": ("m_axi_arvalid", "m_axi_arready",
           ("m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr")),
    "r": ("m_axi_rvalid", "m_axi_rready", ("m_axi_rid", "m_axi_rresp", "m_axi_rlast", "m_axi_rdata")),
}
WIDEST = {"frag": "frag_data", "pix": "pix_data", "ar": "m_axi_araddr", "r": "m_axi_rdata"}


class Trace:
    """A trace as header lines, rows of fields and its end line."""

    def __init__(self, path):
        lines = path.read_text().splitlines()
        self.header = [line for line in lines if line.startswith("# ") and not line.startswith("# end ")]
        columns = next(line for line in self.header if line.startswith("# columns "))
        self.columns = [field.split(":")[0] for field in columns.split()[2:]]
        self.index = {name: number for number, name in enumerate(self.columns)}
        self.rows = [line.split(" ") for line in lines if not line.startswith("#")]
        ends = [line for line in lines if line.startswith("# end ")]
        assert len(ends) == 1 and ends[0] == f"# end cycles={len(self.rows)}", "the real trace must be whole"

    def copy(self):
        other = object.__new__(Trace)
        other.header = list(self.header)
        other.columns = self.columns
        other.index = self.index
        other.rows = [list(row) for row in self.rows]
        return other

    def get(self, cycle, name):
        return self.rows[cycle][self.index[name]]

    def set(self, cycle, name, value):
        self.rows[cycle][self.index[name]] = value

    def text(self, end=True, end_count=None):
        lines = self.header + [" ".join(row) for row in self.rows]
        if end:
            lines.append(f"# end cycles={len(self.rows) if end_count is None else end_count}")
        return "\n".join(lines) + "\n"


def flip_digit(value, bit=0):
    """The hex value with one bit of its lowest digit inverted."""
    digit = int(value[-1], 16) ^ (1 << bit)
    return value[:-1] + f"{digit:x}"


def isolated_transfer(trace, interface):
    """A cycle k with one transfer at k, valid low at k-1 and k+1, ready high at k+1, out of reset."""
    valid, ready, _ = INTERFACES[interface]
    for k in range(1, len(trace.rows) - 1):
        if (trace.get(k - 1, valid) == "0" and trace.get(k, valid) == "1" and trace.get(k, ready) == "1"
                and trace.get(k + 1, valid) == "0" and trace.get(k + 1, ready) == "1"
                and trace.get(k, "rst_n") == "1" and trace.get(k + 1, "rst_n") == "1"):
            return k
    return None


def delayed(trace, interface):
    """The transfer at an isolated cycle k moved to k + 1 with its payload; everything else kept."""
    valid, ready, payload = INTERFACES[interface]
    k = isolated_transfer(trace, interface)
    if k is None:
        raise SystemExit(f"FAIL no isolated {interface} transfer in the trace to delay")
    changed = trace.copy()
    changed.set(k, valid, "0")
    changed.set(k + 1, valid, "1")
    for name in payload:
        changed.set(k + 1, name, trace.get(k, name))
    return changed, k, valid


def valid_cycle(trace, interface, ready_value=None):
    valid, ready, _ = INTERFACES[interface]
    for k, row in enumerate(trace.rows):
        if row[trace.index[valid]] == "1" and (ready_value is None or row[trace.index[ready]] == ready_value):
            return k
    raise SystemExit(f"FAIL no cycle with {valid} high in the trace")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", type=Path, help="a real trace of one bench run")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    real = Trace(args.trace)
    run = args.trace.name[:-len(".trace")]
    work = args.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cases = []

    def folder_pair(name, change_a=None, change_b=None):
        """Two folders with runs.txt and the trace, each changed by a function of its folder."""
        pair = []
        for side, change in (("a", change_a), ("b", change_b)):
            folder = work / name / side
            folder.mkdir(parents=True)
            (folder / "runs.txt").write_text(f"{run}\n")
            (folder / f"{run}.trace").write_text(real.text())
            if change:
                change(folder)
            pair.append(folder)
        return pair

    def file_pair(name, text_b):
        folder = work / name
        folder.mkdir(parents=True)
        (folder / f"a.{run}.trace").write_text(real.text())
        (folder / f"b.{run}.trace").write_text(text_b)
        return [folder / f"a.{run}.trace", folder / f"b.{run}.trace"]

    def case(name, paths, expect, needles=()):
        cases.append((name, paths, expect, needles))

    # the unchanged pair, as files and as folders
    case("unchanged pair of files", file_pair("same_files", real.text()), 0)
    case("unchanged pair of folders", folder_pair("same_folders"), 0)

    # one transfer of each interface one cycle late, with its payload
    for interface in INTERFACES:
        changed, k, valid = delayed(real, interface)
        case(f"{interface} transfer at cycle {k} delayed by one cycle",
             file_pair(f"delay_{interface}", changed.text()), 1, (f"cycle {k}:", f"{valid} differs"))

    # cut short: without its end line, and shorter with a consistent end line
    lines = real.text().splitlines(keepends=True)
    case("trace cut at two thirds, no end line", file_pair("cut", "".join(lines[:2 * len(lines) // 3])), 1,
         ("without its '# end cycles=N' line",))
    case("trace cut in the middle of a line", file_pair("cut_line", "".join(lines[:len(lines) // 2])[:-7]), 1,
         ("without its newline",))
    shorter = real.copy()
    del shorter.rows[-5:]
    case("trace 5 cycles shorter with a matching end line", file_pair("shorter", shorter.text()), 1,
         ("different lengths",))
    case("end line with a wrong count", file_pair("end_count", real.text(end_count=len(real.rows) + 1)), 1,
         ("end line gives",))

    # one payload bit changed in a cycle whose valid is high, for each interface
    for interface in INTERFACES:
        k = valid_cycle(real, interface)
        changed = real.copy()
        signal = WIDEST[interface]
        changed.set(k, signal, flip_digit(real.get(k, signal), 2))
        case(f"{signal} bit 2 changed at cycle {k} with valid high",
             file_pair(f"payload_{interface}", changed.text()), 1, (f"cycle {k}:", f"{signal} differs"))
    # and in a cycle whose valid is high and ready low (the payload held)
    k = valid_cycle(real, "pix", ready_value="0")
    changed = real.copy()
    changed.set(k, "pix_err", flip_digit(real.get(k, "pix_err"), 0))
    case(f"pix_err changed at cycle {k} with pix_valid high and pix_ready low",
         file_pair("payload_held", changed.text()), 1, (f"cycle {k}:", "pix_err differs"))

    # every payload bit of every interface changed in every cycle whose valid is low
    idle = real.copy()
    rng = random.Random(7)
    touched = 0
    for interface, (valid, _, payload) in INTERFACES.items():
        for k in range(len(idle.rows)):
            if idle.get(k, valid) == "0":
                for name in payload:
                    value = idle.get(k, name)
                    idle.set(k, name, "".join(f"{int(d, 16) ^ rng.randrange(1, 16):x}" for d in value)
                             if len(value) > 1 else flip_digit(value, 0))
                    touched += 1
    case(f"payloads changed only in cycles with valid low ({touched} fields)", file_pair("idle", idle.text()), 0)

    # a ready, the reset and a test output, one cycle each
    for signal in ("pix_ready", "m_axi_arready", "frag_ready", "m_axi_rready", "rst_n", "scan_out"):
        k = len(real.rows) // 2
        changed = real.copy()
        changed.set(k, signal, flip_digit(real.get(k, signal), 0))
        case(f"{signal} changed at cycle {k}", file_pair(f"flip_{signal}", changed.text()), 1,
             (f"cycle {k}:", f"{signal} differs"))

    # lines that cannot be read
    broken = real.copy()
    broken.rows[100] = broken.rows[100][:-1]
    case("line with a field missing", file_pair("short_line", broken.text()), 1, ("line ", "fields for"))
    broken = real.copy()
    broken.set(100, "pix_data", real.get(100, "pix_data")[1:])
    case("field with a digit missing", file_pair("short_field", broken.text()), 1, ("pix_data=",))
    broken = real.copy()
    broken.set(100, "cycle", "99")
    case("cycle number out of order", file_pair("cycle_order", broken.text()), 1, ("where 100 is due",))
    broken = real.copy()
    broken.header = [line.replace(" scan_out:", " scan_outs:") for line in broken.header]
    case("header with an unknown column", file_pair("column", broken.text()), 1, ("columns differ",))
    case("garbage line", file_pair("garbage", "".join(lines[:50]) + "hello world\n" + "".join(lines[50:])), 1,
         ("fields for",))

    # missing, empty and unlisted traces, different run lists
    case("trace missing from folder B", folder_pair("missing", change_b=lambda f: (f / f"{run}.trace").unlink()),
         1, ("is missing",))
    case("empty trace in folder B", folder_pair("empty", change_b=lambda f: (f / f"{run}.trace").write_text("")),
         1, ("is empty",))
    case("empty trace file pair", file_pair("empty_file", ""), 1, ("is empty",))

    def extra_run(folder):
        (folder / "runs.txt").write_text(f"{run}\nextra\n")
        (folder / "extra.trace").write_text(real.text())
    case("folder B lists one more run", folder_pair("runs_more", change_b=extra_run), 1, ("different run lists",))

    def other_run(folder):
        (folder / "runs.txt").write_text("other\n")
        (folder / f"{run}.trace").rename(folder / "other.trace")
    case("folder B holds another run", folder_pair("runs_other", change_b=other_run), 1, ("different run lists",))

    def unlisted(folder):
        (folder / "stray.trace").write_text(real.text())
    case("folder B holds a trace that runs.txt does not list", folder_pair("stray", change_b=unlisted), 1,
         ("does not list",))

    failed = 0
    for name, paths, expect, needles in cases:
        result = subprocess.run([sys.executable, str(COMPARE)] + [str(path) for path in paths],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        reason = output.strip().splitlines()[0] if output.strip() else ""
        if result.returncode == 1:
            reason = next((line for line in output.splitlines() if line.startswith("TRACE FAIL")), reason)
        ok = result.returncode == expect and all(needle in output for needle in needles)
        failed += not ok
        verdict = "ok  " if ok else "BAD "
        print(f"{verdict} expect {'pass' if expect == 0 else 'fail'}, exit {result.returncode}: {name}")
        if expect == 1 or not ok:
            print(f"       {reason[:200]}")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
