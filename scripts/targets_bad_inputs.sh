#!/usr/bin/env bash
# Bad inputs for the target checks

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/targets/bad
report=${IR_REPORT:-$build/signoff/fdb_cache/report.json}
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
  elif ! grep -q "FAIL: .*$pattern" "$out/$name.log"; then
    echo "  MISSED: no FAIL line with '$pattern'"
    missed=$((missed + 1))
  fi
  grep -E "FAIL|note: .*(taken|replaced)" "$out/$name.log" | sed 's/^ */  /'
}

# Target checks with one limit or figure replaced
targets=(tclsh scripts/check_targets.tcl)
expect_fail wrong-die "ratio 3.80" env CHECK_DIE_UM="950 250" "${targets[@]}"
expect_fail tight-utilization "utilization 62" env CHECK_UTILIZATION_BOUNDS="64 68" "${targets[@]}"
expect_fail tight-channels "channels between partitions" env CHECK_CHANNEL_UM=11.8 "${targets[@]}"
expect_fail tight-slvt "whole block SLVT" env CHECK_SLVT_PCT=5 "${targets[@]}"
expect_fail host-east "host_\* pins on the east edge" env CHECK_HOST_EDGE=east "${targets[@]}"
mkdir -p "$out/no-databases"
expect_fail no-databases "neither finish.odb nor route.odb" env CHECK_BUILD="$out/no-databases" "${targets[@]}"

# Copy the cache's sign-off report to a level with its ir figures scaled by a factor, or removed
doctor() {
  local level=$1 factor=$2 target=$3
  mkdir -p "$target/$level"
  python3 - "$report" "$target/$level/report.json" "$factor" <<'EOF'
import json, re, sys
source, target, factor = sys.argv[1], sys.argv[2], sys.argv[3]
report = json.load(open(source))
ir = report["checks"]["ir"]
if factor == "none":
    ir["items"] = [item for item in ir["items"] if not item["name"].startswith("drop/")]
    ir["figures"].pop("ir_drop_pct", None)
    report["figures"].pop("ir_drop_pct", None)
else:
    scale = lambda found: f"{float(found.group(0)) * float(factor):.4f}"
    for item in ir["items"]:
        item["text"] = re.sub(r"^\d+(\.\d+)?", scale, item["text"])
    ir["figures"]["ir_drop_pct"]["value"] *= float(factor)
    report["figures"]["ir_drop_pct"] *= float(factor)
json.dump(report, open(target, "w"), indent=1)
EOF
}

# Static IR sums on missing, incomplete and doctored reports
# The figures that the sums must print follow from the worse rail in the cache's report
worst=$(python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; print(max(float(i["text"].split()[0]) for i in items if i["name"].startswith("drop/")))' "$report")
percent() { python3 -c "print(f'{$1 * $worst:.2f}')"; }
expect_fail no-reports "no report" python3 scripts/ir_sum.py --report-dir "$out/no-reports"
expect_fail tight-limit "already give $(percent 1)%, over 1%" python3 scripts/ir_sum.py --report-dir fdb_cache="$(dirname "$report")" --limit 1
doctor fdb_cache none "$out/no-figure"
expect_fail no-figure "no ir figure per net" python3 scripts/ir_sum.py --report-dir "$out/no-figure"
doctor fdb_cache 3 "$out/high-drop"
expect_fail high-drop "already give $(percent 3)%, over 3%" python3 scripts/ir_sum.py --report-dir "$out/high-drop"

# A full set made from the cache's report: the top's copy at half and then at twice its drop
for level in fdb_cache fdb_home; do doctor $level 1 "$out/full-set"; done
doctor fdb_top 0.5 "$out/full-set"
echo "case full-set: python3 scripts/ir_sum.py --report-dir $out/full-set"
if python3 scripts/ir_sum.py --report-dir "$out/full-set" > "$out/full-set.log" 2>&1; then
  grep -E "^(pass|FAIL)" "$out/full-set.log" | sed 's/^/  /'
else
  echo "  MISSED: the full set at $(percent 1.5)% did not pass"
  missed=$((missed + 1))
fi
doctor fdb_top 2 "$out/full-set-high"
for level in fdb_cache fdb_home; do doctor $level 1 "$out/full-set-high"; done
expect_fail full-set-high "$(percent 3)% along top and home, the worse path, over 3%" python3 scripts/ir_sum.py --report-dir "$out/full-set-high"

echo "$missed cases missed"
exit $((missed > 0))
