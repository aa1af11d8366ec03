#!/usr/bin/env bash
# Scan shift simulation of every chain on the final netlists
#
#   scripts/scan_shift.sh [--out DIR] [--netlist LEVEL=FILE]... [LEVEL]...
#
# LEVEL is fdb_cache, fdb_home or fdb_top (all three by default). --netlist replaces a level's
# finish.v, also where the top reads it.
set -u
cd "$(dirname "$0")/.."

out=build/scan
declare -A netlist=(
  [fdb_cache]=build/fdb_cache/finish.v
  [fdb_home]=build/fdb_home/finish.v
  [fdb_top]=build/fdb_top/finish.v
)
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --netlist) netlist[${2%%=*}]=${2#*=}; shift 2 ;;
    *) levels+=("$1"); shift ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(fdb_cache fdb_home fdb_top)
mkdir -p "$out"

# Netlists that each level reads, its own first
level_netlists() {
  case "$1" in
    fdb_top) echo "${netlist[fdb_top]} ${netlist[fdb_cache]} ${netlist[fdb_home]}" ;;
    *) echo "${netlist[$1]}" ;;
  esac
}

# Find every netlist before any work, since a check that cannot run fails
failed=0
runnable=()
for level in "${levels[@]}"; do
  missing=""
  for file in $(level_netlists "$level"); do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "scan: $level FAIL: no netlist$missing"
    failed=1
  else
    runnable+=("$level")
  fi
done

# Derive the cell models from the kit's Liberty
all_netlists=$(for level in "${runnable[@]}"; do level_netlists "$level"; done | tr ' ' '\n' | sort -u)
if [ ${#runnable[@]} -gt 0 ]; then
  python3 scripts/scan_cells.py --out "$out/cells" $all_netlists || exit 1
fi

summary=()
for level in "${runnable[@]}"; do
  dir=$out/$level
  start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "scan: $level: tracing the chains"

  # Trace the chains from the netlist
  if ! python3 scripts/scan_chains.py --level "$level" --cells "$out/cells.json" \
      --sdc "constraints/$level.shift.sdc" --out "$dir" $(level_netlists "$level"); then
    echo "scan: $level FAIL: the chains could not be traced"
    failed=1
    continue
  fi

  # Simulate the shift through every chain
  {
    echo "$out/cells.v"
    echo tb/scan/scan_clock_gate.sv
    ls rtl/macros/*.sv
    level_netlists "$level" | tr ' ' '\n'
    echo "$dir/scan_level.sv"
    echo tb/scan/scan_shift_tb.sv
  } > "$dir/files.f"
  echo "scan: $level: simulating"
  make --no-print-directory -s sim-scan SCAN_SIM_DIR="$dir" || true
  grep -E "^scan: (cycle|[0-9]+ chains)" "$dir/sim.log"
  seconds=$(( $(date +%s) - start ))

  # Join the traced table with the simulated result of each chain
  echo
  echo "$level: chains on ${netlist[$level]}, shifted in ${seconds} s"
  printf "%-6s %-12s %-22s %7s %8s %7s  %s\n" chain clock partitions length inverts latches result
  level_failed=0
  while read -r chain clock blocks length inverts buffers latches traced; do
    result=$(sed -n "s/^scan: chain $chain \(PASS\|FAIL\) .*/\1/p" "$dir/sim.log")
    [ "$traced" = ok ] || result=FAIL
    [ -n "$result" ] || result="FAIL (no result)"
    [ "$result" = PASS ] || level_failed=1
    printf "%-6s %-12s %-22s %7s %8s %7s  %s\n" "$chain" "$clock" "$blocks" "$length" \
      "$([ "$inverts" = 1 ] && echo yes || echo no)" "$latches" "$result"
  done < "$dir/chains.txt"
  echo

  # Name every failing chain and why
  while read -r fault; do
    echo "scan: $level FAIL: $fault"
    level_failed=1
  done < "$dir/faults.txt"
  grep -E "^scan: chain [0-9]+ FAIL" "$dir/sim.log" | sed "s/^scan: /scan: $level FAIL: /"
  if ! grep -qE "^SCAN (PASS|FAIL)" "$dir/sim.log"; then
    echo "scan: $level FAIL: the simulation gave no verdict, see $dir/sim.log"
    tail -5 "$dir/sim.log"
    level_failed=1
  fi
  grep -qx "SCAN PASS" "$dir/sim.log" || level_failed=1

  if [ $level_failed = 0 ]; then
    summary+=("$level PASS")
  else
    summary+=("$level FAIL")
    failed=1
  fi
done

for line in "${summary[@]}"; do echo "scan: $line"; done
if [ $failed = 0 ]; then
  echo "scan: every chain passed"
else
  echo "scan: FAIL"
fi
exit $failed
