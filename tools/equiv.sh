#!/bin/bash
# Prove a netlist equal to its RTL, in two jobs that must both pass:
#   function  HELD and FUNCTION_ONLY inputs held, control rule on
#   all       HELD inputs held, control rule off
# eqcheck takes the test-mode reset bypass in the netlist (a mux2 cell) as
# able to pulse a clear when test_mode and rst_n change together, which the
# golden's word-level mux cannot, and stops with exit 2 (control-hazard).
# The first job therefore holds test_mode at 0, and the second compares
# test mode too without looking for pulses.
#
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs copied one folder below.
#
#   equiv.sh WORK TOP NETLIST STAGES "LIBS" "FILES" "INCLUDES" "REMOVED_PORTS" "HELD" "FUNCTION_ONLY"
set -euo pipefail

work="$1" top="$2" netlist="$3" stages="$4" libs="$5" files="$6"
includes="$7" removed="$8" held="$9" function_only="${10}"
template="$(dirname "$(realpath "$0")")/eqcheck.yaml"

mkdir -p "$work"
work="$(realpath "$work")"
rm -rf "$work/in" "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in"

lib_args=() include_args=() removed_args=() sources=()
for lib in $libs; do lib_args+=(--lib "$(realpath "$lib")"); done
for dir in $includes; do include_args+=(-I "$(realpath "$dir")"); done
for port in $removed; do removed_args+=(--remove-port "$port"); done
for file in $files; do sources+=("$(realpath "$file")"); done

gatesyn ref --top "$top" "${lib_args[@]}" "${include_args[@]}" "${removed_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

lib_list=""
for lib in $libs; do lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"; done

constants() {
  local list=""
  for pair in "$@"; do list="$list${list:+, }${pair%%=*}: ${pair#*=}"; done
  echo "$list"
}

job() {
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@CONSTANTS@|$2|" \
      -e "s|@CONTROL_RULE@|$3|" -e "s|@JOB@|$1|g" -e "s|@THREADS@|${NUM_CORES:-4}|" \
      -e "s|@BUDGET@|${EQUIV_BUDGET:-3600}|" "$template" > "$work/$1.yaml"
  local status=0
  (cd "$work" && eqcheck --config "$1.yaml") || status=$?
  case $status in
    0) echo "equivalence ($1): proved" ;;
    1) echo "equivalence ($1): NOT EQUIVALENT, see $work/$1.json" ;;
    2) echo "equivalence ($1): no answer, see $work/$1.json" ;;
    *) echo "equivalence ($1): the job was refused (exit $status), see $work/$1.log" ;;
  esac
  return $status
}

status=0
job function "$(constants $held $function_only)" on || status=$?
job all "$(constants $held)" off || status=$?
exit $status
