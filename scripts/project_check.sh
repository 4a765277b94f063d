#!/usr/bin/env bash
# Project check against the pending list
set -u -o pipefail
cd "$(dirname "$0")/.."

key=${1:-}
shift || true
pending=signoff/pending

say() {
  echo "project-check: $key: $*"
}

if [ -z "$key" ] || [ $# -eq 0 ]; then
  echo "project-check: usage: project_check.sh KEY COMMAND..."
  exit 2
fi
if [ ! -r "$pending" ]; then
  say "cannot read $pending"
  exit 1
fi

# Run the check and keep its output
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Rows of this check, one an item: KEY/ITEM and its reason
mapfile -t rows < <(awk -v key="$key" 'index($1, key "/") == 1 {print $1}' "$pending")

# Items that failed, from lines such as 'check: FAIL utilization: ...'
# An item's spaces become underscores in its row's key.
mapfile -t failed < <(sed -n -E 's/^[a-z-]+: FAIL ([^:]+):.*/\1/p' "$log" | tr ' ' '_' | sort -u)

# Hold the result to the rows
faults=0
if [ "$status" -eq 0 ]; then
  if [ ${#failed[@]} -gt 0 ]; then
    say "exit 0, but it printed ${#failed[@]} failed items"
    faults=1
  fi
else
  if [ ${#failed[@]} -eq 0 ]; then
    say "failed with exit $status and named no failed item"
    faults=1
  fi
  for item in "${failed[@]}"; do
    if printf '%s\n' "${rows[@]}" | grep -qxF "$key/$item"; then
      say "listed miss: $item ($(awk -v row="$key/$item" '$1 == row {$1 = ""; print substr($0, 2)}' "$pending"))"
    else
      say "FAIL $item, not listed in $pending"
      faults=1
    fi
  done
fi
for row in "${rows[@]}"; do
  if ! printf '%s\n' "${failed[@]}" | grep -qxF "${row#"$key"/}"; then
    say "$pending lists $row, which did not fail: remove the row"
    faults=1
  fi
done

if [ $faults -ne 0 ]; then
  say "FAIL"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  say "PASS"
else
  say "OPEN, every failed item is listed in $pending"
fi
exit 0
