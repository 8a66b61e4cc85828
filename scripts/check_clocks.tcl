proc fail {message} {
  puts "check_clocks: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

set design [env_or CLOCKS_DESIGN build/sic/5_cts.odb]
set spef [env_or CLOCKS_SPEF ""]
set corner [env_or CLOCKS_CORNER SS]
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set sdc constraints/sic_func.sdc
set offset_limit 30.0

# corner libraries
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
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
# the memories have one typical view for every corner
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  require_file $platform/lib/NLDM/$macro.lib
  read_liberty $platform/lib/NLDM/$macro.lib
}

# design and parasitics
require_file $design
read_db $design

# A routed database is timed only on its extracted parasitics, because placement
# estimates would ignore the routed balance of the two trees.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $spef eq ""} {
  fail "$design has routed wires and CLOCKS_SPEF is not set"
}
if {!$routed && $spef ne ""} {
  fail "$design has no routed wires, so $spef cannot be its parasitics"
}
if {$routed} {
  require_file $spef
  read_spef $spef
  puts "check_clocks: $corner parasitics read from $spef"
} else {
  require_file $platform/setRC.tcl
  source $platform/setRC.tcl
  # clock wires estimated on M5, as in the flow
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_clocks: $corner parasitics estimated from placement"
}

# constraints as read after the tree
set ::clock_tree_built 1
require_file $sdc
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# arrival at every register, midway between early and late
set missing 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match fake* [get_property $inst ref_name]]} continue
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($late) > 1e6} {
    if {$missing < 10} {
      puts "check_clocks: [get_full_name $pin] has no single clock arrival (clocks [llength $clocks], arrival $early $late)"
    }
    incr missing
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [expr {($early + $late) / 2.0}]
}
if {$missing} {
  fail "$missing registers have no arrival"
}

# registers per clock
foreach clock {clk aclk} {
  if {![dict exists $arrivals $clock]} {
    fail "no register on $clock"
  }
  set times [dict get $arrivals $clock]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "check_clocks: %s %-4s registers %5d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $corner $clock \
    [llength $times] $minimum $mean($clock) $maximum [expr {$maximum - $minimum}]]
}

# memory clock pins against the mean of their clock
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "memory clock pin [get_full_name $pin] has no arrival"
    }
    set arrival [expr {($early + $late) / 2.0}]
    puts [format "check_clocks: %s %-4s memory %-22s %7.1f ps, %+6.1f ps from the registers' mean" $corner $clock \
      [get_full_name $pin] $arrival [expr {$arrival - $mean($clock)}]]
  }
}

# aclk balanced to clk
set offset [expr {$mean(aclk) - $mean(clk)}]
if {abs($offset) > $offset_limit} {
  fail [format "%s: aclk mean is %+.1f ps from clk mean (limit %.0f ps)" $corner $offset $offset_limit]
}
puts [format "check_clocks: %s aclk mean %+.1f ps from clk mean (limit %.0f ps) PASS" $corner $offset $offset_limit]
exit 0
