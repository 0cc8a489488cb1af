#!/usr/bin/env bash
# REGION_BUILD and REGION_SOURCES override the build folder and the design files.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REGION_BUILD:-$root/build/region}
sources=${REGION_SOURCES:-"rtl/tmu_pkg.sv rtl/tmu_region.sv"}
cd "$root"

for source in $sources; do
  if [ ! -f "$source" ]; then
    echo "REGION FAIL: $source not found"
    exit 1
  fi
done

if ! python3 tests/region/gen_vectors.py --check; then
  echo "REGION FAIL: vectors differ from the model, run tests/gen_cases.py"
  exit 1
fi

failed=0
for levels in 6 8 11 12; do
  mkdir -p "$build/$levels"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLEVELS="$levels" \
      --top-module region_tb -Mdir "$build/$levels" $sources tests/region/region_tb.sv \
      > "$build/$levels/build.log" 2>&1; then
    echo "REGION FAIL levels=$levels: build failed, see $build/$levels/build.log"
    failed=1
    continue
  fi

  log="$build/$levels/run.log"
  if "$build/$levels/Vregion_tb" > "$log" 2>&1 && grep -q "^REGION PASS levels=$levels:" "$log"; then
    grep "^REGION PASS" "$log"
  else
    grep -E "^(REGION FAIL|mismatch)" "$log" || echo "REGION FAIL levels=$levels: no verdict, see $log"
    failed=1
  fi
done

exit $failed
