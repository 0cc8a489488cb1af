#!/usr/bin/env python3
"""scripts/compare_cases.py on copies of real case files, changed in one way each."""

import argparse
import importlib.util
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
COPIED = ("workload.hex", "config.hex")

PROBE = 1 << 2

# expected latencies of a mark as (name, flag, low bit)
LATENCIES = (("probe latency", PROBE, 16), ("fill to pixel", 1 << 9, 40), ("next hit", 1 << 10, 48))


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

    def drop(self, index):
        del self.lines[self.positions[index]]
        self.index()

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def load_model(tree):
    """The model of the tree that holds the cases, and its clip level count."""
    spec = importlib.util.spec_from_file_location("case_model", tree / "model" / "tmu_model.py")
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    package = (tree / "rtl" / "tmu_pkg.sv").read_text()
    clip_levels = int(re.search(r"localparam\s+int\s+CLIP_LEVELS\s*=\s*(\d+)\s*;", package).group(1))
    return model, clip_levels


def replay(model, clip_levels, patched, case):
    """Expected beats of the case from the model, and the first texel that each answered beat reads."""
    setup = case[0]
    tmu = model.Tmu(clip_levels, patched, setup & 0xFF, bool(setup >> 64 & 1))
    outputs = []
    texels = []
    for index in range(len(case)):
        kind = case.kind(index)
        if kind == 3:
            tmu.reset()
        elif kind == 2:
            record = case[index]
            out = tmu.beat(record >> 131 & 1, record >> 128 & 3, record & ((1 << 128) - 1))
            if out is not None:
                outputs.append(out[0] << 66 | out[1] << 64 | out[2])
                texels.append(tmu.last_lookups[0].footprints[0][1][0].address)
    return outputs, texels


