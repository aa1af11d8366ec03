#!/usr/bin/env bash
# Bad inputs for the rev B checks

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
pnr=${PNR:?the router command}
compare=$build/compare
out=$compare/bad
mkdir -p "$out"
missed=0

# Run one case: NAME, the FAIL text it must print, then the command
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "case $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "  MISSED: exit 0"
    missed=$((missed + 1))
  elif ! grep -q "FAIL.*$pattern" "$out/$name.log"; then
    echo "  MISSED: no FAIL line with '$pattern'"
    missed=$((missed + 1))
  fi
  grep -E -A2 "FAIL" "$out/$name.log" | grep -v "^--" | head -4 | sed 's/^/  /'
}

# Make a doctored copy of rev B's top and list its cells
doctor() {
  local name=$1
  BAD_DATABASE=$build/fdb_top/revb.odb BAD_OUT=$out/$name.odb $pnr tests/cases/$name.tcl \
    > "$out/$name.doctor.log" 2>&1 || { echo "  $name: the copy was not made"; missed=$((missed + 1)); return 1; }
  grep -E "^moved" "$out/$name.doctor.log" | sed 's/^/  /'
  CLOCK_DATABASE=$out/$name.odb CLOCK_OUT=$out/$name.cells $pnr scripts/clock_cells.tcl \
    > "$out/$name.cells.log" 2>&1 || { echo "  $name: no cell list"; missed=$((missed + 1)); return 1; }
}

# The comparison on rev B with one clock buffer moved, then with 4% of the top's cells moved
if [ ! -s "$compare/b/fdb_top.cells" ]; then
  echo "run make clock-compare first: no cell list of rev B in $compare/b"
  exit 1
fi
doctor clock_moved && expect_fail clock-moved "fdb_top *clock tree" env COMPARE_IN="$compare" \
  COMPARE_B_fdb_top="$out/clock_moved.cells" COMPARE_REPORT="$out/clock-moved.txt" tclsh scripts/clock_compare.tcl
doctor cells_moved && expect_fail cells-moved "fdb_top *disturbance" env COMPARE_IN="$compare" \
  COMPARE_B_fdb_top="$out/cells_moved.cells" COMPARE_REPORT="$out/cells-moved.txt" tclsh scripts/clock_compare.tcl

# The budget check on rev B's functional constraints with the pipes at rev A's 40%
sed 's/0\.55 \* \$clk_period/0.40 * $clk_period/' constraints/fdb_top_revb.func.sdc > "$out/pipe_40.func.sdc"
expect_fail pipe-40 "pipe\*" env BUDGET_SDC="$out/pipe_40.func.sdc" BUDGET_OUT="$out/pipe-40" $pnr scripts/port_budgets.tcl

echo "$missed cases missed"
exit $((missed > 0))
