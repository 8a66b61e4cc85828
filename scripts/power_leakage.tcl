proc fail {message} {
  puts "power_leakage: FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

set corner $::env(POWER_CORNER)
set design $::env(POWER_DESIGN)
set activity $::env(POWER_ACTIVITY)/workload.saif
set classes $::env(POWER_CLASSES)
set target $::env(POWER_LEAKAGE)
set platform $::env(PLATFORM_DIR)

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    require_file $lib
    read_liberty $lib
  }
  set lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  require_file $lib
  read_liberty $lib
}
set handle [open $lib]
set header [read $handle 4000]
close $handle
if {![regexp -line {nom_voltage\s*:\s*([\d.]+)} $header -> voltage]
    || ![regexp -line {nom_temperature\s*:\s*(-?[\d.]+)} $header -> temperature]} {
  fail "no nominal voltage or temperature in $lib"
}
# the memories have a typical view only
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  require_file $platform/lib/NLDM/$macro.lib
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlist and the full-load states
require_file $design
require_file $activity
read_verilog $design
link_design sic
set handle [open $activity]
set header [read $handle 200]
close $handle
set digest [lindex [exec sha256sum $design] 0]
if {![regexp -line {^// netlist sha256 (\w+)} $header -> activity_digest] || $activity_digest ne $digest} {
  fail "$activity is not the activity of $design"
}
sta::redirect_string_begin
read_saif -scope sic_power_tb/bench/dut $activity
set text [sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
  fail "no activity read from $activity"
}

# classes
require_file $classes
set handle [open $classes]
while {[gets $handle line] >= 0} {
  set class([lindex [split $line \t] 0]) [lindex [split $line \t] 2]
}
close $handle

# leakage by kind and threshold flavour
set scene [sta::cmd_scene]
set total 0.0
foreach cell [get_cells *] {
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  set name [get_full_name $cell]
  if {![info exists class($name)]} {
    if {$leakage != 0.0} {
      fail "$name leaks [expr {1e9 * $leakage}] nW and has no class"
    }
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {_(L|R|SL)$} $master -> suffix]} {
    set suffix memory
  }
  set flavour [dict get {L LVT R RVT SL SLVT memory memory} $suffix]
  set kind $class($name)
  foreach {key value} [list "kind $kind" $leakage "flavour $flavour" $leakage "cells $flavour" 1] {
    if {![info exists sum($key)]} {
      set sum($key) 0.0
    }
    set sum($key) [expr {$sum($key) + $value}]
  }
  if {$kind ne "memory"} {
    set total [expr {$total + $leakage}]
  }
}
if {$total <= 0.0} {
  fail "standard-cell leakage at $corner is $total W"
}

set handle [open $target w]
puts $handle "corner $corner $voltage $temperature"
puts $handle "total standard $total"
foreach key [lsort [array names sum]] {
  puts $handle "$key $sum($key)"
}
close $handle
puts [format "power_leakage: %s (%s V, %s C) standard cells %.4f mW, memories %.4f mW" $corner $voltage $temperature \
  [expr {1e3 * $total}] [expr {1e3 * $sum(kind memory)}]]
exit 0
