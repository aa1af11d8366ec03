#!/usr/bin/env bash
# Bad inputs for the flow-results gate

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/flow_results/bad
mkdir -p "$out"
missed=0

# Run the gate on one doctored copy: CASE, then the FAIL text it must print, or "pass"
run_case() {
  local name=$1 pattern=$2
  python3 tests/cases/flow_results_bad.py "$build" "$out/$name" "$name" || { missed=$((missed + 1)); return; }
  python3 scripts/flow_results.py --build "$out/$name" --pending "$out/$name/pending" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$pattern" = pass ]; then
    [ $status -eq 0 ] || { echo "  MISSED: the undoctored copy failed"; missed=$((missed + 1)); }
    tail -1 "$out/$name.log" | sed 's/^/  /'
    return
  fi
  if [ $status -eq 0 ]; then
    echo "  MISSED: exit 0"
    missed=$((missed + 1))
  elif ! grep -q "^FAIL.*$pattern" "$out/$name.log"; then
    echo "  MISSED: no FAIL line with '$pattern'"
    missed=$((missed + 1))
  fi
  grep -E "^FAIL|passed, .* failed" "$out/$name.log" | sed 's/^/  /'
}

if [ ! -s "$build/fdb_top/route.ends.rpt" ]; then
  echo "run the flow through detailed route first: no ends report of the top in $build/fdb_top"
  exit 1
fi

# The copy as it is, then one change at a time to the top's results or to the pending list
run_case copy pass
run_case top-worse "worse than the row's -15.2 ps"
run_case other-setup-end "flow-fdb_top-setup: .*not named in the row"
run_case other-unconstrained "flow-fdb_top-unconstrained: .*not named in the row"
run_case no-figure "no setup_wns in route.rpt"
run_case no-ends "cannot be read from route.ends.rpt"
run_case cut-ends "8 setup ends counted, 4 listed"
run_case unparsed-row "does not lead with"

echo "$missed cases missed"
exit $((missed > 0))
