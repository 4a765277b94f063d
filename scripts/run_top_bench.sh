#!/usr/bin/env bash
# Top-level testbench runs
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${TOP_BENCH_BUILD:-build/tb_top}
mkdir -p "$build"
: "${PDK_ROOT:=/opt/pdk}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the file lists and runs from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build as sign-off does, with the kit's SRAM model and a clock gate model
echo "top bench: building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module tarazed_eoc_tb -Mdir "$build/obj" \
    tb/cells/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "top bench: build FAILED"
    exit 1
fi

# Run every entry and judge it as sign-off does
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/$(echo "$name" | tr '=,' '__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/Vtarazed_eoc_tb" $args "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf 'top bench: %-22s PASS  %6.2f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf 'top bench: %-22s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
        grep -m 8 'BENCH ERROR' "$log" | sed 's/^/    /'
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'top bench: all runs in %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
