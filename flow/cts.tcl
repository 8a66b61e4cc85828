set input_db $::env(BUILD)/4_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# memory clock pins
# The tree builder gives the memories a macro tree of their own, which clocks them
# well ahead of their registers and costs hold buffers. Their clock pins are taken
# off the tree here and joined to the nearest leaf of their own clock afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
if {[llength $memory_clocks] != 12} { fail "expected six memory clock pins, found [expr {[llength $memory_clocks] / 2}]" }

# tree
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 -repair_clock_nets

# registers far from their leaf buffer
# The tree builder can leave a leaf buffer with registers well outside the cluster
# diameter: in r34, clknet_leaf_139_u_rls.engine_clk_regs drove twelve flops from
# x = 126 to 213 um, 52 um from its buffer at the furthest, whose clock pins reached
# 61.9 ps at TT once routed, over sign-off's 60 ps. Registers further than
# CTS_LEAF_REACH from their leaf buffer move, in groups no wider than the cluster
# diameter, to buffers of the same cell beside them, driven from the net that drives
# the leaf buffer, so that they keep the same number of stages.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# a tree buffer that the tree builder placed, whose input net can take a sibling
proc tree_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Moves register clock pins, each given as {distance iterm x y} with the furthest
# first, from the net of the tree buffer leaf to buffers of its cell beside them.
# The buffers are made in the database, since the resizer's insert_buffer stops on
# estimated parasitics (EST-0104), and the stage's detailed placement legalises them.
proc move_to_siblings {leaf entries diameter suffix unit} {
  set block [ord::get_db_block]
  set parent [[$leaf findITerm A] getNet]
  set net [[$leaf findITerm Y] getNet]
  set index 0
  set buffers 0
  while {[llength $entries]} {
    # the furthest register left and every register left within the diameter of it
    lassign [lindex $entries 0] distance seed sx sy
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry distance iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $diameter * 1000} { lappend group $entry } else { lappend rest $entry }
    }
    set entries $rest
    set name [$leaf getName]_$suffix$index
    while {[$block findInst $name] ne "NULL"} {
      incr index
      set name [$leaf getName]_$suffix$index
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    set cx 0
    set cy 0
    foreach entry $group {
      lassign $entry distance iterm x y
      $iterm disconnect
      $iterm connect $output
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d registers up to %.1f %s move to %s at (%.1f, %.1f)" \
      [$net getName] [llength $group] [lindex $group 0 0] $unit $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    incr buffers
    incr index
  }
  return $buffers
}

proc split_far_leaves {reach diameter} {
  set block [ord::get_db_block]
  set moved 0
  set buffers 0
  foreach net [$block getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![tree_buffer $driver]} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
      if {$distance > $reach} { lappend far [list $distance $iterm $x $y] }
    }
    if {![llength $far]} continue
    incr moved [llength $far]
    incr buffers [move_to_siblings [$driver getInst] [lsort -real -decreasing -index 0 $far] $diameter far um]
  }
  puts "registers far from their leaf buffer: $moved moved to $buffers buffers"
}
split_far_leaves $::env(CTS_LEAF_REACH) 40

# leaves of one clock net, through tree buffers and not through clock gates
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend pending [$output getNet]
      incr buffers
    }
    if {!$buffers} { lappend leaves $net }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer, so that it is clocked with the registers of
# that leaf. Hung on the leaf net itself, the long wire to the pin made the memory
# 170 ps late at FF and its inputs missed hold.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set memory_pins [dict create]
foreach {iterm net} $memory_clocks {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm $net
}
dict for {name pins} $memory_pins {
  lassign $pins first net
  lassign [[$first getInst] getLocation] x y
  set nearest {}
  set best 1e12
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} { fail "no leaf buffer of [$net getName] for $name" }
  set parent [[$nearest findITerm A] getNet]
  set loads {}
  foreach {iterm original} $pins {
    $iterm connect $parent
    lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
  }
  lassign [[lindex $pins 0] getAvgXY] found px py
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$parent getName]] \
    -load_pins $loads -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
    -buffer_name [string map {. _} $name]_clock_buffer -net_name [string map {. _} $name]_clock]
  puts [format "memory clock %s on its own buffer %s from %s, leaf buffer %.1f um away" \
    $name [get_full_name $buffer] [$parent getName] [expr {$best / 1000.0}]]
}

