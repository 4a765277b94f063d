#!/usr/bin/env bash
# Idle against workload standard-cell power
set -u -o pipefail
cd "$(dirname "$0")/.."

stage=${1:-synth}
mode=${2:-}
limit=15.0
period=8.6955
window_cycles=3000
root=$PWD
simulate=$(realpath "${SIMULATE:-tools/simulate.sh}")
: "${PDK_ROOT:=/opt/pdk}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/checks/power/$stage${mode:+_swapped}
mkdir -p "$work"

fail() {
  echo "power: FAIL $*"
  exit 1
}

case "$mode" in
  ""|--swap) ;;
  *) fail "unknown mode '$mode' (only --swap)" ;;
esac

# Pick the netlists of the stage, the top written from its layout where needed
case "$stage" in
  synth)
    partition_netlist=build/eoc_partition/synth/eoc_partition.v
    top_netlist=build/tarazed_eoc/synth/tarazed_eoc.v
    ;;
  placed)
    partition_netlist=build/eoc_partition/pnr/5_place.v
    top_def=build/tarazed_eoc/pnr/6_place.def
    top_netlist=build/checks/tarazed_eoc_6_place.v
    [ -r "$top_def" ] || fail "cannot read $top_def"
    if [ ! "$top_netlist" -nt "$top_def" ]; then
      NETLIST_DEF=$top_def NETLIST_OUT=$top_netlist NETLIST_LEF=build/eoc_partition/views/eoc_partition.lef \
        openroad -exit -no_init scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
        || fail "cannot write a netlist of $top_def"
    fi
    ;;
  routed)
    partition_netlist=build/eoc_partition/final/eoc_partition.v
    top_netlist=build/tarazed_eoc/final/tarazed_eoc.v
    ;;
  *) fail "stage must be synth, placed or routed, not '$stage'" ;;
esac

# Copy both netlists with plain names, so that the activity file and the timer agree
for pair in "$partition_netlist eoc_partition" "$top_netlist tarazed_eoc"; do
  set -- $pair
  [ -r "$1" ] || fail "cannot read $1"
  python3 scripts/plain_names.py "$1" "$work/$2.v" | sed 's/^/power: /' || fail "cannot copy $1"
done

# List the chip's netlists, the kit's models and the top testbench
files=$work/files.f
{
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$root/$work/eoc_partition.v"
  echo "$root/$work/tarazed_eoc.v"
  python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]' | sed "s|^|$root/|"
} > "$files"

for test in workload idle; do
  mkdir -p "$work/$test"

  # Run the test once on the netlist to find its measuring window
  echo "power: running +test=$test on the $stage netlist"
  (cd "$work/$test" && "$simulate" tarazed_eoc_tb "$root/$files" "+test=$test" "+period_ns=$period" > run.log 2>&1)
  start=$(sed -n "s/^FIGURE ${test}_start_ns //p" "$work/$test/run.log")
  end=$(sed -n "s/^FIGURE ${test}_end_ns //p" "$work/$test/run.log")
  [ -n "$start" ] && [ -n "$end" ] || fail "+test=$test gave no window (see $work/$test/run.log)"
  verdict=$(grep -m1 -e '^BENCH PASS' -e '^BENCH FAIL' "$work/$test/run.log" || echo "no verdict")
  echo "power: $test window $start to $end ns, testbench on the netlist: $verdict"
  grep -m 3 '^BENCH ERROR' "$work/$test/run.log" | sed 's/^/power:   /'

  # Dump the middle of the window, the same length for both tests
  from=$(echo "($start + $end) / 2 - $window_cycles * $period / 2" | bc -l)
  to=$(echo "($start + $end) / 2 + $window_cycles * $period / 2" | bc -l)
  {
    printf '+define+ACTIVITY_FROM_NS=%.3f\n+define+ACTIVITY_TO_NS=%.3f\n' "$from" "$to"
    cat "$files"
    echo "$root/tb/power_window.sv"
  } > "$work/$test/files.f"
  echo "power: dumping $window_cycles cycles of +test=$test"
  (cd "$work/$test" && "$simulate" "tarazed_eoc_tb power_window" files.f "+test=$test" "+period_ns=$period" > dump.log 2>&1)
  grep -q '^power: activity written' "$work/$test/dump.log" || fail "no activity written for +test=$test (see $work/$test/dump.log)"

  # Give the activity plain identifier codes for the timer's reader
  python3 scripts/vcd_plain_ids.py "$work/$test/activity.vcd" "$work/$test/activity_plain.vcd" | sed 's/^/power: /' \
    || fail "no plain activity for +test=$test"
  mv "$work/$test/activity_plain.vcd" "$work/$test/activity.vcd"
done

# Swap the activity files on request, to show that the check catches it
workload_vcd=$work/workload/activity.vcd
idle_vcd=$work/idle/activity.vcd
if [ "$mode" = --swap ]; then
  workload_vcd=$work/idle/activity.vcd
  idle_vcd=$work/workload/activity.vcd
  echo "power: activity files swapped on purpose"
fi

# Sum the standard cells of each activity at the typical corner
for test in workload idle; do
  vcd_variable=${test}_vcd
  echo "power: power of $test activity, log in $work/$test/power.log"
  POWER_VCD=${!vcd_variable} POWER_JSON=$work/$test/power.json \
    POWER_PARTITION_NETLIST=$work/eoc_partition.v POWER_TOP_NETLIST=$work/tarazed_eoc.v \
    openroad -exit -no_init scripts/idle_power.tcl > "$work/$test/power.log" 2>&1 \
    || { tail -5 "$work/$test/power.log"; fail "power of $test could not be computed"; }
  grep -m1 'Annotated' "$work/$test/power.log" | sed 's/^/power:   /'
done

# Compare, memories left out
python3 - "$work" "$limit" <<'EOF'
import json
import sys

work, limit = sys.argv[1], float(sys.argv[2])
cells = {}
print(f"power: {'activity':<10} {'sequential':>11} {'logic':>9} {'clock':>9} {'memories':>9} {'cells_mW':>9}")
for test in ("workload", "idle"):
    groups = json.load(open(f"{work}/{test}/power.json"))
    total = {name: groups[name]["total"] * 1e3 for name in ("Sequential", "Combinational", "Clock", "Macro")}
    cells[test] = total["Sequential"] + total["Combinational"] + total["Clock"]
    print(f"power: {test:<10} {total['Sequential']:11.3f} {total['Combinational']:9.3f} {total['Clock']:9.3f} "
          f"{total['Macro']:9.3f} {cells[test]:9.3f}")
share = 100.0 * cells["idle"] / cells["workload"]
verdict = "PASS" if share <= limit else "FAIL"
print(f"power: {verdict} idle standard-cell power is {share:.1f}% of the workload's, at most {limit:.0f}%")
sys.exit(verdict != "PASS")
EOF
