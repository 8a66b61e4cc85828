#!/usr/bin/env bash
set -euo pipefail

out=${OUT:-build/checks/taps_range}
time_limit=${TIME_LIMIT:-600}

fail() {
  echo "check_taps_range: FAIL: $*" >&2
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "run from the repository root, design.json not found"

rm -rf "$out"
mkdir -p "$out"

mapfile -t design_files < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))
') || fail "cannot read the file list of design.json"
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no RTL"
models=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeram7_256x32.v rtl/macros/fakeregfile_128x64.v)
for file in "${design_files[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Synthesis sets the length as a parameter of the top and the benches by the define, so
# each length is elaborated both ways. A length must stop both tools exactly when it lies
# outside 12 to 32, and then with the range message.
message="the leakage FIR takes 12 to 32 taps"
failed=0
for taps in 11 12 32 33; do
  expected=pass
  [ "$taps" -lt 12 ] || [ "$taps" -gt 32 ] && expected=stop

  set +e
  timeout "$time_limit" yosys -q -l "$out/yosys_$taps.log" -p "read_verilog -sv -lib ${models[*]}; \
    read_slang --top sic --ignore-assertions -D SYNTHESIS -G LEAK_TAPS=$taps ${design_files[*]}" \
    > /dev/null 2>&1
  yosys_status=$?
  timeout "$time_limit" verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style \
    -DSIC_LEAK_TAPS="$taps" --top-module sic "${models[@]}" "${design_files[@]}" \
    > "$out/verilator_$taps.log" 2>&1
  verilator_status=$?
  set -e

  for tool in yosys verilator; do
    status=${tool}_status
    status=${!status}
    log="$out/${tool}_$taps.log"
    [ "$status" -ne 124 ] || fail "$tool timed out at $taps taps"
    if [ "$expected" = pass ]; then
      result=$([ "$status" -eq 0 ] && echo pass || echo stopped)
    else
      result=$([ "$status" -ne 0 ] && grep -q "LEAK_TAPS = $taps: $message" "$log" && echo stopped || echo "not stopped by the range check")
    fi
    want=$([ "$expected" = pass ] && echo pass || echo stopped)
    echo "check_taps_range: $tool at $taps taps: $result (expected $want)"
    [ "$result" = "$want" ] || failed=1
  done
done

[ "$failed" -eq 0 ] || fail "see the logs in $out"
echo "check_taps_range: PASS"
