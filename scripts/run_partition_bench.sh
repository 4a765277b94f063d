#!/usr/bin/env bash
# Partition testbench runs
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/tb_part
period_ns=8.696
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

design=designs/eoc_partition.json

# Take files and runs from the design description
field() { python3 -c "import json,sys; d=json.load(open('$design')); print('\n'.join($1))"; }
mapfile -t rtl < <(field "d['files']")
mapfile -t bench < <(field "d['bench']['files']")
mapfile -t runs < <(field "[p.split('=', 1)[1] for p in d['bench']['plusargs']]")
if [ $# -gt 0 ]; then runs=("$@"); fi

# Build as sign-off does, with local models of the kit cells
echo "building the partition testbench in $build"
mkdir -p "$build"
if [ "${SKIP_BUILD:-0}" = 1 ]; then echo "reusing the last build"; else
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -DFUNCTIONAL --top-module eoc_partition_tb --Mdir "$build/obj" -o eoc_partition_tb \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/cells/sg13g2_slgcp_1.sv "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
}
fi

# Run every case and judge its log
failed=0
start=$(date +%s%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  begin=$(date +%s%N)
  "$build/obj/eoc_partition_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    printf "%-14s pass  %6d ms  %s\n" "$run" "$ms" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "%-14s FAIL  %6d ms\n" "$run" "$ms"
    grep -e "BENCH ERROR" -e "BENCH FAIL" -e "%Error" "$log" | head -8 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
total=$(( ($(date +%s%N) - start) / 1000000 ))
printf "%d runs, %d failed, %d ms in the simulator\n" "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
