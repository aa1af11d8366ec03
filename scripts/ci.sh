#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Count a finished step from its exit status
count() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $seconds s, last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Run one named step in the foreground
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  count "$name" $? $((SECONDS - start))
}

# Start one named step in the background; wait_steps collects it
declare -A running
start_step() {
  local name=$1
  shift
  echo "ci: $name started: $*"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
  running[$name]=$SECONDS
}

wait_steps() {
  wait
  local name
  for name in "${!running[@]}"; do
    count "$name" "$(cat "build/ci/$name.status" 2>/dev/null || echo 1)" $((SECONDS - running[$name]))
  done
  running=()
}

levels=(fdb_cache fdb_home fdb_top)
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Check the lock, design, bench, coverage and mutants at each level, four cores each
for level in "${levels[@]}"; do
  start_step "function-$level" signoff run "signoff/$level.toml" --only "$checks" -j 4 \
    --out "build/signoff/ci-function-$level"
done
wait_steps

# Run the flow at full size through detailed routing, partitions first
start_step flow-fdb_cache make cache-finish cache-views
start_step flow-fdb_home make home-finish home-views
wait_steps
step flow-fdb_top make top-finish

# Check constraints and taps on each placed level
for level in "${levels[@]}"; do
  start_step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/place.def" -j 4 \
    --out "build/signoff/ci-early-$level"
done
wait_steps

# Hold the placed levels to the floorplan and scan targets
step floorplan make check-floorplan

# Hold the flow's results to the pending list
step flow-results python3 scripts/flow_results.py

# Prove the last netlist of each level equal to its RTL
for level in "${levels[@]}"; do
  step "equivalence-$level" make "equiv-${level#fdb_}"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
