#!/usr/bin/env bash
# usage: revd/run_own.sh SRC SCRATCH OWN_CASES OTHER_CASES
# Copies the source tree SRC to SCRATCH/src, puts the case files of
# OWN_CASES in its tests/cases under their names and those of OTHER_CASES
# with "_other" added, and runs the locked bench on all of them in one
# build. Every own case must pass, and every other case must fail on a pipe's
# line reads and on nothing else.
set -u

if [ $# -ne 4 ]; then
  echo "usage: revd/run_own.sh SRC SCRATCH OWN_CASES OTHER_CASES" >&2
  exit 2
fi
src=$1 scratch=$2 own=$3 other=$4

[ -f "$src/design.json" ] && [ -x "$src/tb/run.sh" ] || { echo "own cases: $src is not a source tree" >&2; exit 2; }
shopt -s nullglob
own_files=("$own"/*.hex)
other_files=("$other"/*.hex)
if [ ${#own_files[@]} -eq 0 ] || [ ${#other_files[@]} -ne ${#own_files[@]} ]; then
  echo "own cases: FAIL ${#own_files[@]} cases in $own, ${#other_files[@]} in $other" >&2
  exit 1
fi

mkdir -p "$scratch/src" || exit 1
scratch=$(cd "$scratch" && pwd)
rsync -a --delete --exclude __pycache__ "$src/" "$scratch/src/" || exit 1
names=()
for file in "${own_files[@]}"; do
  name=$(basename "$file" .hex)
  cp "$file" "$scratch/src/tests/cases/$name.hex" || exit 1
  names+=("$name")
done
for file in "${other_files[@]}"; do
  name=$(basename "$file" .hex)_other
  cp "$file" "$scratch/src/tests/cases/$name.hex" || exit 1
  names+=("$name")
done

BUILD_DIR=$scratch/build "$scratch/src/tb/run.sh" verilator "${names[@]}" | tee "$scratch/runs.txt"

failed=0
for name in "${names[@]}"; do
  log=$scratch/build/logs/verilator.test=$name.log
  result=$(grep -E "^(PASS|FAIL) +test=$name " "$scratch/runs.txt")
  case $name in
    *_other)
      reason=$(grep -m1 "BENCH FAIL" "$log" 2>/dev/null)
      if [[ $result == FAIL* ]] && [[ $reason =~ ^BENCH\ FAIL\ pipe\ [0-3]\ made\ [0-9]+\ line\ reads,\ expected\ [0-9]+$ ]]; then
        echo "own cases: $name fails on $src as it must: $reason"
      else
        echo "own cases: FAIL $name was to fail on a pipe's line reads on $src (${result:-no run}; ${reason:-no BENCH FAIL})"
        failed=1
      fi
      ;;
    *)
      if [[ $result == PASS* ]]; then
        echo "own cases: $name passes on $src"
      else
        echo "own cases: FAIL $name on $src (${result:-no run}), see $log"
        failed=1
      fi
      ;;
  esac
done
exit $failed
