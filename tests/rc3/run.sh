#!/usr/bin/env bash
# usage: tests/rc3/run.sh SRC SCRATCH CASE.hex NAME pass|fail
# Copies the source tree SRC (rtl/ tb/ tests/ model/ design.json) to
# SCRATCH/src, puts CASE.hex there as tests/cases/NAME.hex and runs the
# locked bench on it, "tb/run.sh verilator NAME" from the copy's root, with
# BUILD_DIR=SCRATCH/build. With "pass" the bench must pass; with "fail" it
# must fail on a pixel beat (BENCH FAIL ... expected ..., got ...).
set -u

if [ $# -ne 5 ] || { [ "$5" != pass ] && [ "$5" != fail ]; }; then
  echo "usage: tests/rc3/run.sh SRC SCRATCH CASE.hex NAME pass|fail" >&2
  exit 2
fi
src=$1 scratch=$2 hex=$3 name=$4 expect=$5

[ -f "$src/design.json" ] && [ -x "$src/tb/run.sh" ] || { echo "rc3: $src is not a source tree" >&2; exit 2; }
[ -s "$hex" ] || { echo "rc3: no case file $hex" >&2; exit 2; }

mkdir -p "$scratch/src" || exit 1
scratch=$(cd "$scratch" && pwd)
rsync -a --delete --exclude __pycache__ "$src/" "$scratch/src/" || exit 1
cp "$hex" "$scratch/src/tests/cases/$name.hex" || exit 1

out=$scratch/$name.out
BUILD_DIR=$scratch/build "$scratch/src/tb/run.sh" verilator "$name" > "$out" 2>&1
status=$?
cat "$out"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "^1 of 1 runs passed" "$out"; then
    echo "rc3: PASS $name on $src"
    exit 0
  fi
  echo "rc3: FAIL $name on $src, see $scratch/build/logs/verilator.test=$name.log"
  exit 1
fi

log=$scratch/build/logs/verilator.test=$name.log
if [ $status -ne 0 ] && grep -q "BENCH FAIL .*beat [0-9]*: expected keep=" "$log" 2>/dev/null; then
  echo "rc3: $name fails on $src as it must: $(grep -m1 'BENCH FAIL' "$log")"
  exit 0
fi
echo "rc3: FAIL $name was to fail on a pixel beat on $src but did not (exit $status)"
exit 1