# propagated clocks and port budgets against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers slow at TT
# Sign-off holds register clock pins to 60 ps at TT, and the tree builder to the
# Liberty limits alone. A register hung on an upper net of the tree beside its
# buffers (r34: u_fracdelay.partial_carry_q[26], 51.9 ps at TT here and 56.9 ps
# routed, about 1.12 times the estimate) moves to a buffer of its own beside it
# when its estimate at TT exceeds CTS_CLOCK_SLEW_TT, driven as the leaf's buffer is.
proc move_slow_registers {target diameter} {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    # the slew of every corner bounds that of TT
    if {[get_property $pin slew_max] <= $target} continue
    set slew [tt_clock_slew $pin]
    if {$slew <= $target} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} { fail "no instance for [get_full_name $pin]" }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL" || ![tree_buffer $driver]} {
      puts [format "%s at %.1f ps at TT has no tree buffer to take a sibling" [get_full_name $pin] $slew]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend slow [[$driver getInst] getName] [list $slew $iterm $x $y]
  }
  set moved 0
  dict for {name entries} $slow {
    incr moved [llength $entries]
    move_to_siblings [$block findInst $name] [lsort -real -decreasing -index 0 $entries] $diameter slow ps
  }
  puts "registers over $target ps at TT: $moved moved"
}
move_slow_registers $::env(CTS_CLOCK_SLEW_TT) 40
# This session's timing does not follow the moves made in the database, so the
# slowest pins after them are reported by the next stages, which read it anew.
estimate_parasitics -placement

# aclk balanced to clk
# aclk drives a small tree and arrives early, so buffers are added at its root.
# The mean arrival walks every register and takes about a minute, so the count
# is found in a few rounds from the delay that each buffer was seen to add.
set axi_port [$block findBTerm aclk]
set axi_buffers {}
set started [clock seconds]
set core_latency [mean_clock_arrival clk SS]
set axi_latency [mean_clock_arrival aclk SS]
puts [format "mean clock arrival at SS after the tree: clk %.1f ps, aclk %.1f ps (%d s)" \
  $core_latency $axi_latency [expr {[clock seconds] - $started}]]
set step 20.0
for {set round 0} {$round < 5} {incr round} {
  set gap [expr {$core_latency - $axi_latency}]
  set count [expr {int(round($gap / $step))}]
  if {abs($gap) < 10.0 || $count == 0} break
  if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
      set net [$axi_port getNet]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name aclk_delay_buffer -net_name aclk_delay]
      lappend axi_buffers [get_full_name $buffer]
    }
  } else {
    set count [expr {max($count, -[llength $axi_buffers])}]
    set removed [lrange $axi_buffers end+[expr {$count + 1}] end]
    set axi_buffers [lrange $axi_buffers 0 end-[llength $removed]]
    if {[llength $removed]} { remove_buffers {*}$removed }
  }
  estimate_parasitics -placement
  set previous $axi_latency
  set axi_latency [mean_clock_arrival aclk SS]
  set step [expr {max(5.0, abs(($axi_latency - $previous) / $count))}]
  puts [format "round %d: %d buffers at the aclk root, aclk %.1f ps, %.1f ps a buffer" \
    $round [llength $axi_buffers] $axi_latency $step]
}
puts [format "mean clock arrival at SS: clk %.1f ps, aclk %.1f ps, %d buffers at the aclk root" \
  $core_latency $axi_latency [llength $axi_buffers]]
detailed_placement

write_db $::env(BUILD)/5_1_tree.odb.tmp
file rename -force $::env(BUILD)/5_1_tree.odb.tmp $::env(BUILD)/5_1_tree.odb
