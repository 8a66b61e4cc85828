set input_db $::env(BUILD)/7_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# This session only chooses the changes of flavour and writes them to a list, which
# flow/eco_apply.tcl applies to the routed database. A cell changed by the resizer
# loses the wires of all its nets (30 cells and 83 nets in r20), while the database's
# own change of master keeps them, so this session's database is never written.
# The resizer reaches the global router at every change, which crashes unless
# started (signal 11 in addDirtyNet, r20e).
global_route -start_incremental

# timing on the extracted wires
# The kit has one set of extraction rules, which serves every corner.
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(BUILD)/7_route.spef
}
# The SDC is read on the extracted wires, as at sign-off, since its port budgets
# count from the register nearest the clock mean.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "before the ECO"
report_corner_slack

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired by changing flavour alone, which needs no new wires, with
# scan_en held low. The kit draws each cell alike in its three flavours.
repair_timing -setup -setup_margin 10 -max_passes $::env(ECO_SETUP_PASSES) -sequence vt_swap \
  -skip_last_gasp
puts "after the flavour changes"
report_corner_slack

# slew by flavour
# A driver whose net is over the slew limit takes a faster flavour of its own cell,
# which needs no new wire (r21: one flop driving a scan link 0.358 ns at SS).
proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  return [lsort -unique $pins]
}
set slew_report $::env(BUILD)/reports/8_eco_slew.rpt
foreach pin_name [slew_violators $slew_report] {
  set load [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
  if {$load eq "NULL"} { fail "ECO: no cell for $pin_name" }
  set net [[$load findITerm [file tail $pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set faster [faster_master [$inst getMaster]]
    if {$faster eq "NULL"} continue
    puts "ECO: $pin_name over the slew limit; [$inst getName] [[$inst getMaster] getName] -> [$faster getName]"
    $inst swapMaster $faster
  }
}
set left [slew_violators $slew_report]
puts "ECO: [llength $left] pins over the slew limit after the flavour changes"
report_corner_slack

# hold by flavour
# Hold is repaired before detailed routing with a margin. Where the extracted wires
# still leave an endpoint short (r28: a scan input port to its chain's first flop,
# -2.2 ps at SS), its driver takes a slower flavour of its own cell, which needs no
# new wire, as long as setup keeps the ECO's margin.
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc hold_violators {file} {
  set pins {}
  foreach corner {SS TT FF} {
    report_checks -corner $corner -path_delay min -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1 -format end > $file
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $report
  }
  return [lsort -unique $pins]
}
set hold_report $::env(BUILD)/reports/8_eco_hold_violators.rpt
for {set round 0} {$round < 3} {incr round} {
  set pins [hold_violators $hold_report]
  if {[llength $pins] == 0} break
  foreach pin_name $pins {
    set load [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
    if {$load eq "NULL"} continue
    set net [[$load findITerm [file tail $pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set slower [slower_master [$inst getMaster]]
      if {$slower eq "NULL"} continue
      set faster [$inst getMaster]
      set setup_before [sta::worst_slack -corner SS -max]
      $inst swapMaster $slower
      set setup_after [sta::worst_slack -corner SS -max]
      if {$setup_after < $setup_before && $setup_after < 10} {
        $inst swapMaster $faster
        continue
      }
      puts "ECO: $pin_name short of hold; [$inst getName] [$faster getName] -> [$slower getName]"
    }
  }
}
puts "ECO: [llength [hold_violators $hold_report]] endpoints short of hold after the flavour changes"
report_corner_slack

# reports
report_checks -corner SS -path_delay max -group_path_count 10 > $::env(BUILD)/reports/8_eco_setup.rpt
foreach corner {SS TT FF} {
  report_checks -corner $corner -path_delay min -group_path_count 10 > $::env(BUILD)/reports/8_eco_hold_$corner.rpt
}

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { fail "the ECO added cell $name" }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $name]} { lappend swaps "$name $master" }
}
set out [open $::env(BUILD)/8_eco.swaps.tmp w]
puts $out [join $swaps \n]
close $out
file rename -force $::env(BUILD)/8_eco.swaps.tmp $::env(BUILD)/8_eco.swaps
puts "ECO: [llength $swaps] changes of flavour"
