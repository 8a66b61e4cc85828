#!/usr/bin/env bash
set -euo pipefail

rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/checks/reset_x}
time_limit=${TIME_LIMIT:-300}

fail() {
  echo "check_reset_x: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "run from the repository root, design.json not found"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

rm -rf "$out"
mkdir -p "$out/icarus"

# sources from design.json, macro and clock-gate models
mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "cannot read the file list of design.json"
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no RTL"

python3 scripts/icarus_taps.py "$rtl_dir" "$out/icarus" || fail "cannot rewrite the tap table for Icarus"
sources=()
for name in "${design_files[@]}"; do
  base=$(basename "$name")
  if [ -f "$out/icarus/$base" ]; then
    sources+=("$out/icarus/$base")
  else
    [ -f "$rtl_dir/$base" ] || fail "$rtl_dir/$base not found"
    sources+=("$rtl_dir/$base")
  fi
done
sources+=("$rtl_dir"/macros/*.v tb/models/ICGx1_ASAP7_75t_R.sv scripts/sic_reset_x_tb.sv)

# compile and run
if ! iverilog -g2012 -s sic_reset_x_tb -o "$out/reset_x.vvp" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" >&2 || true
  fail "Icarus did not compile the design"
fi

status=0
timeout "$time_limit" vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1 || status=$?
grep -E "^(ERROR|read|rst_n|last|no output|outputs|RESET_X)" "$out/reset_x.log" || true
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $out/reset_x.log"
grep -q "^ERROR" "$out/reset_x.log" && fail "unknown or wrong outputs after reset, see $out/reset_x.log"
grep -qx "RESET_X PASS" "$out/reset_x.log" || fail "no RESET_X PASS line in $out/reset_x.log"
echo "check_reset_x: PASS"
