# Port registers on branches of their own
# Port budgets count from the mean clock arrival at the registers, so a port
# register clocked late eats its input's hold and one clocked early its setup;
# the limit is 5% of the period at every corner. The tree builder balances the
# gated and free branches only coarsely, and taps found up a register's own
# branch met the limit with 1.5 ps to spare (release 1.0). Here the port
# registers are grouped and each group gets a branch whose delay is sized from
# arrivals measured at SS, TT and FF, so that the margin is set, not found.
set input_db $::env(BUILD)/5_1_tree.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "the timer has no pin $name" }
  return $pin
}

# rising clock arrival by corner, in ps
proc arrival_at {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $found] != 1} { fail "[get_full_name $pin] is reached by [dict size $found] clocks" }
  return [dict map {corner time} [lindex [dict values $found] 0] { expr {$time * 1e12} }]
}

# clock nets up to the port
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    lappend nets [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[$net getBTermCount] != 1} { fail "clock net [$net getName] has no driver" }
      return $nets
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      fail "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
    }
    if {$net eq "NULL"} { fail "clock input of [$inst getName] is open" }
  }
}

# port registers
set port_registers [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk aclk}} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 1]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { fail "port register [$inst getName] has no CLK pin" }
    dict set port_registers [$inst getName] [list $inst [sta_pin $clock_pin]]
  }
}
puts "port registers: [dict size $port_registers]"
if {![dict size $port_registers]} { fail "no port register found" }

# offsets from the clock means
proc measure_offsets {} {
  global port_registers mean registers
  array unset mean
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { fail "clock $clock reaches no register" }
    set registers($clock) [dict size $pins]
    dict for {corner time} $means { set mean($clock,$corner) [expr {$time * 1e12}] }
  }
  set offsets {}
  dict for {name entry} $port_registers {
    set pin [lindex $entry 1]
    set clock [get_name [get_property $pin clocks]]
    dict for {corner time} [arrival_at $pin] {
      dict set offsets $name $corner [expr {$time - $mean($clock,$corner)}]
    }
  }
  return $offsets
}

proc report_offsets {title offsets} {
  global port_registers mean
  puts $title
  foreach clock {clk aclk} {
    foreach corner [lsort [array names mean $clock,*]] {
      set corner [lindex [split $corner ,] 1]
      set worst 0.0
      set worst_name ""
      set count 0
      dict for {name values} $offsets {
        if {[get_name [get_property [lindex [dict get $port_registers $name] 1] clocks]] ne $clock} continue
        incr count
        set value [dict get $values $corner]
        if {$worst_name eq "" || abs($value) > abs($worst)} {
          set worst $value
          set worst_name $name
        }
      }
      puts [format "  %-4s %s: mean %.1f ps, %d port registers, worst %+.1f ps at %s" \
        $clock $corner $mean($clock,$corner) $count $worst $worst_name]
    }
  }
}

set offsets [measure_offsets]
report_offsets "port registers from their clock's mean on the tree" $offsets

# groups of port registers
# A group that is within 8 ps of its clock's mean at every corner, on a leaf of
# its own, stays on the tree. Every other group gets a branch of its own, from a
# tap up its clock path through copies of the gates below that tap.
set square [expr {20 * $micron}]
set groups [dict create]
set gate_nets [dict create]
dict for {name entry} $port_registers {
  lassign $entry inst pin
  set path [clock_path [$inst findITerm CLK]]
  set gates {}
  foreach net_name $path {
    set driver [driver_of [$block findNet $net_name]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      lappend gates [$gate getName]
      dict set gate_nets $net_name [lmap terminal {ENA SE} { [[$gate findITerm $terminal] getNet] getName }]
    }
  }
  lassign [$inst getLocation] x y
  set key [list [get_name [get_property $pin clocks]] $gates [expr {$x / $square}] [expr {$y / $square}]]
  dict lappend groups $key $name
}

proc location_of {name} {
  return [[lindex [dict get $::port_registers $name] 0] getLocation]
}

