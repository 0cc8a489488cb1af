#!/usr/bin/env bash
# usage: revd/errors_run.sh SRC SCRATCH CASES
# Copies the source tree SRC to SCRATCH/src, puts every CASES/NAME.hex in its
# tests/cases and revd/errors_places.sv in its tb/, and runs the locked bench
# on all of them in one build. A case
# with a NAME.beat file ("SEGMENT BEAT keep=.. err=.. data=..") must stop on
# that pixel beat with the design giving the beat as written there, and
# every other case must pass.
set -u

if [ $# -ne 3 ]; then
  echo "usage: revd/errors_run.sh SRC SCRATCH CASES" >&2
  exit 2
fi
src=$1 scratch=$2 cases=$3

[ -f "$src/design.json" ] && [ -x "$src/tb/run.sh" ] || { echo "own errors: $src is not a source tree" >&2; exit 2; }
shopt -s nullglob
files=("$cases"/*.hex)
if [ ${#files[@]} -eq 0 ]; then
  echo "own errors: FAIL no cases in $cases" >&2
  exit 1
fi

# the build under SCRATCH/build is kept, and rebuilt only when the sources change
mkdir -p "$scratch/src" || exit 1
scratch=$(cd "$scratch" && pwd)
rsync -a --delete --exclude __pycache__ "$src/" "$scratch/src/" || exit 1
cp "$(dirname "$0")/errors_places.sv" "$scratch/src/tb/" || exit 1
names=()
for file in "${files[@]}"; do
  name=$(basename "$file" .hex)
  cp "$file" "$scratch/src/tests/cases/$name.hex" || exit 1
  names+=("$name")
done

BUILD_DIR=$scratch/build "$scratch/src/tb/run.sh" verilator "${names[@]}" | tee "$scratch/runs.txt"

failed=0
for name in "${names[@]}"; do
  log=$scratch/build/logs/verilator.test=$name.log
  result=$(grep -E "^(PASS|FAIL) +test=$name " "$scratch/runs.txt")
  if [ -f "$cases/$name.beat" ]; then
    read -r segment beat design < "$cases/$name.beat"
    reason=$(grep -m1 "BENCH FAIL" "$log" 2>/dev/null)
    if [[ $result == FAIL* ]] && [[ $reason == *": segment $segment beat $beat: expected "*", got $design" ]]; then
      echo "own errors: $name fails on $src as it must: $reason"
    else
      echo "own errors: FAIL $name was to fail on segment $segment beat $beat on $src (${result:-no run}; ${reason:-no BENCH FAIL})"
      failed=1
    fi
  elif [[ $result == PASS* ]]; then
    echo "own errors: $name passes on $src"
  else
    echo "own errors: FAIL $name on $src (${result:-no run}), see $log"
    failed=1
  fi
done
exit $failed
