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

# Start one named step in the background; wait_for or wait_steps collects it
declare -A running
declare -A pids
start_step() {
  local name=$1
  shift
  echo "ci: $name started: $*"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
  pids[$name]=$!
  running[$name]=$SECONDS
}

# Collect the named background steps
wait_for() {
  local name
  for name in "$@"; do
    wait "${pids[$name]}"
    count "$name" "$(cat "build/ci/$name.status" 2>/dev/null || echo 1)" $((SECONDS - running[$name]))
    unset "running[$name]" "pids[$name]"
  done
}

# Collect every background step still running
wait_steps() {
  wait_for "${!running[@]}"
}

levels=(fdb_cache fdb_home fdb_top)
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Check the lock, design, bench, coverage and mutants at each level while the partitions' flows
# run on four threads each
# The top's mutant check is the longest step (1,794 s on four cores in run ci-r1), and the
# partitions' checks end in about 10 minutes, so the top gets eight cores and the partitions three.
declare -A function_cores=([fdb_cache]=3 [fdb_home]=3 [fdb_top]=8)
for level in "${levels[@]}"; do
  start_step "function-$level" signoff run "signoff/$level.toml" --only "$checks" -j "${function_cores[$level]}" \
    --out "build/signoff/ci-function-$level"
done
start_step flow-fdb_cache make THREADS=4 cache-finish cache-views
start_step flow-fdb_home make THREADS=4 home-finish home-views

# Run the top's flow once both partitions' views are written
wait_for flow-fdb_cache flow-fdb_home
start_step flow-fdb_top make THREADS=4 top-finish

# Check constraints and taps on each placed partition meanwhile, and on the top after its flow
for level in fdb_cache fdb_home; do
  start_step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/place.def" -j 2 \
    --out "build/signoff/ci-early-$level"
done
wait_for flow-fdb_top
start_step early-fdb_top signoff run signoff/fdb_top.toml --early build/fdb_top/place.def -j 2 \
  --out build/signoff/ci-early-fdb_top

# Prove the last netlist of each level equal to its RTL, side by side
for level in "${levels[@]}"; do
  start_step "equivalence-$level" make THREADS=4 "equiv-${level#fdb_}"
done

# Run the whole bench list meanwhile, since its depth-48 build is not one that sign-off's bench
# check makes
start_step bench make bench

# Hold the placed levels to the floorplan and scan targets, and the flow's results to the
# pending list
step floorplan make check-floorplan
step flow-results python3 scripts/flow_results.py
wait_steps

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
