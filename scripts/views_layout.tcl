# abstract and timing views under a parent
set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set platform $::env(PLATFORM_DIR)
set modes $::env(VIEW_MODES)
set corners $::env(VIEW_CORNERS)
set faults {}
source [file join [file dirname [info script]] views_liberty.tcl]

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/sic.lef
set libraries {}
foreach mode $modes {
  foreach corner $corners {
    foreach side {late early} {
      set name sic_${mode}_${corner}_$side
      if {![file exists $views/$name.lib]} {
        lappend faults "$name.lib is missing"
        continue
      }
      read_liberty $views/$name.lib
      lappend libraries [list $name $mode $corner $side]
    }
  }
}
read_verilog $readback/sic_parent.v
link_design sic_parent

set db [ord::get_db]
set unit [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster sic]
set block [ord::get_db_block]
set instance [$block findInst u_sic]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne "sic"} {
  lappend faults "the parent's u_sic is not linked to the abstract"
}

# outline
set width [expr {double([$master getWidth]) / $unit}]
set height [expr {double([$master getHeight]) / $unit}]
if {[$master getType] ne "BLOCK"} { lappend faults "sic is of class [$master getType], not BLOCK" }
set aspect [expr {$width / $height}]
if {$aspect < 1.59 || $aspect > 1.61} { lappend faults "outline $width x $height um, aspect [format %.3f $aspect]" }
puts [format "outline %.3f x %.3f um, aspect %.3f" $width $height $aspect]

# signal pins: one shape each, on the edge and layer of its group
set sides {
  {^(rx_in_|tx_|obs_)} west M4
  {^rx_out_} east M4
  {.} north M5
}
set netlist_ports {}
foreach bterm [$block getBTerms] {
  dict set netlist_ports [$bterm getName] [$bterm getIoType]
}
set abstract_pins {}
set supplies {}
set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies_shapes $name [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}]
      }
    }
    continue
  }
  dict set abstract_pins $name [$mterm getIoType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend shapes $box }
  }
  if {[llength $shapes] != 1} {
    lappend faults "pin $name has [llength $shapes] shapes"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [$master getWidth]} {
    set side east
  } elseif {[$box yMax] == [$master getHeight]} {
    set side north
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side inside
  }
  foreach {pattern expected_side expected_layer} $sides {
    if {[regexp $pattern $name]} break
  }
  if {$side ne $expected_side || $layer ne $expected_layer} {
    lappend faults "pin $name on the $side edge on $layer, expected the $expected_side edge on $expected_layer"
  }
  dict incr counts "$side $layer"
}
dict for {key count} $counts { puts "signal pins on the $key: $count" }

if {[lsort [dict keys $abstract_pins]] ne [lsort [dict keys $netlist_ports]]} {
  lappend faults "the abstract's signal pins and the netlist's ports differ"
}
dict for {name direction} $netlist_ports {
  if {[dict exists $abstract_pins $name] && [dict get $abstract_pins $name] ne $direction} {
    lappend faults "pin $name is [dict get $abstract_pins $name] in the abstract and $direction in the netlist"
  }
}

# supply pins
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    lappend faults "no $type pin $name"
    continue
  }
  set layers [lsort -unique [lmap {layer x0 x1} [dict get $supplies_shapes $name] { set layer }]]
  set stripes [expr {[llength [dict get $supplies_shapes $name]] / 3}]
  if {[llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
    lappend faults "$name has shapes on $layers, not only on M8 and M9"
  }
  puts "$name ($type): $stripes stripes on $layers"
}

# obstructions
# Signals route on M1 to M7 and the supply mesh takes M8 and M9, so the parent
# must find every one of them blocked over the outline.
set outline [expr {$width * $height}]
for {set level 1} {$level <= 9} {incr level} {
  set blocked 0.0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M$level"} continue
    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $unit / $unit}]
  }
  set share [expr {100.0 * $blocked / $outline}]
  puts [format "M%d blocked over %.2f%% of the outline" $level $share]
  if {$share < 99.0} { lappend faults [format "M%d blocked over %.2f%% of the outline" $level $share] }
}

