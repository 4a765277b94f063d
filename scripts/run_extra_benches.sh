#!/usr/bin/env bash
# Extra testbench runs of both levels
set -u -o pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:=/opt/pdk}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.696
failed=0
passed=0

# List each level's extra benches as top, files and plusargs
benches() {
    python3 - "$1" <<'EOF'
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    print("\t".join([config["design"], bench["top"], " ".join(bench["files"]), "|".join(bench["plusargs"])]))
EOF
}

# Build one bench and run each of its entries
run_bench() {
    local design=$1 top=$2 files=$3 plusargs=$4
    local build=build/tb_extra/$top
    mkdir -p "$build"
    mapfile -t rtl < <(python3 -c "import json; [print(f) for f in json.load(open('$design'))['files']]")

    # Build as sign-off builds a bench
    echo "extra bench: building $top in $build"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --top-module "$top" -Mdir "$build/obj" \
        tb/cells/sg13g2_slgcp_1.sv \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "${rtl[@]}" $files > "$build/build.log" 2>&1; then
        tail -30 "$build/build.log"
        echo "extra bench: $top build FAILED"
        failed=$((failed + 1))
        return
    fi

    # Run each entry and judge it as sign-off does
    IFS='|' read -r -a runs <<< "$plusargs"
    for args in "${runs[@]}"; do
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        log="$build/$(echo "$name" | tr '=,' '__').log"
        # shellcheck disable=SC2086
        "$build/obj/V$top" $args "+period_ns=$period_ns" > "$log" 2>&1
        status=$?
        last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
            passed=$((passed + 1))
            printf 'extra bench: %-18s %-16s PASS\n' "$top" "$name"
        else
            failed=$((failed + 1))
            printf 'extra bench: %-18s %-16s FAIL  (%s)\n' "$top" "$name" "$log"
            grep -m 8 'BENCH ERROR' "$log" | sed 's/^/    /'
        fi
    done
}

# Run the bench named on the command line, else every level's extra benches
if [ $# -eq 4 ]; then
    run_bench "$@"
else
    for config in signoff/eoc_partition.toml signoff/tarazed_eoc.toml; do
        while IFS=$'\t' read -r design top files plusargs; do
            run_bench "$design" "$top" "$files" "$plusargs"
        done < <(benches "$config")
    done
fi

echo "$passed passed, $failed failed"
[ $passed -gt 0 ] && [ $failed -eq 0 ]