set branches [dict create]
set index 0
dict for {key names} $groups {
  set names [lsort -command {apply {{a b} { expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]} }}} $names]
  set parts [expr {([llength $names] + 15) / 16}]
  set size [expr {([llength $names] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $names]} {incr first $size} {
    set members [lrange $names $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach name $members {
      lassign [location_of $name] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    # path of the most central register
    set nearest [lindex [lsort -integer -index 1 [lmap name $members {
      lassign [location_of $name] x y
      list $name [expr {abs($x - $center_x) + abs($y - $center_y)}]
    }]] 0 0]
    set path [clock_path [[lindex [dict get $port_registers $nearest] 0] findITerm CLK]]
    dict set branches $index [dict create clock [lindex $key 0] members $members center [list $center_x $center_y] \
      path $path state tree tap 0 tap_net "" spans 0 delays {0 0} insts {} nets {}]
    incr index
  }
}
puts "port register groups: [dict size $branches]"

# assumed delays, in ps
# Delay buffers are mixed from LVT and RVT, which sets the delay in finer steps
# than one buffer and also its slope from SS to FF, since RVT slows more at SS.
set span_delay {SS 30.0 TT 22.0 FF 17.0}
set buffer_delay {LVT {SS 24.0 TT 18.0 FF 14.0} RVT {SS 34.0 TT 24.0 FF 18.0}}
set gate_delay {SS 35.0 TT 24.0 FF 19.0}
set leaf_delay {SS 20.0 TT 14.0 FF 11.0}
set tap_master [$db findMaster BUFx4_ASAP7_75t_L]
set span_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_masters [list [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx4_ASAP7_75t_R]]
set gate_master [$db findMaster ICGx1_ASAP7_75t_R]
set span [expr {60.0 * $micron}]
set keep_limit 8.0
set tolerance 10.0

# gates below a tap, highest first
proc gates_below {id level} {
  global branches gate_nets
  set path [dict get $branches $id path]
  set gates {}
  for {set index [expr {$level - 1}]} {$index >= 0} {incr index -1} {
    set net_name [lindex $path $index]
    if {[dict exists $gate_nets $net_name]} { lappend gates [dict get $gate_nets $net_name] }
  }
  return $gates
}

proc tap_arrival {id level} {
  global branches block
  set net [$block findNet [lindex [dict get $branches $id path] $level]]
  if {$net eq "NULL"} { fail "tap net [lindex [dict get $branches $id path] $level] is gone" }
  return [arrival_at [sta_pin [driver_of $net]]]
}

# span buffers, one per 60 um
proc span_count {id level} {
  global branches block span
  set net [$block findNet [lindex [dict get $branches $id path] $level]]
  lassign [[[driver_of $net] getInst] getLocation] x y
  lassign [dict get $branches $id center] center_x center_y
  return [expr {max(1, int(ceil((abs($x - $center_x) + abs($y - $center_y)) / $span)))}]
}

proc new_stage {master name x y feed output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { fail "instance $name exists" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  if {$net eq "NULL"} { fail "net ${name}_net exists" }
  $net setSigType CLOCK
  [$inst findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]] connect $feed
  [$inst findITerm $output] connect $net
  return [list $inst $net]
}

# Every tree net that feeds port branches gets one small tap buffer beside its
# driver, which all those branches share, and each branch starts with a small
# buffer too. Hung on the tree net directly, the branches loaded the net above the
# root of the ungated tree enough to make that whole tree later than the gated
# ones, and the repair after the tree then lost hold at FF to the setup it cost.
set taps [dict create]
set tap_count 0

proc tap_feed {net_name} {
  global taps block tap_master
  if {![dict exists $taps $net_name]} {
    set net [$block findNet $net_name]
    lassign [[[driver_of $net] getInst] getLocation] x y
    lassign [new_stage $tap_master port_tap[incr ::tap_count] $x $y $net Y] inst feed
    dict set taps $net_name [list $inst $feed 0]
  }
  lassign [dict get $taps $net_name] inst feed users
  dict set taps $net_name [list $inst $feed [expr {$users + 1}]]
  return $feed
}

proc release_tap {net_name} {
  global taps
  if {![dict exists $taps $net_name]} return
  lassign [dict get $taps $net_name] inst feed users
  if {$users > 1} {
    dict set taps $net_name [list $inst $feed [expr {$users - 1}]]
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $feed
  dict unset taps $net_name
}

proc build_branch {id} {
  global branches block port_registers tap_master span_master delay_masters gate_master
  foreach inst [dict get $branches $id insts] { odb::dbInst_destroy $inst }
  foreach net [dict get $branches $id nets] { odb::dbNet_destroy $net }
  release_tap [dict get $branches $id tap_net]
  set tap_level [dict get $branches $id tap]
  set tap_net [lindex [dict get $branches $id path] $tap_level]
  dict set branches $id tap_net $tap_net
  lassign [[[driver_of [$block findNet $tap_net]] getInst] getLocation] start_x start_y
  set feed [tap_feed $tap_net]
  lassign [dict get $branches $id center] end_x end_y
  set spans [dict get $branches $id spans]
  set insts {}
  set nets {}
  for {set step 0} {$step < $spans} {incr step} {
    lassign [new_stage [expr {$step ? $span_master : $tap_master}] port_branch${id}_span$step [expr {$start_x + ($end_x - $start_x) * $step / $spans}] \
      [expr {$start_y + ($end_y - $start_y) * $step / $spans}] $feed Y] inst feed
    lappend insts $inst
    lappend nets $feed
  }
  set step 0
  foreach master $delay_masters count [dict get $branches $id delays] {
    for {set index 0} {$index < $count} {incr index} {
      lassign [new_stage $master port_branch${id}_delay$step $end_x $end_y $feed Y] inst feed
      lappend insts $inst
      lappend nets $feed
      incr step
    }
  }
  set step 0
  foreach gate [gates_below $id $tap_level] {
    lassign [new_stage $gate_master port_branch${id}_gate$step $end_x $end_y $feed GCLK] inst feed
    foreach terminal {ENA SE} net_name $gate { [$inst findITerm $terminal] connect [$block findNet $net_name] }
    lappend insts $inst
    lappend nets $feed
    incr step
  }
  set members [dict get $branches $id members]
  set leaf_master [[ord::get_db] findMaster [expr {[llength $members] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  lassign [new_stage $leaf_master port_branch${id}_leaf $end_x $end_y $feed Y] inst feed
  lappend insts $inst
  lappend nets $feed
  foreach name $members {
    set clock_iterm [[lindex [dict get $port_registers $name] 0] findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $feed
  }
  dict set branches $id insts $insts
  dict set branches $id nets $nets
}

# tap and delay buffers: {level {lvt rvt} error}
# The lowest tap whose branch delay buffers can bring within the tolerance is
# taken, or else the one that comes nearest.
proc plan {id shortest spans_delay delays {fixed 0}} {
  global branches block gate_nets gate_delay
  set path [dict get $branches $id path]
  set here [dict get $branches $id tap]
  set options {}
  for {set level 1} {$level < [llength $path] - 1} {incr level} {
    if {[$block findNet [lindex $path $level]] eq "NULL"} continue
    if {$fixed && $level != $here} continue
    set arrival [tap_arrival $id $level]
    set spans [span_count $id $level]
    set gates [llength [gates_below $id $level]]
    set base [dict map {corner error} $shortest {
      expr {$error + [dict get $arrival $corner] + $spans * [dict get $spans_delay $corner] +
        $gates * [dict get $gate_delay $corner]}
    }]
    set best {}
    for {set lvt 0} {$lvt <= 30} {incr lvt} {
      for {set rvt 0} {$rvt <= 4} {incr rvt} {
        set worst 0.0
        dict for {corner error} $base {
          set error [expr {$error + $lvt * [dict get $delays LVT $corner] + $rvt * [dict get $delays RVT $corner]}]
          set worst [expr {max($worst, abs($error))}]
        }
        if {![llength $best] || $worst < [lindex $best 2] - 0.5} { set best [list $level [list $lvt $rvt] $worst] }
      }
    }
    lappend options $best
  }
  foreach option $options {
    if {[lindex $option 0] == $here && [lindex $option 2] <= $::tolerance} { return $option }
  }
  foreach option $options {
    if {[lindex $option 2] <= $::tolerance} { return $option }
  }
  return [lindex [lsort -real -index 2 $options] 0]
}

# tree cells left without loads
proc prune {net_name} {
  set removed 0
  set net [$::block findNet $net_name]
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set upper [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set upper [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
  return $removed
}

# mean error of a group
proc group_error {id offsets} {
  set members [dict get $::branches $id members]
  set errors {}
  foreach corner [dict keys [dict get $offsets [lindex $members 0]]] {
    set values [lmap name $members { dict get $offsets $name $corner }]
    dict set errors $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $errors
}

proc format_corners {values} {
  return [join [lmap value [dict values $values] { format %.1f $value }] /]
}

proc largest {errors} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $errors] { expr {abs($value)} }]]
}

# measured delays per stage: {spans {LVT . RVT .} gates}
proc stage_delays {id} {
  set branch [dict get $::branches $id]
  set insts [dict get $branch insts]
  lassign [dict get $branch delays] lvt rvt
  set counts [list [dict get $branch spans] $lvt $rvt [expr {[llength $insts] - 1 - [dict get $branch spans] - $lvt - $rvt}]]
  set index 0
  set arrivals {}
  foreach count [linsert $counts 0 0] {
    incr index $count
    set inst [lindex $insts $index]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lappend arrivals [arrival_at [sta_pin [$inst findITerm $input]]]
  }
  set found {}
  foreach count $counts name {spans LVT RVT gates} start [lrange $arrivals 0 end-1] end [lrange $arrivals 1 end] {
    if {$count == 0} continue
    dict set found $name [dict map {corner time} $end { expr {($time - [dict get $start $corner]) / $count} }]
  }
  return $found
}

proc report_branch {id errors} {
  set branch [dict get $::branches $id]
  puts [format "branch %d (%s, %d registers): %s ps; tap %s, %d span and %s delay buffers, %d gates copied" $id \
    [lindex [dict get $branch members] 0] [llength [dict get $branch members]] \
    [join [lmap value [dict values $errors] { format %+.1f $value }] /] \
    [lindex [dict get $branch path] [dict get $branch tap]] [dict get $branch spans] [join [dict get $branch delays] +] \
    [llength [gates_below $id [dict get $branch tap]]]]
}

# measured rounds
# The taps stay where they are from the fifth round on, because a tap moved on a
# prediction can swing a branch by more than a delay buffer.
set rounds 8
set last_move 4
set pruned 0
for {set round 0} {$round < $rounds} {incr round} {
  if {$round > 0} {
    detailed_placement
    estimate_parasitics -placement
    set offsets [measure_offsets]
    report_offsets "round $round" $offsets
  }
  if {$round == $rounds - 1} break
  # assumed delays from measured ones
  set measured {}
  if {$round > 0} {
    set sums {}
    dict for {id branch} $branches {
      if {[dict get $branch state] ne "branch"} continue
      dict set measured $id [stage_delays $id]
      dict for {name delays} [dict get $measured $id] { dict lappend sums $name $delays }
    }
    foreach {name variable key} {spans span_delay {} LVT buffer_delay LVT RVT buffer_delay RVT gates gate_delay {}} {
      if {![dict exists $sums $name]} continue
      set values [dict get $sums $name]
      set average [dict map {corner time} [lindex $values 0] {
        expr {[tcl::mathop::+ {*}[lmap value $values { dict get $value $corner }]] / [llength $values]}
      }]
      if {$key eq ""} { set $variable $average } else { dict set $variable $key $average }
    }
    puts "delay per span buffer [format_corners $span_delay] ps, per delay buffer [format_corners [dict get $buffer_delay LVT]]\
      and [format_corners [dict get $buffer_delay RVT]] ps (LVT and RVT), per gate copy [format_corners $gate_delay] ps"
  }
  # The mean moves with the branches that move, by a good part of their move
  # where port registers make up most of a clock's registers (aclk), so each
  # branch aims at the mean that the moves of all of them will leave.
  set shift {}
  foreach clock {clk aclk} {
    set total $registers($clock)
    set moving 0
    set sums {SS 0.0 TT 0.0 FF 0.0}
    dict for {id branch} $branches {
      if {[dict get $branch clock] ne $clock || [dict get $branch state] ne "branch"} continue
      set size [llength [dict get $branch members]]
      incr moving $size
      dict for {corner error} [group_error $id $offsets] { dict set sums $corner [expr {[dict get $sums $corner] + $size * $error}] }
    }
    dict set shift $clock [dict map {corner sum} $sums { expr {-$sum / ($total - $moving)} }]
  }
  set changed 0
  set old_leaves {}
  dict for {id branch} $branches {
    set errors [group_error $id $offsets]
    if {[dict get $branch state] eq "branch"} {
      set errors [dict map {corner error} $errors { expr {$error - [dict get $shift [dict get $branch clock] $corner]} }]
    }
    set clock [dict get $branch clock]
    if {[dict get $branch state] eq "tree"} {
      set inner 0
      foreach name [dict get $branch members] {
        set net [[[lindex [dict get $port_registers $name] 0] findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set inner 1 }
        }
      }
      set spread [tcl::mathfunc::max {*}[lmap name [dict get $branch members] { largest [dict get $offsets $name] }]]
      if {!$inner && $spread <= $keep_limit} continue
      # first plan
      set shortest [dict map {corner time} $leaf_delay { expr {$time - $mean($clock,$corner)} }]
      lassign [plan $id $shortest $span_delay $buffer_delay] level count worst
      foreach name [dict get $branch members] {
        lappend old_leaves [[[[lindex [dict get $port_registers $name] 0] findITerm CLK] getNet] getName]
      }
      dict set branches $id state branch
    } else {
      set spans [dict get $branch spans]
      lassign [dict get $branch delays] lvt rvt
      set tap [dict get $branch tap]
      set own [dict get $measured $id]
      set spans_delay [dict get $own spans]
      set delays $buffer_delay
      foreach flavour {LVT RVT} {
        if {[dict exists $own $flavour]} { dict set delays $flavour [dict get $own $flavour] }
      }
      # error without spans, delays or gates
      set arrival [tap_arrival $id $tap]
      set gates [llength [gates_below $id $tap]]
      set shortest [dict map {corner error} $errors {
        expr {$error - [dict get $arrival $corner] - $spans * [dict get $spans_delay $corner] -
          $gates * [dict get $gate_delay $corner] - $lvt * [dict get $delays LVT $corner] - $rvt * [dict get $delays RVT $corner]}
      }]
      lassign [plan $id $shortest $spans_delay $delays [expr {$round >= $last_move}]] level count worst
      if {$level == $tap && $count == [dict get $branch delays]} continue
      if {$worst > [largest $errors] - 2.0} continue
    }
    dict set branches $id tap $level
    dict set branches $id spans [span_count $id $level]
    dict set branches $id delays $count
    report_branch $id $errors
    puts [format "  %.1f ps expected" $worst]
    build_branch $id
    incr changed
  }
  foreach net [lsort -unique $old_leaves] { incr pruned [prune $net] }
  if {!$changed} break
}

# result
set added 0
set copies 0
set kept 0
dict for {id branch} $branches {
  if {[dict get $branch state] eq "tree"} { incr kept [llength [dict get $branch members]] }
  foreach inst [dict get $branch insts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr copies } else { incr added }
  }
}
incr added [dict size $taps]
puts "port branches: $added buffers ([dict size $taps] taps), $copies gate copies, $pruned tree cells removed,\
  $kept port registers kept on the tree"
foreach clock {clk aclk} {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  dict for {name values} $offsets {
    if {[get_name [get_property [lindex [dict get $port_registers $name] 1] clocks]] ne $clock} continue
    dict for {corner value} $values {
      if {abs($value) > $limit} { fail [format "port register %s is %+.1f ps from the %s mean at %s" $name $value $clock $corner] }
    }
  }
}

global_connect
check_supplies
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }

write_db $::env(BUILD)/5_2_ports.odb.tmp
file rename -force $::env(BUILD)/5_2_ports.odb.tmp $::env(BUILD)/5_2_ports.odb
