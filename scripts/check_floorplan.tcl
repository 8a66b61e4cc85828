# Holds the placed block to its floorplan and scan plan. Run from the project's
# root with BUILD set (default build/sic); exits 1 with a message for each miss.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/sic"}]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_place.odb"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
source flow/scan.tcl
set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach lef [concat $platform/lef/asap7_tech_1x_201209.lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.59 || $aspect > 1.61} { miss [format "die aspect %.3f, not 1.6" $aspect] }

# utilisation at the floorplan and after placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set start [expr {100.0 * [used_area [[$floorplan getChip] getBlock]] / $core_area}]
set now [expr {100.0 * [used_area $block] / $core_area}]
puts [format "utilisation: %.1f%% at the floorplan, %.1f%% placed" $start $now]
if {$start < 51.0 || $start > 54.0} { miss [format "starting utilisation %.1f%%, not 52%%" $start] }
if {$now > 70.0} { miss [format "placed utilisation %.1f%% is above 70%%" $now] }

# macros: position, orientation and keep-outs
set expected {
  u_txd  fakeram7_256x32    MY north-west
  u_obs  fakeram7_256x32    MY south-west
  u_cov0 fakeregfile_128x64 MY south
  u_cov1 fakeregfile_128x64 R0 south
}
set tolerance 100
foreach {prefix master orient corner} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { miss "$prefix: expected one $master, found [llength $found]"; continue }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set macro($prefix) $box
  if {[$inst getOrient] ne $orient} { miss "$prefix is [$inst getOrient], not $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "$prefix is not fixed" }
  if {[string match *west $corner] && abs([$box xMin] - [$core xMin]) > $tolerance} { miss "$prefix is not on the west core edge" }
  if {[string match north* $corner] && [$core yMax] - [$box yMax] > $tolerance} { miss "$prefix is not on the north core edge" }
  if {[string match south* $corner] && [$box yMin] - [$core yMin] > $tolerance} { miss "$prefix is not on the south core edge" }
}
if {[info exists macro(u_cov0)] && [info exists macro(u_cov1)]} {
  set channel [um [expr {[$macro(u_cov1) xMin] - [$macro(u_cov0) xMax]}]]
  if {$channel < 65.0 || $channel > 75.0} { miss [format "covariance banks %.1f um apart, not about 70" $channel] }
}
set halo 1990
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {name keep} [array get macro] {
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      miss "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# pins by edge
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  rx_in_* west tx_* west obs_* west rx_out_* east
  s_axi_* north aresetn north clk north aclk north rst_n north scan_* north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} { miss "supply pin $name has a shape off M9" }
      }
    }
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set want $side; break }
  }
  set side [edge_of $bterm $die]
  if {$side ne $want} { miss "$name is on the $side edge, not $want" }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} { miss "$name has a pin above M7" }
    }
  }
  if {[string match rx_in_* $name] && [info exists macro(u_txd)]} {
    set y [[$bterm getBBox] yMin]
    if {$y < [$macro(u_obs) yMax] || $y > [$macro(u_txd) yMin]} { miss "$name is not between u_obs and u_txd" }
  }
}

# routing layers
set top [$block getMaxRoutingLayer]
if {$top > 7 || $top < 2} { miss "signal routing reaches layer $top, not M7" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { miss "[$net getName] is routed above M7"; break }
  }
}

# scan: no plain flop, every gate enabled by scan_en, 15 balanced clk chains and one aclk chain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DFFL)} $master]} { miss "[$inst getName] is a $master, not a scan flop" }
  if {[string match SDFH* $master]} { lappend flops [$inst getName] }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}
# scan_en reaches SE through repair buffers only
proc reaches_scan_en {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    if {[string match *dbBTerm* $driver]} { return [expr {[$driver getName] eq "scan_en"}] }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_scan_en $net]} { miss "[$inst getName] SE is not on scan_en" }
  }
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { miss "chain $chain is broken"; break }
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} { miss "chain $chain starts at [$driver getName]" }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      dict set chained [$inst getName] $chain
      dict set clocks [clock_root $inst] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      miss "chain $chain runs through [$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} { miss "chain $chain has an open SI"; break }
  }
  lappend lengths $length
  set want [expr {$chain < 15 ? "clk" : "aclk"}]
  if {[dict keys $clocks] ne $want} { miss "chain $chain is clocked by [dict keys $clocks], not $want alone" }
}
puts "chain lengths: $lengths"
set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} { miss "clk chains differ by more than one flop" }
if {[lindex $lengths 15] >= [tcl::mathfunc::min {*}$core_lengths]} { miss "the aclk chain is not the shortest" }
foreach name $flops {
  if {![dict exists $chained $name]} { miss "$name is on no chain" }
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
