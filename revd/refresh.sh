#!/usr/bin/env bash
# Cut D's model and cases patch and its bench patch again against C's
# sources. The model, the case generator and the bench are applied with the
# usual fuzz and written back exact. The case files in the cases patch are
# made by the patched copy's own generator and are never edited by hand.
set -euo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/${REVD_REFRESH_DIR:-build/revd/refresh}
cases_patch=revd/02-model-cases.patch
bench_patch=revd/03-bench.patch

rm -rf "$work"
mkdir -p "$work/c"
git archive HEAD rtl model tests tb design.json | tar -x -C "$work/c"

# C's copy with those of D's patches that come before the cases patch
earlier=$(for patch in revd/*.patch; do if [[ $patch < $cases_patch ]]; then echo "$patch"; fi; done)
for patch in eco/*.patch revb/b1/*.patch revc/*.patch $earlier; do
  patch -d "$work/c" -p1 -s -f --fuzz=0 --no-backup-if-mismatch -i "$root/$patch"
done

cut_patch() {
  local from=$1 to=$2 file
  shift 2
  for file in "$@"; do
    (cd "$work" && diff -uN --label "a/$file" --label "b/$file" "$from/$file" "$to/$file") || [ $? -eq 1 ]
  done
}

# model and case generator
cp -r "$work/c" "$work/model"
awk '/^--- / { keep = $2 !~ /^a\/tests\/cases\// } keep' "$cases_patch" > "$work/model.patch"
model_files=$(sed -n 's|^+++ b/||p' "$work/model.patch")
patch -d "$work/model" -p1 -s --no-backup-if-mismatch -i "$work/model.patch"
python3 "$work/model/model/tmu_model.py" --self-test
python3 "$work/model/tests/gen_cases.py" > "$work/cases.log"
case_files=$(cd "$work" && { ls c/tests/cases; ls model/tests/cases; } | sort -u | sed 's|^|tests/cases/|')
cut_patch c model $model_files $case_files > "$work/cases.patch"

# bench
cp -r "$work/model" "$work/bench"
bench_files=$(sed -n 's|^+++ b/||p' "$bench_patch")
patch -d "$work/bench" -p1 -s --no-backup-if-mismatch -i "$root/$bench_patch"
cut_patch model bench $bench_files > "$work/bench.patch"

mv "$work/cases.patch" "$cases_patch"
mv "$work/bench.patch" "$bench_patch"
cat "$work/cases.log"
git status --short revd/
