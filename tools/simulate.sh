#!/usr/bin/env bash
# Gate-level simulator call
set -u

# Take one or more top modules, then a file list and plusargs
tops=()
for top in $1; do
  tops+=(--top "$top")
done
list=$2
shift 2

# Run the cell models as plain logic, because their timing checks need SDF
exec poppy sim -nospecify --seed 1 --threads 4 --build-threads 4 "${tops[@]}" -f "$list" "$@"