def change_texel(tree, case):
    """The case with one texel of memory changed and its expected beats made again by the model."""
    model, clip_levels = load_model(tree)
    expects = case.find(4)
    recorded = [case[index] & ((1 << 68) - 1) for index in expects]
    for patched in (False, True):
        outputs, texels = replay(model, clip_levels, patched, case)
        if outputs == recorded:
            break
    else:
        raise SystemExit(f"the model of {tree} does not give the expected beats of the case")

    # every answered beat reads its first texel with a nonzero weight, but a small
    # weight can round the change away, so try texels until a pixel moves
    original = model.memory_word
    for address in texels[len(texels) // 2:]:
        model.memory_word = lambda word_address: original(word_address) ^ (0x00FFFFFF if word_address == address
                                                                              else 0)
        changed, _ = replay(model, clip_levels, patched, case)
        model.memory_word = original
        moved = [index for index, old, new in zip(expects, recorded, changed) if old != new]
        if moved:
            for index, value in zip(expects, changed):
                case[index] = case[index] & ~((1 << 68) - 1) | value
            return address, moved
    raise SystemExit("no texel of the case changes a pixel")


def shift_latencies(case, delta):
    """Every expected latency of the case moved by delta cycles, with the counts by field."""
    counts = {name: 0 for name, _, _ in LATENCIES}
    for index in case.find(6):
        record = case[index]
        for name, flag, low in LATENCIES:
            if record & flag:
                value = (record >> low & 0xFF) + delta
                record = record & ~(0xFF << low) | value << low
                counts[name] += 1
        case[index] = record
    return counts


def run_check(reference, candidate):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_cases.py"), str(reference),
                             str(candidate)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="?", type=pathlib.Path, default=ROOT / "tests" / "cases",
                        help="folder of real case files to copy from")
    parser.add_argument("--work", type=pathlib.Path, help="keep the inputs here instead of a temporary folder")
    arguments = parser.parse_args()

    # the tree that holds the cases also holds the model that made them
    cases = arguments.cases.resolve()
    tree = cases.parents[1] if (cases.parents[1] / "model" / "tmu_model.py").exists() else ROOT
    regions = sorted(cases.glob("region_*.hex"))
    missing = [name for name in COPIED if not (cases / name).exists()]
    if missing or not regions:
        print(f"compare_cases test: FAIL {cases} lacks {', '.join(missing) or 'region vectors'}")
        return 1
    names = list(COPIED) + [regions[0].name]

    work = arguments.work or pathlib.Path(tempfile.mkdtemp(prefix="compare_cases_"))
    shutil.rmtree(work, ignore_errors=True)
    reference = work / "reference"
    reference.mkdir(parents=True)
    for name in names:
        shutil.copy(cases / name, reference / name)

    def variant(label, name=None, change=None):
        folder = work / label
        shutil.copytree(reference, folder)
        if name is not None:
            case = CaseFile(folder / name)
            note = change(case)
            case.write(folder / name)
            return folder, note
        return folder, None

    results = []

    def expect(label, folder, passes, wanted, note=None):
        code, output = run_check(reference, folder)
        verdict = "compare_cases: PASS" if passes else "compare_cases: FAIL"
        good = code == (0 if passes else 1) and all(text in output for text in wanted + [verdict])
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        print(f"{'ok' if good else 'WRONG':5} {label}: exit {code}, {last}")
        if note:
            print(f"      {note}")
        if not good:
            print(output)
        results.append(good)

    workload = CaseFile(reference / "workload.hex")
    region = CaseFile(reference / names[2])
    fragment_beat = workload.find(2, lambda value: not value >> 131 & 1 and value >> 128 & 1)[40]
    pixel = workload.find(4)[100]
    dropped = workload.find(4)[200]
    probe_mark = workload.find(6, lambda value: value & PROBE)[0]
    window_mark = workload.find(6, lambda value: value & 0x7FF == 1)[0]
    held_mark = workload.find(6, lambda value: value >> 7 & 1)[0]
    idle = workload.find(5)[0]
    check = region.find(2)[30]

    # one texel of memory changed, the expected pixels made again by the model
    moved = []

    def texel(case):
        address, records = change_texel(tree, case)
        moved.extend(records)
        return f"texel at {address:#x} changed, {len(records)} expected beats of config.hex change with it"

    folder, note = variant("texel_value", "config.hex", texel)
    expect("texel_value", folder, False, [f"config.hex record {moved[0]} ", "EXPECT pixel lane"], note)

    # a fragment moved by one texel of its level along s
    def move(case):
        record = case[fragment_beat]
        level = record >> 60 & 0xF
        s = (record + (256 << level)) & 0xFFFFFFF
        case[fragment_beat] = record & ~0xFFFFFFF | s
        return f"record {fragment_beat}, lane 0 s moved by {256 << level}, one texel of level {level}"

    folder, note = variant("texel_moved", "workload.hex", move)
    expect("texel_moved", folder, False, [f"workload.hex record {fragment_beat} ", "BEAT lane 0 s"], note)

    folder, _ = variant("pixel", "workload.hex",
                        lambda case: case.__setitem__(pixel, case[pixel] ^ 0xFFFFFFFF << 32))
    expect("pixel", folder, False, [f"workload.hex record {pixel} ", "EXPECT pixel lane 1"])

    folder, _ = variant("record_dropped", "workload.hex", lambda case: case.drop(dropped))
    expect("record_dropped", folder, False,
           [f"workload.hex: {len(workload)} records in the reference, {len(workload) - 1} in the candidate"])

    folder, _ = variant("file_missing")
    (folder / "config.hex").unlink()
    expect("file_missing", folder, False, ["config.hex: missing from the candidate"])

    folder, _ = variant("file_extra")
    shutil.copy(folder / "config.hex", folder / "extra.hex")
    expect("file_extra", folder, False, ["extra.hex: missing from the reference"])

    # the memory's own latency is stimulus, not an expected latency
    folder, _ = variant("memory_latency", "workload.hex", lambda case: case.__setitem__(0, case[0] + (1 << 40)))
    expect("memory_latency", folder, False, ["workload.hex record 0 ", "SETUP memory latency max"])

    folder, _ = variant("held_fragments", "workload.hex",
                        lambda case: case.__setitem__(held_mark, case[held_mark] + (1 << 32)))
    expect("held_fragments", folder, False, [f"workload.hex record {held_mark} ", "MARK held fragments"])

    # a latency field that the bench does not read, because its flag is clear
    folder, _ = variant("latency_unflagged", "workload.hex",
                        lambda case: case.__setitem__(window_mark, case[window_mark] | 17 << 16))
    expect("latency_unflagged", folder, False, [f"workload.hex record {window_mark} ", "MARK probe latency"])

    # a latency and a flag changed together in one record
    folder, _ = variant("latency_and_flag", "workload.hex",
                        lambda case: case.__setitem__(probe_mark, case[probe_mark] + (1 << 16) + 1))
    expect("latency_and_flag", folder, False, [f"workload.hex record {probe_mark} ", "MARK flags"])

    folder, _ = variant("kind", "workload.hex", lambda case: case.__setitem__(idle, case[idle] + (2 << 156)))
    expect("kind", folder, False, [f"workload.hex record {idle} ", "kind: IDLE in the reference, PIXHOLD"])

    folder, _ = variant("region_inside", names[2], lambda case: case.__setitem__(check, case[check] ^ 1 << 56))
    expect("region_inside", folder, False, [f"{names[2]} record {check} ", "CHECK inside"])

    folder, _ = variant("comment", "workload.hex",
                        lambda case: case.lines.__setitem__(0, case.lines[0] + " again"))
    expect("comment", folder, False, ["workload.hex: comment before record"])

    folder, _ = variant("unparseable", "config.hex", lambda case: case.lines.append("4 5 6"))
    expect("unparseable", folder, False, ["config.hex line", "cannot parse"])

    folder = work / "empty"
    folder.mkdir()
    expect("empty_folder", folder, False, ["holds no case files"])

    expect("absent_folder", work / "absent", False, ["does not exist"])

    # good inputs
    folder, _ = variant("identical")
    expect("identical", folder, True, ["latency: no expected latency differs", "PASS"])

    counts = {}
    folder, _ = variant("latency_shifted", "workload.hex", lambda case: counts.update(shift_latencies(case, 1)))
    wanted = [f"latency: {name} +1 cycle on {count} records (workload.hex)" for name, count in counts.items()]
    expect("latency_shifted", folder, True, wanted + ["PASS"],
           ", ".join(f"{name} on {count} records" for name, count in counts.items()))

    print(f"compare_cases test: {sum(results)} of {len(results)} inputs as expected, copied from {cases}")
    if not arguments.work:
        shutil.rmtree(work)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
