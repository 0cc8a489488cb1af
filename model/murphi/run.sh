#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "${1:-$here/../../build/murphi}")
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

failed=0

# first line that says why a verifier stopped
reason() {
  awk '
    /error trace for the error/ { trace = 1; next }
    trace && NF { sub(/^[ \t]+/, ""); print; exit }
    /violated|not hit|deadlock/ { sub(/^[ \t]+/, ""); print; exit }
  ' "$1"
}

# check NAME MODEL EXPECT THREADS [sed expressions]
# expect is "pass" or the message of the property that must fail. variants
# set constants by sed and run on one thread, so their traces repeat exactly.
check() {
  local name=$1 model=$here/$2 expect=$3 threads=$4
  shift 4
  local base=$out/$name

  if ! sed -e '' "$@" "$model" > "$base.m"; then
    echo "$name: FAIL (variant not written)"
    failed=1
    return
  fi
  if [ $# -gt 0 ] && cmp -s "$model" "$base.m"; then
    echo "$name: FAIL (variant changes no constant)"
    failed=1
    return
  fi

  if ! rumur --quiet --threads "$threads" --output "$base.c" "$base.m" > "$base.gen.log" 2>&1; then
    echo "$name: FAIL (rumur, see $base.gen.log)"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "$name: FAIL (cc, see $base.cc.log)"
    failed=1
    return
  fi

  local start end rc
  start=$(date +%s.%N)
  timeout "$limit" "$base" > "$base.log" 2>&1
  rc=$?
  end=$(date +%s.%N)

  local seconds explored verdict
  seconds=$(echo "$start $end" | awk '{ printf "%.1f", $2 - $1 }')
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -1 | sed -E 's/^[[:space:]]*//; s/ in [0-9]+s\.$//')

  if [ "$rc" -eq 124 ]; then
    verdict="FAIL (ran past $limit s)"
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$base.log"; then
      verdict=pass
    else
      verdict="FAIL ($(reason "$base.log"))"
    fi
  else
    if [ "$rc" -ne 0 ] && grep -qF "$expect" "$base.log"; then
      verdict="pass (found: $expect)"
    elif [ "$rc" -eq 0 ]; then
      verdict="FAIL (no violation, expected: $expect)"
    else
      verdict="FAIL (other violation: $(reason "$base.log"))"
    fi
  fi

  case $verdict in
    FAIL*) failed=1 ;;
  esac
  printf '%-22s %-70s %s, %s s\n' "$name:" "$verdict" "${explored:-no count}" "$seconds"
}

# messages between pipes, AXI master and memory
check messages             messages.m pass 0
check messages_four_pipes  messages.m pass 0 -e 's/^  PIPES: 2;/  PIPES: 4;/'
check messages_reset_kept  messages.m "R beat with an ID that has no read outstanding" 1 \
  -e 's/MEMORY_DROPS_ON_RESET: true/MEMORY_DROPS_ON_RESET: false/'

# one pipe cycle by cycle
check pipeline             pipeline.m pass 0
check pipeline_dr1_hold    pipeline.m "fill writes a slot that a waiting read references" 1 \
  -e 's/MISS_WAITS_FOR_PINS: true/MISS_WAITS_FOR_PINS: false/' \
  -e 's/PIX_READY_FREE_DURING_FILL: true/PIX_READY_FREE_DURING_FILL: false/' \
  -e 's/DATA_CHECKS: true/DATA_CHECKS: false/'
check pipeline_dr1_release pipeline.m "bank read and write together" 1 \
  -e 's/MISS_WAITS_FOR_PINS: true/MISS_WAITS_FOR_PINS: false/'
check pipeline_macro       pipeline.m "lookup read a word that a write overwrote" 1 \
  -e 's/MISS_WAITS_FOR_MACRO: true/MISS_WAITS_FOR_MACRO: false/'
check pipeline_dr6         pipeline.m "DR-6 reached" 1 \
  -e 's/STOP_AT_DR6: false/STOP_AT_DR6: true/'

if [ "$failed" -ne 0 ]; then
  echo "model: FAILED (logs in $out)"
  exit 1
fi
echo "model: all runs as expected (logs in $out)"
