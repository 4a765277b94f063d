#!/usr/bin/env bash
# Unknown states after reset
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-}
stage=${2:-synth}
mode=${3:-}
simulate=${SIMULATE:-tools/simulate.sh}
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "xprop: FAIL $*"
  exit 1
}

case "$level" in
  eoc_partition|tarazed_eoc) ;;
  *) fail "level must be eoc_partition or tarazed_eoc, not '$level'" ;;
esac
case "$mode" in
  "") plusarg="" ;;
  --skip-reset) plusarg="+skip_reset" ;;
  *) fail "unknown mode '$mode' (only --skip-reset)" ;;
esac
work=build/checks/xprop/${level}_$stage${mode:+_no_reset}
mkdir -p "$work"

# Pick the partition netlist of the stage
# The RTL stage runs the design's own sources, assertions included.
case "$stage" in
  rtl) partition_netlist="" ;;
  synth) partition_netlist=build/eoc_partition/synth/eoc_partition.v ;;
  placed) partition_netlist=build/eoc_partition/pnr/5_place.v ;;
  routed) partition_netlist=build/eoc_partition/final/eoc_partition.v ;;
  *) fail "stage must be rtl, synth, placed or routed, not '$stage'" ;;
esac
if [ "$stage" = rtl ]; then
  mapfile -t netlists < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  [ ${#netlists[@]} -gt 0 ] || fail "design.json lists no RTL files"
  for source in "${netlists[@]}"; do
    [ -r "$source" ] || fail "cannot read $source"
  done
else
  [ -r "$partition_netlist" ] || fail "cannot read $partition_netlist"
  netlists=("$partition_netlist")
fi

# Pick the top netlist of the stage, writing it from the layout where needed
if [ "$level" = tarazed_eoc ] && [ "$stage" != rtl ]; then
  case "$stage" in
    synth) top_netlist=build/tarazed_eoc/synth/tarazed_eoc.v; top_def="" ;;
    placed) top_def=build/tarazed_eoc/pnr/6_place.def ;;
    routed) top_netlist=build/tarazed_eoc/final/tarazed_eoc.v; top_def="" ;;
  esac
  if [ -n "$top_def" ]; then
    [ -r "$top_def" ] || fail "cannot read $top_def"
    top_netlist=build/checks/tarazed_eoc_$(basename "$top_def" .def).v
    if [ ! "$top_netlist" -nt "$top_def" ]; then
      NETLIST_DEF=$top_def NETLIST_OUT=$top_netlist NETLIST_LEF=build/eoc_partition/views/eoc_partition.lef \
        openroad -exit -no_init scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
        || { tail -5 "$work/netlist.log"; fail "cannot write a netlist of $top_def"; }
    fi
  fi
  [ -r "$top_netlist" ] || fail "cannot read $top_netlist"
  netlists=("$top_netlist" "$partition_netlist")
fi
echo "xprop: $level $stage from ${#netlists[@]} files"

# List the sources
files=$work/files.f
{
  [ "$level" = tarazed_eoc ] && echo "+define+XPROP_TOP"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  printf '%s\n' "${netlists[@]}"
  echo tb/xprop_tb.sv
} > "$files"

# Run from the unknown state
echo "xprop: simulating, log in $work/sim.log"
"$simulate" xprop_tb "$files" $plusarg > "$work/sim.log" 2>&1
status=$?
grep '^xprop:' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^xprop: PASS all' "$work/sim.log"; then
  grep -m 10 -i -A1 'error' "$work/sim.log" | grep -v '^xprop:'
  echo "xprop: FAIL $level $stage"
  exit 1
fi
echo "xprop: PASS $level $stage"
