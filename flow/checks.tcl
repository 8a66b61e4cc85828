# constraints, failing on any object that a name matches nothing
# OpenSTA only warns when a get_* query finds nothing, so each query is wrapped for
# the time the SDC is read and an empty answer stops the flow.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      if {![llength $found]} { error "constraint matches nothing: QUERY $args" }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} { error "$sdc: $message" }
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# every endpoint timed and every clock defined
# Before the chains are stitched, an open SI pin of a scan flop is the one
# endpoint allowed to stay untimed.
proc check_constrained {{chains_stitched 1}} {
  set faults 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $error 1 end] {
      if {!$chains_stitched && [string match */SI $object]} continue
      lappend objects $object
    }
    if {![llength $objects] && [llength $error] > 1} continue
    puts [lindex $error 0]
    foreach object [lrange $objects 0 19] { puts "  $object" }
    incr faults
  }
  if {$faults} { fail "check_setup found $faults kinds of fault" }
}

# macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $boxes] != 20} { fail "expected four macros, found [expr {[llength $boxes] / 5}]" }
}

# every supply pin on its net
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}

# worst slack and total negative slack at each corner
proc report_corner_slack {} {
  foreach corner {SS TT FF} {
    puts [format "corner %s: setup wns %.1f ps, tns %.1f ns, hold wns %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [expr {[sta::total_negative_slack -corner $corner -max] / 1000.0}] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# Every row is filled, decap first, so that the wells and rails run unbroken. Each
# threshold flavour has its own implant, so each gets fillers of its own flavour.
# Hold repair in two steps, with the kit's delay cells, which the bar on weak drives
# (*xp*) otherwise takes away: the functional paths with scan_en low and without
# setup loss, then the shift paths with scan_en high, which may break setup at the
# functional period. scan_en is left low.
proc repair_hold_in_two_steps {margin} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $delay_cells
}

proc fill_rows {} {
  set fillers {}
  foreach tag {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
  check_supplies
  if {[catch {check_placement -verbose} message]} { fail "placement is not legal after fill: $message" }
}

# clock pin transitions at TT
# Sign-off holds register clock pins to 60 ps at TT. The slew property takes the
# worst corner, so a pin's TT figure is read from report_slews.
proc tt_clock_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes TT -digits 2 $pin
  set text [sta::redirect_string_end]
  set figures [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text]
  if {[llength $figures] != 6} { fail "no rising and falling slew at TT in: $text" }
  set worst 0.0
  foreach {all low high} $figures {
    set worst [expr {max($worst, $high)}]
  }
  return $worst
}
proc worst_tt_clock_slews {count} {
  # the slew of every corner bounds that of TT
  set rows {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 40.0} continue
    lappend rows [list [tt_clock_slew $pin] [get_full_name $pin]]
  }
  return [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}
proc report_tt_clock_slews {count} {
  set rows [worst_tt_clock_slews $count]
  if {![llength $rows]} { puts "register clock pin slew at TT, estimated: none over 40 ps at any corner" }
  foreach row $rows {
    puts [format "register clock pin slew at TT, estimated: %.1f ps at %s" {*}$row]
  }
}
