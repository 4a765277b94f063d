#!/usr/bin/env bash
# In-flight survivor of the sorter, by induction
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:-bounded}
depth=12
budget=${IN_FLIGHT_BUDGET:-3600}
line='assign done_load = r2_valid || r1_valid || (read_enable != 2'"'"'b00) || drain_load || (sort_done != drain_bin);'

say() {
  echo "in-flight: $mode: $*"
}

if [ "$mode" != bounded ] && [ "$mode" != free ]; then
  echo "in-flight: usage: prove_in_flight.sh [bounded|free]"
  exit 2
fi

# See that the load term that the property rests on is still in the RTL,
# and that a mutant handed over inverts exactly its in-flight term
if [ "$(grep -cF -- "$line" rtl/bin_sorter.sv)" != 1 ]; then
  say "rtl/bin_sorter.sv no longer holds: $line"
  exit 2
fi
mutant_line=${line/= r2_valid || r1_valid ||/= !(r2_valid || r1_valid) ||}
if [ -n "${MUTANT_FILE:-}" ] && [ "$(grep -cF -- "$mutant_line" "$MUTANT_FILE")" != 1 ]; then
  say "$MUTANT_FILE is not the mutant that the property covers: $mutant_line"
  exit 2
fi

mkdir -p build/in_flight
run=$(realpath build/in_flight)/$mode
rm -rf "$run"
mkdir -p "$run"

# Drive the sorter from the bounded time base, or from a free one, on which
# the mutant does differ
timed=tools/mutants/sorter_timed.sv
if [ "$mode" = free ]; then
  sed -e 's/input  logic \[14:0\] time_step/input  logic [21:0] time_step/' \
      -e "s/time_now <= time_now + {7'd0, time_step};/time_now <= time_now + time_step;/" \
      "$timed" > "$run/sorter_timed.sv"
  if [ "$(diff "$timed" "$run/sorter_timed.sv" | grep -c '^>')" != 2 ]; then
    say "the free time base does not fit $timed"
    exit 2
  fi
  timed=$run/sorter_timed.sv
fi
sources=""
for file in scripts/formal/icg_box.sv "$timed" tools/mutants/sorter_gated.sv rtl/clock_gate.sv rtl/bin_sorter.sv; do
  sources+=" $(realpath "$file")"
done

# Build the property on one clock
# The script's interpreter can crash on exit after the file is written, so
# the log's last line and the file decide, not the exit status.
say "property on sorter_timed"
PROPERTY_SOURCES=$sources bash -c 'cd "$1" && yosys -q -l property.log -y "$2" > /dev/null 2>&1; exit 0' \
  property "$run" "$(realpath scripts/formal/in_flight_property.py)" 2> /dev/null
if ! grep -q "^property: wrote property.il" "$run/property.log" || [ ! -s "$run/property.il" ]; then
  grep -i "error\|property:" "$run/property.log" | tail -5
  say "ERROR, the property was not built"
  exit 2
fi
grep "^property:" "$run/property.log" | sed 's/^/  /'

# Prove it by induction over $depth cycles
cat > "$run/proof.sby" <<EOF
[options]
mode prove
depth $depth
timeout $budget

[engines]
smtbmc yices

[script]
read_rtlil property.il
prep -top sorter_timed

[files]
property.il
EOF
say "induction, depth $depth, budget $budget s"
start=$(date +%s)
(cd "$run" && sby -f proof.sby > proof.log 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$run/proof.log" | tail -1)
grep -E "summary: (engine_0|successful|  failed)" "$run/proof.log" | sed 's/^.*summary: /  /'

# Only a passed induction is a proof, and only a trace shows a difference
case $status in
  PASS)
    say "PROVED in $seconds s"
    exit 0 ;;
  FAIL)
    say "DIFFERS, a reachable cycle breaks the property ($seconds s)"
    exit 1 ;;
  *)
    say "UNDECIDED, the proof ended with '${status:-no verdict}' after $seconds s"
    exit 2 ;;
esac
