#!/usr/bin/env bash
set -euo pipefail

out=${OUT:-build/checks/power}
time_limit=${TIME_LIMIT:-300}
runs=${RUNS:-workload frozen idle}

fail() {
  echo "power_activity: FAIL: $*" >&2
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "run from the repository root, design.json not found"
mkdir -p "$out"

# testbench with a SAIF dump of the measurement window
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
') || fail "cannot read the file lists of design.json"
sources+=(rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.sv scripts/sic_power_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$source not found"
done
if ! timeout "$time_limit" verilator --binary --timing --trace-saif -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sic_power_tb -Mdir "$out/obj" -o sic_power "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log" >&2
  fail "Verilator did not build the testbench"
fi

# each run once in full for its verdict, then up to the end of its window for the activity
for run in $runs; do
  status=0
  timeout "$time_limit" "$out/obj/sic_power" "+test=$run" > "$out/$run.bench.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "$run exited with status $status, see $out/$run.bench.log"
  grep -qx "BENCH PASS" "$out/$run.bench.log" || fail "$run did not pass, see $out/$run.bench.log"

  rm -f "$out/$run.raw.saif"
  status=0
  timeout "$time_limit" "$out/obj/sic_power" "+test=$run" "+saif=$out/$run.raw.saif" > "$out/$run.saif.log" 2>&1 \
    || status=$?
  [ "$status" -eq 0 ] || fail "$run activity run exited with status $status, see $out/$run.saif.log"
  grep -q "^ERROR" "$out/$run.saif.log" && fail "$run activity run reported an error, see $out/$run.saif.log"
  from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" { print $3 }' "$out/$run.saif.log")
  to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" { print $3 }' "$out/$run.saif.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "$run printed no measurement window"
  [ -s "$out/$run.raw.saif" ] || fail "$run wrote no SAIF"
  python3 scripts/saif_window.py "$out/$run.raw.saif" "$out/$run.activity.tcl" --from-ns "$from" --to-ns "$to" \
    || fail "cannot read the activity of $run"
done
echo "power_activity: done for $runs"
