#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-}
mode=${2:-}
simulate=${SIMULATE:-tools/simulate.sh}
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
partition_log=build/eoc_partition/pnr/logs/5_place.log
top_chains=build/tarazed_eoc/pnr/scan_chains.tsv

fail() {
  echo "scan: FAIL $*"
  exit 1
}

case "$level" in
  eoc_partition|tarazed_eoc) ;;
  *) fail "level must be eoc_partition or tarazed_eoc, not '$level'" ;;
esac
case "$mode" in
  ""|--break) ;;
  *) fail "unknown mode '$mode' (only --break)" ;;
esac
work=build/checks/scan/$level${mode:+_broken}
mkdir -p "$work"

# Take the routed partition where it exists, else the placed one
partition_netlist=build/eoc_partition/final/eoc_partition.v
[ -r "$partition_netlist" ] || partition_netlist=build/eoc_partition/pnr/5_place.v
[ -r "$partition_netlist" ] || fail "no partition netlist (placed or routed)"
echo "scan: partition netlist $partition_netlist"

# Read the partition's chain lengths from the stitch report
mapfile -t partition_lengths < <(sed -n 's/^scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\2/p' "$partition_log" 2>/dev/null)
[ "${#partition_lengths[@]}" -eq 10 ] || fail "$partition_log gives ${#partition_lengths[@]} chain lengths, not 10"

lengths=$work/lengths.txt
if [ "$level" = eoc_partition ]; then
  netlists=("$partition_netlist")
  printf '%s\n' "${partition_lengths[@]}" > "$lengths"
  define=""
else
  # Take the routed top's netlist, or write the placed top's from its layout
  top_netlist=build/tarazed_eoc/final/tarazed_eoc.v
  if [ ! -r "$top_netlist" ]; then
    top_def=build/tarazed_eoc/pnr/6_place.def
    [ -r "$top_def" ] || fail "no top layout (placed or routed)"
    top_netlist=build/checks/tarazed_eoc_6_place.v
    if [ ! "$top_netlist" -nt "$top_def" ]; then
      NETLIST_DEF=$top_def NETLIST_OUT=$top_netlist NETLIST_LEF=build/eoc_partition/views/eoc_partition.lef \
        openroad -exit -no_init scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
        || { tail -5 "$work/netlist.log"; fail "cannot write a netlist of $top_def"; }
    fi
  fi
  echo "scan: top netlist $top_netlist"
  netlists=("$top_netlist" "$partition_netlist")

  # Top chains from the flow's chain report, then ten a partition
  [ -r "$top_chains" ] || fail "cannot read $top_chains"
  awk -F'\t' 'NR > 1 { sub(/^scan_in\[/, "", $1); sub(/\]$/, "", $1); count[$1]++ }
    END { for (chain = 0; chain < 12; chain++) print count[chain] + 0 }' "$top_chains" > "$lengths"
  for partition in 0 1 2 3; do
    printf '%s\n' "${partition_lengths[@]}" >> "$lengths"
  done
  define="+define+SCAN_TOP"
fi
if grep -qx 0 "$lengths"; then
  fail "a chain has no flops in the chain report"
fi
echo "scan: $(wc -l < "$lengths") chains, $(paste -sd+ "$lengths" | bc) flops"

# Cut one scan connection in a copy of the level's own netlist
if [ "$mode" = --break ]; then
  broken=$work/$(basename "${netlists[0]}")
  perl -pe 's/\.SCD\(([^()]*)\)/++$count == 100 ? ".SCD(1\x27b0)" : $&/ge' "${netlists[0]}" > "$broken"
  cmp -s "$broken" "${netlists[0]}" && fail "found no scan input to cut"
  echo "scan: scan input of the 100th scan flop tied low in $broken"
  netlists[0]=$broken
fi

# List the sources
files=$work/files.f
{
  [ -n "$define" ] && echo "$define"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  printf '%s\n' "${netlists[@]}"
  echo tb/scan_shift_tb.sv
} > "$files"

# Shift every chain
echo "scan: simulating $level, log in $work/sim.log"
"$simulate" scan_shift_tb "$files" "+lengths=$lengths" > "$work/sim.log" 2>&1
status=$?
grep '^scan:' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^scan: PASS all' "$work/sim.log"; then
  grep -m 10 -i 'error' "$work/sim.log" | grep -v '^scan:'
  echo "scan: FAIL $level"
  exit 1
fi
echo "scan: PASS $level"
