#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every bench run
set -u
cd "$(dirname "$0")/.."

out=build/tb/verilator
deep=build/tb/verilator_mcam48
period=${PERIOD_NS:-0.952}

# A run that starts with "48:" runs in a second build at the deepest accepted miss CAM, MCAM_ENTRIES 48
runs=(
  "+test=workload"
  "+test=misses"
  "+test=learn"
  "+test=aging"
  "+test=host"
  "+test=ring"
  "+test=ecc"
  "+test=resets"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=flush_moves"
  "+test=aging_load_learns"
  "48:+test=aging_load"
  "+test=age_rate"
  "48:+test=age_rate"
  "+test=refresh_burst"
  "48:+test=refresh_burst"
  "48:+test=refresh_burst +seed=3 +shuffle"
)
if [ $# -gt 0 ]; then runs=("$@"); fi

# Listed misses: each run named here fails today for the reason that README.md lists. It counts
# as a miss only if it ran to its end and every failure it printed matches the pattern, and as a
# failure if it passes or fails in any other way.
declare -A miss_pattern=(
  ["test=age_rate"]="pipe [0-3] (took [0-9]+ beats in [0-9]+ cycles|offered no result at [0-9]+ with results owed)"
  ["test=age_rate,mcam48"]="pipe [0-3] (took [0-9]+ beats in [0-9]+ cycles|offered no result at [0-9]+ with results owed)"
)

need_deep=0
for run in "${runs[@]}"; do
  case "$run" in 48:*) need_deep=1 ;; esac
done

# Write a file list with the given copy of the shared package first, then every other RTL file, the macro models and the bench
write_list() {
  echo "$1"
  ls rtl/*_pkg.sv | grep -v '^rtl/fdb_pkg.sv$'
  ls rtl/*.sv | grep -v '_pkg.sv$'
  ls rtl/macros/*.sv
  echo "\$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/fdb_model_pkg.sv
  echo tb/fdb_tb.sv
}

# Build one testbench from a file list into a folder
build() {
  local folder=$1
  echo "building the testbench in $folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fdb_tb -f "$folder/fdb_tb.f" \
      --Mdir "$folder/obj" -o fdb_tb_sim -j 4 > "$folder/build.log" 2>&1; then
    grep -E "%Error" "$folder/build.log" | head -20
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
}

mkdir -p "$out"
write_list rtl/fdb_pkg.sv > "$out/fdb_tb.f"
if ! cmp -s "$out/fdb_tb.f" tb/fdb_tb.f; then echo "note: tb/fdb_tb.f differs from the RTL now in rtl/"; fi
t0=$(date +%s.%N)
build "$out"
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $t0" | bc)"

# Change only MCAM_ENTRIES in a copy of the package, and stop if the committed line was not found
if [ "$need_deep" -eq 1 ]; then
  mkdir -p "$deep"
  sed -E 's/^(  localparam int MCAM_ENTRIES = )[0-9]+;/\148;/' rtl/fdb_pkg.sv > "$deep/fdb_pkg.sv"
  if ! grep -qE '^  localparam int MCAM_ENTRIES = 48;' "$deep/fdb_pkg.sv" ||
      [ "$(diff rtl/fdb_pkg.sv "$deep/fdb_pkg.sv" | grep -c '^[<>]')" -ne 2 ]; then
    echo "error: could not set MCAM_ENTRIES to 48 in a copy of rtl/fdb_pkg.sv"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  write_list "$deep/fdb_pkg.sv" > "$deep/fdb_tb.f"
  t0=$(date +%s.%N)
  build "$deep"
  printf 'built at MCAM_ENTRIES 48 in %.1f s\n' "$(echo "$(date +%s.%N) - $t0" | bc)"
fi

passed=0
missed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  folder=$out
  suffix=
  case "$run" in
    48:*) folder=$deep; suffix=,mcam48; run=${run#48:} ;;
  esac
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')$suffix
  log="$folder/$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$folder/obj/fdb_tb_sim" $run +period_ns="$period" > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1)
  passing=0
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then passing=1; fi
  pattern=${miss_pattern[$name]:-}
  if [ -z "$pattern" ] && [ "$passing" -eq 1 ]; then
    passed=$((passed + 1))
    verdict=pass
  elif [ -n "$pattern" ] && [ "$passing" -eq 0 ] && grep -qE "^BENCH FAIL: [0-9]+ errors$" "$log" &&
      ! grep -E "^BENCH FAIL" "$log" | grep -vE "^BENCH FAIL: [0-9]+ errors$" |
        grep -vE "^BENCH FAIL at cycle [0-9]+: ($pattern)" | grep -q .; then
    missed=$((missed + 1))
    verdict=miss
  else
    failed=$((failed + 1))
    verdict=FAIL
    if [ -n "$pattern" ] && [ "$passing" -eq 1 ]; then echo "$name passes but is listed as a miss"; fi
  fi
  printf '%-24s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