# timing views: the netlist's ports, supplies, area, limits and corner
set kit {}
foreach corner $corners {
  set file [open $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
  set text [read $file 8000]
  close $file
  foreach item {process voltage temperature} {
    if {[regexp "nom_$item\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { dict set kit $corner $item $value }
  }
}
set input_limits {}
foreach {name direction} $netlist_ports {
  if {$direction eq "INPUT"} { dict set input_limits $name [expr {$name in {clk aclk} ? 80 : 160}] }
}
set constraints {}
set areas {}
foreach entry $libraries {
  lassign $entry name mode corner side
  if {![llength [get_lib_cells -quiet $name/sic]]} {
    lappend faults "$name.lib holds no cell sic in a library $name"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $name/sic/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  dict for {port direction} $netlist_ports {
    set expected [string tolower $direction]
    if {![dict exists $pins $port]} {
      lappend faults "$name.lib has no pin $port"
    } elseif {[dict get $pins $port] ne $expected} {
      lappend faults "pin $port is [dict get $pins $port] in $name.lib and $expected in the netlist"
    }
  }
  set extra {}
  dict for {pin direction} $pins {
    if {[dict exists $netlist_ports $pin] || [dict exists $pins "$pin\[0\]"]} continue
    lappend extra $pin
  }
  if {[llength $extra]} { lappend faults "$name.lib has pins beyond the netlist's: $extra" }

  # text of the view
  if {[catch {liberty_read $views/$name.lib} library]} {
    lappend faults "$name.lib: $library"
    continue
  }
  if {[lindex $library 2 0] ne $name} { lappend faults "$name.lib holds the library [lindex $library 2 0]" }
  set cell [lindex [liberty_groups $library cell] 0]
  foreach {attribute expected} {time_unit 1ps voltage_unit 1V} {
    if {[string tolower [liberty_attribute $library $attribute]] ne [string tolower $expected]} {
      lappend faults "$name.lib: $attribute [liberty_attribute $library $attribute], not $expected"
    }
  }
  if {[string tolower [join [lindex [liberty_complex $library capacitive_load_unit] 0]]] ne "1 ff"} {
    lappend faults "$name.lib: capacitive_load_unit [lindex [liberty_complex $library capacitive_load_unit] 0], not (1,ff)"
  }
  foreach item {process voltage temperature} {
    set value [liberty_attribute $library nom_$item]
    if {![dict exists $kit $corner $item] || ![string is double -strict $value] || $value != [dict get $kit $corner $item]} {
      lappend faults "$name.lib: nom_$item '$value', the kit's $corner corner has [dict get $kit $corner $item]"
    }
  }
  set maps [lsort [lmap map [liberty_complex $library voltage_map] { lindex $map 0 }]]
  if {"VDD" ni $maps || "VSS" ni $maps} { lappend faults "$name.lib: voltage_map gives $maps, not VDD and VSS" }

  # supplies
  set supplies {}
  foreach group [liberty_groups $cell pg_pin] {
    dict set supplies [lindex $group 2 0] [liberty_attribute $group pg_type]
  }
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $type} {
      lappend faults "$name.lib: no pg_pin $supply of type $type"
    }
    if {[dict exists $pins $supply]} { lappend faults "$name.lib: $supply is a signal pin" }
  }

  # area
  set area [liberty_attribute $cell area]
  if {![string is double -strict $area] || abs($area - $outline) > 0.1} {
    lappend faults [format "%s.lib: area %s against an outline of %.1f um2" $name $area $outline]
  }

  # pin limits and supplies
  set text_pins [liberty_pins $library $cell]
  dict for {port direction} $netlist_ports {
    if {![dict exists $text_pins $port]} continue
    set attributes [lindex [dict get $text_pins $port] 0]
    foreach {attribute expected} {related_power_pin VDD related_ground_pin VSS} {
      if {![dict exists $attributes $attribute] || [dict get $attributes $attribute] ne $expected} {
        lappend faults "$name.lib: pin $port has no $attribute $expected"
      }
    }
    if {$direction eq "INPUT"} {
      set attribute max_transition
      set expected [dict get $input_limits $port]
    } else {
      set attribute max_capacitance
      set expected 40
    }
    if {![dict exists $attributes $attribute] || ![string is double -strict [dict get $attributes $attribute]] ||
        [dict get $attributes $attribute] != $expected} {
      lappend faults "$name.lib: pin $port has $attribute '[expr {[dict exists $attributes $attribute] ? [dict get $attributes $attribute] : ""}]', not $expected"
    }

    # setup and hold arcs, to be compared between the two files of a corner
    set arcs {}
    foreach timing [lindex [dict get $text_pins $port] 1] {
      set type [liberty_attribute $timing timing_type]
      if {$type ni {setup_rising hold_rising}} continue
      foreach edge {rise fall} {
        foreach table [liberty_groups $timing ${edge}_constraint] {
          lappend arcs [list [liberty_attribute $timing related_pin] $type $edge [liberty_table $library $table]]
        }
      }
    }
    dict set constraints $mode $corner $side $port [lsort $arcs]
  }
  dict set areas $name $area
}
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $constraints $mode $corner late] || ![dict exists $constraints $mode $corner early]} continue
    dict for {port arcs} [dict get $constraints $mode $corner late] {
      set other [expr {[dict exists $constraints $mode $corner early $port] ? [dict get $constraints $mode $corner early $port] : {}}]
      if {[llength $arcs] != [llength $other]} {
        lappend faults "sic_${mode}_${corner}: pin $port has [llength $arcs] constraint tables in the late file and [llength $other] in the early"
        continue
      }
      foreach arc $arcs arc_other $other {
        set same [expr {[lrange $arc 0 2] eq [lrange $arc_other 0 2]}]
        lassign [lindex $arc 3] index_1 index_2 rows
        lassign [lindex $arc_other 3] other_1 other_2 other_rows
        foreach number [concat $index_1 $index_2 {*}$rows] number_other [concat $other_1 $other_2 {*}$other_rows] {
          if {![string is double -strict $number] || ![string is double -strict $number_other] || abs($number - $number_other) > 0.001} { set same 0 }
        }
        if {!$same} {
          lappend faults "sic_${mode}_${corner}: [lindex $arc 1] [lindex $arc 2] of pin $port differs between the late and early files"
        }
      }
    }
  }
}
puts [format "timing views: %d of %d read, area %s um2 against an outline of %.1f um2" \
  [llength $libraries] [expr {2 * [llength $modes] * [llength $corners]}] [lsort -unique [dict values $areas]] $outline]

set file [open $readback/layout.txt w]
foreach fault $faults {
  puts "views-readback: $fault"
  puts $file "fault $fault"
}
puts $file "done [llength $faults]"
close $file
if {[llength $faults]} {
  puts "views-readback: layout FAIL, [llength $faults] faults"
  exit 1
}
puts "views-readback: layout PASS"
