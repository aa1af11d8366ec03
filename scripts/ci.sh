#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# Check a sign-off run's verdict; PARTIAL and OPEN pass, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; status=$?; exit $status' signoff "$@" --out "build/signoff/ci-$name"
}

levels=(fdb_cache fdb_home fdb_top)

# Check the lock, design and bench at each level
for level in "${levels[@]}"; do
  signoff_step "function-$level" "signoff/$level.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}"
done

# Run the flow at full size, partitions first
step flow-partitions make -j 2 cache-route home-route
step flow-top make top-route

# Check constraints and taps on each placed level
for level in "${levels[@]}"; do
  signoff_step "early-$level" "signoff/$level.toml" --early "build/$level/place.def"
done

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
