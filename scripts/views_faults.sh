#!/bin/sh
# Faults put into copies of the views, each of which the readback must find
set -u
views=$(cd "$VIEWS_DIR" && pwd)
noderate=$VIEWS_NODERATE_DIR
base=$READBACK_DIR/faults
threads=${READBACK_THREADS:-3}
failed=0

rm -rf "$base"
mkdir -p "$base"
for file in sic.v sic.spef sic_func.sdc sic_func_SS_late.lib sic_func_SS_early.lib "$noderate/sic_func_SS_late.lib" "$noderate/sic_func_SS_early.lib" ; do
  case $file in /*|*/*) path=$file ;; *) path=$views/$file ;; esac
  if [ ! -r "$path" ] ; then
    echo "views-faults: cannot read $path"
    echo "views-faults: FAIL"
    exit 1
  fi
done

# copies of the views, links to the files left as they are
for fault in noderate hold allowance capacitance ; do
  mkdir -p "$base/$fault/views" "$base/$fault/readback"
  for file in "$views"/* ; do
    ln -s "$file" "$base/$fault/views/$(basename "$file")"
  done
done

# func SS written without derates
for side in late early ; do
  rm "$base/noderate/views/sic_func_SS_$side.lib"
  cp "$noderate/sic_func_SS_$side.lib" "$base/noderate/views/"
done

# one hold table of the first pin that has one, 5 ps lower in the early view
rm "$base/hold/views/sic_func_SS_early.lib"
python3 - "$views/sic_func_SS_early.lib" "$base/hold/views/sic_func_SS_early.lib" > "$base/hold/changed.txt" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
hold = re.search(r'timing_type\s*:\s*"?hold_rising"?\s*;', text)
start = text.rfind('timing', 0, hold.start())
depth, end = 0, text.index('{', start)
for end in range(end, len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]
def lower(match):
    numbers = re.sub(r'-?\d+(\.\d*)?([eE][-+]?\d+)?', lambda number: '%.4f' % (float(number.group(0)) - 5.0), match.group(1))
    return 'values(' + numbers + ')'
changed = re.sub(r'values\s*\(((?:[^()"]|"[^"]*")*)\)', lower, group)
pin = re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text[:start])[-1]
open(sys.argv[2], 'w').write(text[:start] + changed + text[end + 1:])
print(pin)
EOF
echo "views-faults: hold tables of pin $(cat "$base/hold/changed.txt") lowered by 5 ps in sic_func_SS_early.lib"

# aclk late allowance 10 ps wider in the late view
rm "$base/allowance/views/sic_func_SS_late.lib"
python3 - "$views/sic_func_SS_late.lib" "$base/allowance/views/sic_func_SS_late.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(aclk_late_allowance\s*:\s*)([-+0-9.eE]+)', lambda m: m.group(1) + '%.1f' % (float(m.group(2)) + 10.0), text)
assert count == 1
open(sys.argv[2], 'w').write(text)
EOF

# the timed data input of largest capacitance at half its capacitance in both views
for side in late early ; do
  rm "$base/capacitance/views/sic_func_SS_$side.lib"
  python3 - "$views/sic_func_SS_$side.lib" "$base/capacitance/views/sic_func_SS_$side.lib" > "$base/capacitance/changed.txt" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
best = None
for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*([0-9.]+)\s*;', text):
    own = text[pin.end():].split('pin (')[0]
    if 'setup_rising' in own and (best is None or float(pin.group(2)) > float(best.group(2))):
        best = pin
start = best.start()
end = text.index('timing', start)
halved = re.sub(r'(capacitance\w*\s*(?::|\())([^;]*);',
                lambda m: m.group(1) + re.sub(r'[0-9.]+', lambda v: '%.3f' % (float(v.group(0)) / 2), m.group(2)) + ';',
                text[start:end])
open(sys.argv[2], 'w').write(text[:start] + halved + text[end:])
print(best.group(1))
EOF
done
echo "views-faults: capacitance of pin $(cat "$base/capacitance/changed.txt") halved in sic_func_SS_late.lib and sic_func_SS_early.lib"

# sessions: the netlist's figures serve every timing fault
netlist=$base/netlist
mkdir -p "$netlist"
export PLATFORM_DIR VT_LIST MACROS
VIEWS_DIR=$views READBACK_DIR=$netlist VIEW_SOURCE=netlist VIEW_MODE=func VIEW_CORNER=SS \
  sta -no_init -exit -threads "$threads" scripts/views_timing.tcl > "$netlist/timing_netlist_func_SS.log" 2>&1 &
VIEWS_DIR=$base/allowance/views READBACK_DIR=$base/allowance/readback VIEW_MODE=func VIEW_CORNER=SS \
  sta -no_init -exit -threads "$threads" scripts/views_skew.tcl > "$base/allowance/readback/skew_func_SS.log" 2>&1 &
for fault in noderate hold capacitance ; do
  VIEWS_DIR=$base/$fault/views READBACK_DIR=$base/$fault/readback tclsh scripts/views_parent.tcl > /dev/null
  VIEWS_DIR=$base/$fault/views READBACK_DIR=$base/$fault/readback VIEW_SOURCE=parent VIEW_MODE=func VIEW_CORNER=SS \
    sta -no_init -exit -threads 1 scripts/views_timing.tcl > "$base/$fault/readback/timing_parent_func_SS.log" 2>&1
done
wait
for fault in noderate hold capacitance ; do
  [ -r "$netlist/timing_netlist_func_SS.txt" ] && cp "$netlist/timing_netlist_func_SS.txt" "$base/$fault/readback/"
done

# each fault must fail the readback for its own reason
pin=$(sed 's/[][]/\\&/g' "$base/hold/changed.txt")
cpin=$(sed 's/[][]/\\&/g' "$base/capacitance/changed.txt")
for entry in "noderate timing optimistic" "hold timing hold.$pin.*optimistic" "allowance skew shifted.by.the.late.allowance" \
  "capacitance timing capacitance_max.$cpin.*optimistic" ; do
  set -- $entry
  READBACK_DIR=$base/$1/readback VIEW_MODES=func VIEW_CORNERS=SS READBACK_PARTS=$2 \
    tclsh scripts/views_readback.tcl > "$base/$1/readback.log" 2>&1
  status=$?
  listed=$base/$1/readback/faults.txt
  if [ $status -ne 0 ] && grep -q "^views-readback: func SS.*$3" "$listed" && ! grep -q "did not finish" "$listed" ; then
    echo "views-faults: $1 found ($(grep -c . "$listed") faults, $(grep "^views-readback: func SS.*$3" "$listed" | head -1 | cut -c16-))"
  else
    echo "views-faults: $1 NOT found (exit $status, see $base/$1/readback.log)"
    failed=1
  fi
done

if [ $failed -ne 0 ] ; then
  echo "views-faults: FAIL"
  exit 1
fi
echo "views-faults: PASS"
