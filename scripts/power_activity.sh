#!/usr/bin/env bash
set -euo pipefail

design=${POWER_DESIGN:-build/sic/final.v}
out=${OUT:-build/checks/power}
time_limit=${TIME_LIMIT:-1800}
# the build alone took 13 minutes on 15 idle cores at two jobs; beside the sign-off run and the views it
# passed 30 minutes twice (runs r25 and r26), so it has a longer limit of its own and four jobs
build_limit=${BUILD_TIME_LIMIT:-3600}
build_jobs=${BUILD_JOBS:-4}
runs=${RUNS:-workload frozen idle}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "power_activity: FAIL: $*" >&2
  exit 1
}

for tool in verilator python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "run from the repository root, design.json not found"
[ -f "$design" ] || fail "$design not found"
mkdir -p "$out"

# cell models
libraries=()
for group in AO_LVT AO_RVT AO_SLVT OA_LVT OA_RVT OA_SLVT SIMPLE_LVT SIMPLE_RVT SIMPLE_SLVT; do
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_${group}_TT_nldm_211120.lib.gz")
done
for vt in LVT RVT SLVT; do
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
models=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/macros/*.v)
for file in "${libraries[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
python3 scripts/power_cells.py "$design" "$out/cells.sv" --liberty "${libraries[@]}" --models "${models[@]}" \
  || fail "no cell models for $design"

# gate-level testbench
# the build is kept while the netlist and every source are the same
mapfile -t bench < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))
') || fail "cannot read the bench files of design.json"
sources=("${bench[@]}" scripts/sic_power_tb.sv "$design" "$out/cells.sv" "${models[@]}")
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$source not found"
done
stamp=$(cat "${sources[@]}" tb/*.svh 2> /dev/null | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/sic_power" ] || [ "$(cat "$out/obj/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  # -fno-localize avoids an internal error of Verilator 5.046 on this bench
  if ! timeout "$build_limit" verilator --binary --timing --trace-saif --trace-underscore -j "$build_jobs" -fno-localize \
      --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Itb \
      --top-module sic_power_tb -Mdir "$out/obj" -o sic_power "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log" >&2
    fail "Verilator did not build the gate-level testbench"
  fi
  echo "$stamp" > "$out/obj/stamp"
fi

# each run once in full for its verdict, then dumped from time 0 to the opening and to the close of its window
for run in $runs; do
  rm -f "$out/$run.saif"
  status=0
  timeout "$time_limit" "$out/obj/sic_power" "+test=$run" > "$out/$run.bench.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "$run exited with status $status, see $out/$run.bench.log"
  grep -qx "BENCH PASS" "$out/$run.bench.log" || fail "$run did not pass on $design, see $out/$run.bench.log"
  from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" { print $3 }' "$out/$run.bench.log")
  to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" { print $3 }' "$out/$run.bench.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "$run printed no measurement window"

  # both dumps at once, one thread each
  declare -A pids
  for stop in open close; do
    rm -f "$out/$run.$stop.saif"
    timeout "$time_limit" "$out/obj/sic_power" "+test=$run" "+saif=$out/$run.$stop.saif" "+saif_stop=$stop" \
      > "$out/$run.$stop.log" 2>&1 &
    pids[$stop]=$!
  done
  for stop in open close; do
    status=0
    wait "${pids[$stop]}" || status=$?
    [ "$status" -eq 0 ] || fail "$run dump to the window $stop exited with status $status, see $out/$run.$stop.log"
    grep -q "^ERROR" "$out/$run.$stop.log" && fail "$run reported an error, see $out/$run.$stop.log"
    [ -s "$out/$run.$stop.saif" ] || fail "$run wrote no SAIF to the window $stop"
  done
  python3 scripts/saif_window.py "$out/$run.open.saif" "$out/$run.close.saif" "$out/$run.saif" --from-ns "$from" \
    --to-ns "$to" --netlist "$design" || fail "cannot read the activity of $run"
  rm -f "$out/$run.open.saif" "$out/$run.close.saif"
done
echo "power_activity: done for $runs on $design"
