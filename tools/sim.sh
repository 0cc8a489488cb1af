#!/bin/bash
# simulator call of tb/run.sh: FILE_LIST TOP PLUSARGS...
set -euo pipefail
files="$1"
top="$2"
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps "$@"
