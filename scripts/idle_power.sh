#!/usr/bin/env bash
# Idle against workload standard-cell power, and the block's power by class
#
# synth: the synthesized netlists, without wires.
# routed: the routed netlists with each level's extracted parasitics at the
# typical corner (the partition's on all four instances). It also gives the
# block's power by class and clock domain at idle and at the workload, and
# its leakage at the slow corner.
# Modes that spoil an input, which the check must then fail: --swap swaps
# the activity files; --cut-spef leaves one loaded net out of the top's
# parasitics.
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
work=build/checks/power/$stage${mode:+_${mode#--}}
mkdir -p "$work"

fail() {
  echo "power: FAIL $*"
  exit 1
}

case "$mode" in
  ""|--swap|--cut-spef) ;;
  *) fail "unknown mode '$mode' (--swap or --cut-spef)" ;;
esac
[ "$mode" = --cut-spef ] && [ "$stage" != routed ] && fail "--cut-spef needs the routed stage"
: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}"
: "${SRAM_DIR:=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}"
export PLATFORM_DIR SRAM_DIR
threads=${POWER_THREADS:-4}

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
  python3 scripts/plain_names.py "$1" "$work/$2.v" "$work/$2.names.json" | sed 's/^/power: /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot copy $1"
done

# Extract each routed level at the typical corner, as sign-off extracts it,
# and give the parasitics the netlist copies' plain names
wires=none
if [ "$stage" = routed ]; then
  wires=extracted
  for level in eoc_partition tarazed_eoc; do
    def=build/$level/final/$level.def
    [ -r "$def" ] || fail "cannot read $def"
    lefs=""
    [ $level = tarazed_eoc ] && lefs=build/eoc_partition/views/eoc_partition.lef
    echo "power: extracting $def at the typical corner"
    rm -rf "$work/extract_$level"
    EXTRACT_DEF=$def EXTRACT_DIR=$work/extract_$level EXTRACT_CORNERS=typ EXTRACT_LEFS=$lefs \
      openroad -exit -no_init -no_splash -threads "$threads" flow/common/extract_corners.tcl > "$work/extract_$level.log" 2>&1 \
      || fail "cannot extract $def (see $work/extract_$level.log)"
    python3 scripts/spef_plain.py "$work/extract_$level/typ.spef" "$work/$level.spef" "$work/$level.names.json" \
      | sed 's/^/power: /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot copy the parasitics of $level"
  done
  if [ "$mode" = --cut-spef ]; then
    # Leave the first loaded clock net out of the top's parasitics
    python3 - "$work/tarazed_eoc.spef" <<'CUT' || fail "cannot cut a net from the parasitics"
import re, sys
path = sys.argv[1]
text = open(path).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
for match in re.finditer(r"^\*D_NET (\*\d+) [^\n]*\n.*?^\*END\n", text, re.M | re.S):
    if names.get(match.group(1), "").startswith("clknet_") and match.group(0).count("*I ") > 1:
        print(f"power: net {names[match.group(1)]} left out of the top's parasitics on purpose")
        open(path, "w").write(text[:match.start()] + text[match.end():])
        sys.exit(0)
sys.exit(1)
CUT
  fi
fi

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

# Sum every cell of each activity at the typical corner, with the wires
# of the stage, and the leakage of the idle block at the slow corner
power_run() {
  local name=$1 vcd=$2 corner=$3 run_wires=$4
  mkdir -p "$work/$name"
  echo "power: power of $name at the $corner corner, wires $run_wires, log in $work/$name/power.log"
  POWER_CORNER=$corner POWER_WIRES=$run_wires POWER_VCD=$vcd POWER_JSON=$work/$name/power.json \
    POWER_CELLS=$work/$name/cells.tsv POWER_PARTITION_NETLIST=$work/eoc_partition.v POWER_TOP_NETLIST=$work/tarazed_eoc.v \
    POWER_PARTITION_SPEF=$work/eoc_partition.spef POWER_TOP_SPEF=$work/tarazed_eoc.spef \
    sta -no_init -exit scripts/layout_power.tcl > "$work/$name/power.log" 2>&1
  local status=$?
  grep '^power:' "$work/$name/power.log" | sed 's/^/  /'
  [ $status -eq 0 ] && [ -s "$work/$name/power.json" ] || fail "power of $name could not be computed"
}
power_run workload "$workload_vcd" typ $wires
power_run idle "$idle_vcd" typ $wires
# Leakage does not depend on the wires
power_run idle_slow "$idle_vcd" slow none

# Classes and clock domains of each activity
python3 scripts/power_classes.py "$work/eoc_partition.v" "$work/tarazed_eoc.v" workload="$work/workload/cells.tsv" \
  idle="$work/idle/cells.tsv" idle_slow="$work/idle_slow/cells.tsv" --json "$work/classes.json" | sed 's/^/power: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the power classes could not be computed"

# Compare the standard cells, memories left out, and sum the block
python3 - "$work" "$limit" "$stage" "$wires" <<'EOF'
import json
import sys

work, limit, stage, wires = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
cells, block = {}, {}
summary = {"stage": stage, "wires": wires}
print(f"power: {'activity':<10} {'sequential':>11} {'logic':>9} {'clock':>9} {'memories':>9} {'leakage':>9} "
      f"{'cells_mW':>9} {'block_mW':>9}")
for test in ("workload", "idle", "idle_slow"):
    groups = json.load(open(f"{work}/{test}/power.json"))
    total = {name: groups[name]["total"] * 1e3 for name in ("Sequential", "Combinational", "Clock", "Macro")}
    leakage = sum(groups[name]["leakage"] for name in ("Sequential", "Combinational", "Clock", "Macro")) * 1e3
    cells[test] = total["Sequential"] + total["Combinational"] + total["Clock"]
    block[test] = cells[test] + total["Macro"]
    summary[test] = {"cells_mW": cells[test], "memories_mW": total["Macro"], "leakage_mW": leakage,
                     "block_mW": block[test]}
    print(f"power: {test:<10} {total['Sequential']:11.3f} {total['Combinational']:9.3f} {total['Clock']:9.3f} "
          f"{total['Macro']:9.3f} {leakage:9.3f} {cells[test]:9.3f} {block[test]:9.3f}")
share = 100.0 * cells["idle"] / cells["workload"]
summary["idle_share_pct"] = share
json.dump(summary, open(f"{work}/summary.json", "w"), indent=1)
print(f"power: block at the typical corner: workload {block['workload']:.3f} mW, idle {block['idle']:.3f} mW; "
      f"idle leakage at the slow corner {summary['idle_slow']['leakage_mW']:.3f} mW")
verdict = "PASS" if share <= limit else "FAIL"
print(f"power: {verdict} idle standard-cell power is {share:.1f}% of the workload's, at most {limit:.0f}% "
      f"({stage} netlists, wires {wires})")
sys.exit(verdict != "PASS")
EOF
