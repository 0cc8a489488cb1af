#!/usr/bin/env python3
"""scripts/compare_cases.py --rule alpha-on-error on copies of revision B1's cases, changed in one way each."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
RULE = "alpha-on-error"

EXPECT, MARK = 4, 6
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

    def insert(self, index, value):
        self.lines.insert(self.positions[index], f"{value:0{self.digits}x}")
        self.index()

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def lanes(value):
    """(lane, keep bit, error bit, pixel) of an EXPECT record."""
    return [(lane, value >> 66 + lane & 1, value >> 64 + lane & 1, value >> 32 * lane & 0xFFFFFFFF)
            for lane in range(2)]


def first_lane(case, test):
    """Record index and lane of the first EXPECT lane for which test(keep, err, pixel) holds."""
    for index in case.find(EXPECT):
        for lane, keep, err, pixel in lanes(case[index]):
            if test(keep, err, pixel):
                return index, lane
    raise SystemExit("no lane of the cases fits the change")


def error_lanes(folder):
    """Error lanes of each bench case, and how many of them have a non-zero alpha."""
    counts = {}
    for path in sorted(folder.glob("*.hex")):
        case = CaseFile(path)
        if case.digits != 40:
            continue
        found = [pixel for index in case.find(EXPECT) for _, keep, err, pixel in lanes(case[index]) if keep and err]
        counts[path.name] = (len(found), sum(1 for pixel in found if pixel >> 24))
    return counts


def set_pixel(case, index, lane, pixel):
    case[index] = case[index] & ~(0xFFFFFFFF << 32 * lane) | pixel << 32 * lane


def run_check(reference, candidate, rule=RULE):
    command = [sys.executable, str(ROOT / "scripts" / "compare_cases.py"), str(reference), str(candidate)]
    if rule:
        command += ["--rule", rule]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", nargs="?", type=pathlib.Path,
                        default=ROOT / "build" / "eco" / "src" / "tests" / "cases",
                        help="case folder of the changed design")
    parser.add_argument("candidate", nargs="?", type=pathlib.Path,
                        default=ROOT / "build" / "revb" / "b1" / "src" / "tests" / "cases",
                        help="case folder of revision B1")
    parser.add_argument("--work", type=pathlib.Path, help="keep the inputs here instead of a temporary folder")
    arguments = parser.parse_args()

    for folder in (arguments.reference, arguments.candidate):
        if not (folder / "errors.hex").exists():
            print(f"compare_alpha test: FAIL {folder} holds no errors.hex")
            return 1

    work = arguments.work or pathlib.Path(tempfile.mkdtemp(prefix="compare_alpha_"))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    reference = work / "reference"
    real = work / "b1"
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

    def expect(label, folder, passes, wanted, note=None, against=reference, rule=RULE):
        code, output = run_check(against, folder, rule)
        verdict = "compare_cases: PASS" if passes else "compare_cases: FAIL"
        good = code == (0 if passes else 1) and all(text in output for text in wanted + [verdict])
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        print(f"{'ok' if good else 'WRONG':5} {label}: exit {code}, {last}")
        if note:
            print(f"      {note}")
        if not good:
            print(output)
        results.append(good)

    # error lanes of the reference
    counts = error_lanes(reference)
    files = len(list(reference.glob("*.hex")))
    total = sum(count for count, _ in counts.values())
    cleared = sum(alpha for _, alpha in counts.values())

    # lanes to change, found in B1's errors case and checked against the reference
    errors = CaseFile(real / "errors.hex")
    original = CaseFile(reference / "errors.hex")
    error_record, error_lane = first_lane(errors, lambda keep, err, pixel: keep and err)
    clean_record, clean_lane = first_lane(errors, lambda keep, err, pixel: keep and not err and pixel >> 24)
    empty_record, empty_lane = first_lane(errors, lambda keep, err, pixel: not keep)
    error_pixel = lanes(errors[error_record])[error_lane][3]
    reference_pixel = lanes(original[error_record])[error_lane][3]
    if error_pixel >> 24 or not reference_pixel >> 24:
        raise SystemExit(f"errors.hex record {error_record} lane {error_lane} does not carry a cleared alpha")
    at_error = f"errors.hex record {error_record} "

    # R, G or B of an error pixel changed, or its alpha not wholly cleared
    folder, _ = variant("error_red", "errors.hex",
                        lambda case: set_pixel(case, error_record, error_lane, error_pixel ^ 0x01))
    expect("error_red", folder, False, [at_error, f"lane {error_lane} with the error bit: R, G, B"])

    folder, _ = variant("error_blue", "errors.hex",
                        lambda case: set_pixel(case, error_record, error_lane, error_pixel & 0x0000FFFF))
    expect("error_blue", folder, False, [at_error, f"lane {error_lane} with the error bit: R, G, B"])

    folder, _ = variant("alpha_left", "errors.hex",
                        lambda case: set_pixel(case, error_record, error_lane, reference_pixel))
    expect("alpha_left", folder, False,
           [at_error, f"lane {error_lane} with the error bit keeps alpha {reference_pixel >> 24:02x}"])

    folder, _ = variant("alpha_half_cleared", "errors.hex",
                        lambda case: set_pixel(case, error_record, error_lane, error_pixel | 0x80 << 24))
    expect("alpha_half_cleared", folder, False, [at_error, "keeps alpha 80"])

    # the changed design's own cases keep every alpha
    expect("unchanged_design", reference, False, ["keeps alpha", f"{cleared} differences"])

    # alpha of a pixel without the error bit
    folder, _ = variant("clean_alpha", "errors.hex",
                        lambda case: set_pixel(case, clean_record, clean_lane,
                                               lanes(case[clean_record])[clean_lane][3] & 0x00FFFFFF))
    expect("clean_alpha", folder, False,
           [f"errors.hex record {clean_record} ", f"lane {clean_lane} without the error bit"])

    # the error bit dropped from a pixel whose alpha was cleared
    folder, _ = variant("error_bit_cleared", "errors.hex",
                        lambda case: case.__setitem__(error_record, case[error_record] & ~(1 << 64 + error_lane)))
    expect("error_bit_cleared", folder, False, [at_error, "EXPECT err"])

    # a lane without a fragment must stay empty, on both sides
    folder, _ = variant("empty_lane_alpha", "errors.hex",
                        lambda case: set_pixel(case, empty_record, empty_lane, 0x5A << 24))
    expect("empty_lane_alpha", folder, False,
           [f"errors.hex record {empty_record} ", f"lane {empty_lane} has its keep bit clear but pixel 5a000000"])

    def empty_error(case):
        case[empty_record] |= 1 << 64 + empty_lane

    folder, _ = variant("empty_lane_error", "errors.hex", empty_error)
    against, _ = variant("empty_lane_error_reference", "errors.hex", empty_error, source=reference)
    expect("empty_lane_error", folder, False,
           [f"lane {empty_lane} has its keep bit clear but pixel 00000000 and error bit 1 in the reference",
            "error bit 1 in the candidate"], against=against)

    # case sets that do not exercise the rule
    with_errors = sorted(name for name, (count, _) in counts.items() if count)
    with_alpha = sorted(name for name, (_, alpha) in counts.items() if alpha)
    for label, dropped, wanted in (("no_error_lane", with_errors, "no lane has its error bit set"),
                                   ("no_alpha_to_clear", with_alpha, "no error lane has a non-zero alpha")):
        pair = work / label
        for side, source in (("reference", reference), ("b1", real)):
            shutil.copytree(source, pair / side)
            for name in dropped:
                (pair / side / name).unlink()
        expect(label, pair / "b1", False, [wanted], f"{', '.join(dropped)} left out of both folders",
               against=pair / "reference")

    # no expected latency may move, though the default rule allows it
    workload = CaseFile(real / "workload.hex")
    probe = workload.find(MARK, lambda value: value & PROBE)[0]
    folder, _ = variant("latency_shifted", "workload.hex",
                        lambda case: case.__setitem__(probe, case[probe] + (1 << 16)))
    expect("latency_shifted", folder, False, [f"workload.hex record {probe} ", "MARK probe latency"])

    # files, records and lines
    folder, _ = variant("file_missing")
    (folder / "errors.hex").unlink()
    expect("file_missing", folder, False, ["errors.hex: missing from the candidate"])

    folder, _ = variant("file_extra")
    shutil.copy(folder / "errors.hex", folder / "extra.hex")
    expect("file_extra", folder, False, ["extra.hex: missing from the reference"])

    folder, _ = variant("record_extra", "errors.hex",
                        lambda case: case.insert(error_record, case[error_record]))
    expect("record_extra", folder, False,
           [f"errors.hex: {len(errors)} records in the reference, {len(errors) + 1} in the candidate"])

    folder, _ = variant("unparseable", "errors.hex", lambda case: case.lines.insert(5, "4 5 6"))
    expect("unparseable", folder, False, ["errors.hex line 6", "cannot parse", "cannot run"])

    expect("absent_folder", work / "absent", False, ["does not exist"])

    # good inputs, and the default rule on the real pair
    expect("real_pair", real, True, [f"{files} files", f"error lanes {total}", f"alpha changed {cleared}"],
           f"{total} error lanes in {', '.join(with_errors)}, {cleared} with a non-zero alpha in the reference")
    expect("default_rule", real, False, [f"{cleared} differences other than the expected latencies"], rule=None)

    print(f"compare_alpha test: {sum(results)} of {len(results)} inputs as expected, "
          f"reference {arguments.reference}, candidate {arguments.candidate}")
    if not arguments.work:
        shutil.rmtree(work)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
