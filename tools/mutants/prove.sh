#!/usr/bin/env bash
# Mutant equivalence proof
set -u

job=$1
name=$(basename "$job" .job)
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read the job's keys
key() {
  sed -n "s/^$1 //p" "$job"
}

unit=$(key unit)
sources=$(key sources)
edited=$(key edit)
change=$(key change)
method=$(key method)
clocks=$(key clocks)
reset=$(key reset)
budget=$(key budget)
budget=${budget:-600}
standin=$(key standin)

say() {
  echo "prove-mutants: $name: $*"
}

# Work in the real folder, because the checker refuses paths through a link
mkdir -p build/mutants
run=$(realpath build/mutants)/$name
rm -rf "$run"
mkdir -p "$run/in"

# Take only the two known methods
if [ "$method" != combinational ] && [ "$method" != sequential ]; then
  say "no method '$method'"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi

# Refuse a job whose change could miss the unit
if [ -z "$unit" ] || [ -z "$clocks" ]; then
  say "the job names no unit or no clock"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi
if [ "$method" = sequential ] && [ -z "$reset" ]; then
  say "a sequential proof needs a reset"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi
if [ "$(printf '%s\n' $sources | grep -cxF -- "$edited")" != 1 ]; then
  say "$edited is not one of the unit's sources"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi

# See that the text the change rests on is still there
while read -r text; do
  if [ "$(grep -cF -- "$text" "$edited")" != 1 ]; then
    say "$edited no longer holds: $text"
    echo "ERROR" > "$run/verdict.txt"
    exit 2
  fi
done < <(key holds)

# Make the mutant copy and see that exactly one line changed
sed -e "$change" "$edited" > "$run/$(basename "$edited")"
removed=$(diff "$edited" "$run/$(basename "$edited")" | grep -c '^<')
added=$(diff "$edited" "$run/$(basename "$edited")" | grep -c '^>')
if [ "$removed" != 1 ] || [ "$added" != 1 ]; then
  say "the change does not fit $edited ($removed lines out, $added in)"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi
diff "$edited" "$run/$(basename "$edited")" | sed -n 's/^[<>]/  &/p'
mutant_sources=$(for source in $sources; do
  if [ "$source" = "$edited" ]; then echo "$run/$(basename "$edited")"; else echo "$source"; fi
done)

# Write both copies as references, without assertions as the mutation check reads them
say "references of $unit"
gatesyn ref --top "$unit" --lib "$library" --ignore-assertions --findings "$run/in/findings.txt" \
  -o "$run/in/original.v" $sources > "$run/ref_original.log" 2>&1 \
  || { tail -5 "$run/ref_original.log"; echo "ERROR" > "$run/verdict.txt"; exit 2; }
gatesyn ref --top "$unit" --lib "$library" --ignore-assertions \
  -o "$run/mutant_ref.v" $mutant_sources > "$run/ref_mutant.log" 2>&1 \
  || { tail -5 "$run/ref_mutant.log"; echo "ERROR" > "$run/verdict.txt"; exit 2; }

# Stop if the change left the unit's reference as it was, since the proof
# would then compare the original with itself
if cmp -s "$run/in/original.v" "$run/mutant_ref.v"; then
  say "the change does not reach $unit"
  echo "ERROR" > "$run/verdict.txt"
  exit 2
fi

# Lower the mutant to single-bit cells, since the checker takes word cells in the golden alone
# Its x bits are tied to 0, because the checker refuses x in the candidate, and the
# original keeps its own x as free values that the mutant has to match.
yosys -q -l "$run/lower.log" -p "read_liberty -lib $library; read_verilog -icells $run/mutant_ref.v; hierarchy -top $unit; techmap; setundef -undriven -zero; opt_clean; write_verilog -noattr -noexpr $run/in/mutant.v" \
  > /dev/null 2>&1 || { tail -5 "$run/lower.log"; echo "ERROR" > "$run/verdict.txt"; exit 2; }

# Run the job's stand-in instead of the checker, where the checker was seen
# to leave the proof undecided
# The stand-in's exit code counts as the checker's: 0 proved, 1 a difference.
if [ -n "$standin" ]; then
  say "stand-in for the checker: $standin"
  start=$(date +%s)
  MUTANT_FILE="$run/$(basename "$edited")" bash -c "$standin" 2>&1 | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) verdict=PROVED ;;
    1) verdict=DIFFERS ;;
    2) verdict=UNDECIDED ;;
    *) verdict=ERROR ;;
  esac
  echo "$verdict $seconds stand-in" > "$run/verdict.txt"
  say "$verdict in $seconds s by the stand-in"
  case $verdict in
    PROVED) exit 0 ;;
    DIFFERS) exit 1 ;;
    *) exit 2 ;;
  esac
fi

# Write the job: registers paired by name, or compared from reset on
{
  echo "input_paths:"
  echo "  - ['in/original.v', 'in/original.v.boxes']"
  echo "  - ['in/mutant.v', 'in/original.v.boxes']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  echo "liberty_files: ['$library']"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  if [ "$method" = combinational ]; then
    echo "mode: strict"
  else
    echo "mode: reset"
    echo "reset: {$reset: 0}"
    echo "reset_cycles: 1"
    echo "clock_gates: as_enables"
  fi
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: ${PROVE_THREADS:-4}"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$run/job.yaml"

# Run the checker
say "$method proof, budget $budget s"
start=$(date +%s)
(cd "$run" && eqcheck --config job.yaml > eqcheck.txt 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -o 'Verdict: .*' "$run/eqcheck.txt" | sed 's/^/  /'

# Only exit 0 of the checker, with its report saying so, is a proof
# A control needs exit 1 with a report of a difference.
report_verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$run/report.json" 2>/dev/null)
if [ "$status" = 0 ] && [ "$report_verdict" != EQUIVALENT ]; then
  say "exit 0, but the report says '$report_verdict'"
  status=5
fi
if [ "$status" = 1 ] && [ "$report_verdict" != NOT-EQUIVALENT ]; then
  say "exit 1, but the report says '$report_verdict'"
  status=5
fi
case $status in
  0) verdict=PROVED ;;
  1) verdict=DIFFERS ;;
  2) verdict=UNDECIDED ;;
  *) verdict=ERROR ;;
esac
echo "$verdict $seconds" > "$run/verdict.txt"
say "$verdict in $seconds s"
case $verdict in
  PROVED) exit 0 ;;
  DIFFERS) exit 1 ;;
  *) exit 2 ;;
esac
