#!/usr/bin/env python3
"""scripts/compare_cases.py --rule cache-size on copies of derivative D's cases, changed in one way each."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
RULE = "cache-size"

BEAT, EXPECT, IDLE, MARK, FILLS = 2, 4, 5, 6, 8
PROBE = 1 << 2


class CaseFile:
    """Lines of a case file, with its records addressed by record index."""

    def __init__(self, path):
        self.lines = path.read_text().splitlines()
        self.digits = max(len(line) for line in self.lines if not line.startswith("//"))
        self.index()

    def index(self):
        self.positions = [number for number, line in enumerate(self.lines) if line and not line.startswith("//")]

    def __len__(self):
        return len(self.positions)

    def __getitem__(self, index):
        return int(self.lines[self.positions[index]], 16)

    def __setitem__(self, index, value):
        self.lines[self.positions[index]] = f"{value:0{self.digits}x}"

    def kind(self, index):
        return self[index] >> (4 * self.digits - 4)

    def find(self, kind, test=lambda value: True):
        return [index for index in range(len(self)) if self.kind(index) == kind and test(self[index])]

    def after_note(self, prefix):
        """Record index right after each note that begins so."""
        found = []
        for number, line in enumerate(self.lines):
            if line.startswith("//") and line[2:].strip().startswith(prefix):
                found.append(sum(1 for position in self.positions if position < number))
        if not found:
            raise SystemExit(f"no note starting {prefix!r}")
        return found

    def insert(self, index, values):
        at = self.positions[index] if index < len(self) else len(self.lines)
        self.lines[at:at] = [f"{value:0{self.digits}x}" for value in values]
        self.index()

    def drop(self, index, count=1):
        for _ in range(count):
            del self.lines[self.positions[index]]
            self.index()

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def run_check(reference, candidate, extra=("--rule", RULE)):
    command = [sys.executable, str(ROOT / "scripts" / "compare_cases.py"), str(reference), str(candidate), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="case folder of revision C")
    parser.add_argument("candidate", type=pathlib.Path, help="case folder of derivative D")
    parser.add_argument("--work", type=pathlib.Path, help="keep the inputs here instead of a temporary folder")
    arguments = parser.parse_args()

    for folder in (arguments.reference, arguments.candidate):
        missing = [name for name in ("dr6.hex", "dr1_hold.hex", "workload.hex") if not (folder / name).exists()]
        if missing:
            print(f"cache_size test: FAIL {folder} lacks {', '.join(missing)}")
            return 1

    work = arguments.work or pathlib.Path(tempfile.mkdtemp(prefix="cache_size_"))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    reference = work / "c"
    real = work / "d"
    shutil.copytree(arguments.reference, reference)
    shutil.copytree(arguments.candidate, real)

    def variant(label, name=None, change=None, source=real):
        folder = work / label
        shutil.copytree(source, folder)
        if name is not None:
            case = CaseFile(folder / name)
            note = change(case)
            case.write(folder / name)
            return folder, note
        return folder, None

    results = []

    def expect(label, folder, passes, wanted, note=None, against=reference, extra=("--rule", RULE)):
        code, output = run_check(against, folder, extra)
        verdict = "compare_cases: PASS" if passes else "compare_cases: FAIL"
        good = code == (0 if passes else 1) and all(text in output for text in wanted + [verdict])
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        print(f"{'ok' if good else 'WRONG':5} {label}: exit {code}, {last}")
        if note:
            print(f"      {note}")
        if not good:
            print(output)
        results.append(good)

    # places in D's cases, found by the notes of C's generator
    dr6 = CaseFile(real / "dr6.hex")
    dr1 = CaseFile(real / "dr1_hold.hex")
    workload = CaseFile(real / "workload.hex")
    corner = dr6.after_note("the corner footprint evicts")[0]
    chain = dr1.after_note("hold pix_ready")[0]
    leading = dr6.after_note("leading fills")[0]
    filler = [dr6[leading], dr6[leading + 1]]
    if dr6.kind(leading) != BEAT or dr6.kind(leading + 1) != EXPECT:
        raise SystemExit("dr6.hex: its leading fills do not open with a fragment beat and its pixel")
    first_fragment = workload.find(BEAT, lambda value: not value >> 131 & 1)[0]
    pixel = workload.find(EXPECT)[100]
    dr6_pixel = dr6.find(EXPECT)[-3]
    probe = workload.find(MARK, lambda value: value & PROBE)[0]
    fills = dr6.find(FILLS)
    episode = dr1.after_note("episode 2: level 1")[0]
    episode_fills = dr1.after_note("episode 2: leading")[0]

    # good inputs
    expect("real_pair", real, True, ["leading fills: dr1_hold.hex 5 blocks", "leading fills: dr6.hex 2 blocks",
                                     "fills: dr6.hex pipe 0"])

    # pixels and stimulus outside the leading fills
    folder, _ = variant("pixel", "workload.hex",
                        lambda case: case.__setitem__(pixel, case[pixel] ^ 0xFFFFFFFF << 32))
    expect("pixel", folder, False, ["workload.hex record", "EXPECT pixel lane 1"])

    folder, _ = variant("dr6_pixel", "dr6.hex", lambda case: case.__setitem__(dr6_pixel, case[dr6_pixel] ^ 1))
    expect("dr6_pixel", folder, False, ["dr6.hex record", "EXPECT pixel lane 0"])

    def move_fragment(case):
        index = case.find(BEAT, lambda value: not value >> 131 & 1)[-1]
        case[index] ^= 1 << 12

    folder, _ = variant("dr1_fragment", "dr1_hold.hex", move_fragment)
    expect("dr1_fragment", folder, False, ["dr1_hold.hex record", "BEAT lane 0 s"])

    # fills inserted where no hazard opens: inside DR-6, inside a DR-1 chain, in another case
    folder, _ = variant("inserted_middle", "dr6.hex", lambda case: case.insert(corner, filler))
    expect("inserted_middle", folder, False,
           ["dr6.hex: 2 records inserted", "no part of dr6.hex that takes leading fills starts there"],
           "a fill beat and its pixel before the corner footprint, at a note of C that opens no hazard")

    folder, _ = variant("inserted_chain", "dr1_hold.hex", lambda case: case.insert(chain + 6, filler))
    expect("inserted_chain", folder, False, ["dr1_hold.hex: 2 records inserted",
                                             "no part of dr1_hold.hex that takes leading fills"])

    folder, _ = variant("leading_elsewhere", "workload.hex", lambda case: case.insert(first_fragment, filler * 3))
    expect("leading_elsewhere", folder, False, ["workload.hex: 6 records inserted", "workload.hex takes no leading"],
           "three fill beats with their pixels ahead of the workload's first fragment")

    # what a block may hold
    def lone_beat(case):
        case.insert(case.after_note("lines of banks 1, 2 and 3")[0], [filler[0]])

    folder, _ = variant("beat_without_pixel", "dr6.hex", lone_beat)
    expect("beat_without_pixel", folder, False, ["dr6.hex: ", "leading fills take only fragment beats",
                                                 "holds a record of kind BEAT"])

    def idle_in_block(case):
        case.insert(case.after_note("leading fills")[0] + 2, [IDLE << 156 | 40])

    folder, _ = variant("idle_in_block", "dr6.hex", idle_in_block)
    expect("idle_in_block", folder, False, ["dr6.hex: ", "holds a record of kind IDLE"])

    def config_in_block(case):
        case.insert(case.after_note("leading fills")[0], [BEAT << 156 | 1 << 131 | 0x5])

    folder, _ = variant("config_in_block", "dr6.hex", config_in_block)
    expect("config_in_block", folder, False, ["dr6.hex: ", "holds a record of kind BEAT"])

    # an episode without its leading fills
    def unfill(case):
        case.drop(episode_fills, episode - episode_fills)
        case.lines = [line for line in case.lines if not line.startswith("// episode 2: leading")]
        case.index()

    folder, _ = variant("episode_unfilled", "dr1_hold.hex", unfill)
    expect("episode_unfilled", folder, False, ["dr1_hold.hex: no leading fills before reference record",
                                               "so the pointer cannot wrap there", "FAIL 1 difference"])

    # fill records
    folder, _ = variant("fills_pipe", "dr6.hex", lambda case: case.__setitem__(fills[1], case[fills[1]] ^ 1))
    expect("fills_pipe", folder, False, ["dr6.hex record", "FILLS pipe"])

    folder, _ = variant("fills_dropped", "dr6.hex", lambda case: case.drop(fills[2]))
    expect("fills_dropped", folder, False, ["dr6.hex record", "FILLS pipe: 2 in the reference, 3 in the candidate"])

    folder, _ = variant("fills_unused_bits", "dr6.hex",
                        lambda case: case.__setitem__(fills[0], case[fills[0]] | 1 << 8))
    expect("fills_unused_bits", folder, False, ["dr6.hex record", "FILLS unused bits"])

    # latencies move only with the spare tag cycle
    def later(case):
        case[probe] += 1 << 16

    folder, _ = variant("latency_shifted", "workload.hex", later)
    expect("latency_shifted", folder, False, ["workload.hex record", "MARK probe latency"])
    expect("latency_tag_cycle", folder, True, ["latency: workload.hex probe latency +1 cycle on 1 records"],
           extra=("--rule", RULE, "--tag-cycle"))
    expect("tag_cycle_alone", folder, False, ["--tag-cycle goes only with --rule cache-size"],
           extra=("--tag-cycle",))

    # notes, files and lines
    folder, _ = variant("note", "dr6.hex",
                        lambda case: case.lines.__setitem__(case.lines.index("// again, all hits"),
                                                            "// again, mostly hits"))
    expect("note", folder, False, ["dr6.hex: note '// again, all hits' of the reference"])

    expect("c_against_c", reference, False, ["dr6.hex: no leading fills before reference record"],
           "C's own cases as the candidate, which a 32-slot pointer never wraps")

    folder, _ = variant("file_missing")
    (folder / "dr6.hex").unlink()
    expect("file_missing", folder, False, ["dr6.hex: missing from the candidate"])

    folder, _ = variant("unparseable", "dr6.hex", lambda case: case.lines.insert(5, "4 5 6"))
    expect("unparseable", folder, False, ["cannot run", "cannot parse"])

    expect("absent_folder", work / "absent", False, ["does not exist"])

    print(f"cache_size test: {sum(results)} of {len(results)} inputs as expected, "
          f"reference {arguments.reference}, candidate {arguments.candidate}")
    if not arguments.work:
        shutil.rmtree(work)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
