#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every bench run
set -u
cd "$(dirname "$0")/.."

out=build/tb/verilator
period=${PERIOD_NS:-0.952}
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
  "+test=learns"
  "+test=aging_load"
)
if [ $# -gt 0 ]; then runs=("$@"); fi

mkdir -p "$out"

# List the RTL packages first, then every other RTL file, the macro models and the bench
list="$out/fdb_tb.f"
{
  echo rtl/fdb_pkg.sv
  ls rtl/*_pkg.sv | grep -v '^rtl/fdb_pkg.sv$'
  ls rtl/*.sv | grep -v '_pkg.sv$'
  ls rtl/macros/*.sv
  echo "\$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/fdb_model_pkg.sv
  echo tb/fdb_tb.sv
} > "$list"
if ! cmp -s "$list" tb/fdb_tb.f; then echo "note: tb/fdb_tb.f differs from the RTL now in rtl/"; fi

echo "building the testbench in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fdb_tb -f "$list" \
    --Mdir "$out/obj" -o fdb_tb_sim -j 4 > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/fdb_tb_sim" $run +period_ns="$period" > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-24s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
