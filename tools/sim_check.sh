#!/bin/bash
# simulator call of the own checks: FILE_LIST TOP
# Netlists run on the kit's cell models without their timing, from X.
set -euo pipefail
files="$1"
top="$2"
exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 +define+FUNCTIONAL
