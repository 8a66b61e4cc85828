# power check
# The check is run in this session and its exit is caught, so that its netlist,
# parasitics and last activity (full load) stay loaded for the breakdown.
rename exit check_exit
proc exit {{status 0}} {
  return -code error -errorcode [list CHECK_EXIT $status] "the power check exited with status $status"
}
set caught [catch {source scripts/check_power.tcl} message options]
rename exit {}
rename check_exit exit

proc fail {message} {
  puts "power_breakdown: FAIL: $message"
  exit 1
}

if {!$caught || [lindex [dict get $options -errorcode] 0] ne "CHECK_EXIT"} {
  fail "the power check stopped: $message"
}
if {[lindex [dict get $options -errorcode] 1] != 0} {
  fail "the power check failed, see its lines above"
}
if {[file tail $activity] ne "workload.saif"} {
  fail "the power check's last activity is $activity, not the full load"
}

set out [env_or POWER_OUT build/power]
set classes $out/classes.tsv
set gates $out/gates.tsv
set scene [sta::cmd_scene]

# classes
require_file $classes
set handle [open $classes]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set class([lindex $fields 0]) [lrange $fields 1 end]
}
close $handle

proc add {name value} {
  upvar #0 sum sum
  if {![info exists sum($name)]} {
    set sum($name) 0.0
  }
  set sum($name) [expr {$sum($name) + $value}]
}

# every cell at full load
set registers {}
set classed 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  if {![info exists class($name)]} {
    if {$internal + $switching + $leakage != 0.0} {
      fail "$name has power and no class"
    }
    continue
  }
  lassign $class($name) master kind units gate
  if {$master ne [get_property $cell ref_name]} {
    fail "$name is a $master in $classes and a [get_property $cell ref_name] in $design"
  }
  incr classed
  set cell_dynamic [expr {$internal + $switching}]
  add "cells $kind" 1
  if {$kind eq "memory"} {
    add "memory dynamic" $cell_dynamic
    add "memory leakage" $leakage
    continue
  }
  add "kind leakage" $leakage
  add "total" [expr {$cell_dynamic + $leakage}]

  # a clock cell is shared by the units of the registers below it
  set weights {}
  set count 0
  foreach entry [split $units ,] {
    lassign [split $entry :] unit weight
    if {$weight eq ""} {
      set weight 1
    }
    lappend weights $unit $weight
    incr count $weight
  }
  foreach {unit weight} $weights {
    set part [expr {double($weight) / $count}]
    add "unit $unit leakage" [expr {$part * $leakage}]
    if {[string match register_* $kind]} {
      lappend registers [list $cell $name $unit $gate $kind $cell_dynamic $leakage]
    } else {
      if {$kind eq "clock_tree"} {
        add "tree $gate" [expr {$part * $cell_dynamic}]
        add "master $master internal" [expr {$part * $internal}]
        add "master $master switching" [expr {$part * $switching}]
        add "master $master cells" $part
      }
      add "unit $unit $kind" [expr {$part * $cell_dynamic}]
      add "kind $kind" [expr {$part * $cell_dynamic}]
    }
  }
}
if {$classed != [array size class]} {
  fail "[expr {[array size class] - $classed}] cells of $classes are not in $design"
}

# clock gates
# The open share is the gated clock's edges against those of clk over the window, and the
# enable's high time is its duty in the activity.
set reference [lindex [get_property [get_ports clk] activity] 0]
if {![string is double -strict $reference] || $reference <= 0.0} {
  fail "clk has no activity"
}
require_file $gates
set handle [open $gates]
set gate_rows {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name unit source enable direct below
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    fail "no clock gate $name in $design"
  }
  foreach pin {GCLK CLK ENA} {
    set pin_activity($pin) [get_property [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] activity]
  }
  set open [expr {[lindex $pin_activity(GCLK) 0] / $reference}]
  set high [lindex $pin_activity(ENA) 1]
  lappend gate_rows [list $name $unit $source $direct $below $open $high]
}
close $handle

# register clock pins
# Liberty gives a register's clock pin internal power groups of its own, charged at every
# clock edge. The output's groups are charged per output transition and weighted by the
# clock pin's toggle rate, so the clock pin cannot be set to rest. Instead the data, scan
# and enable inputs and the output are set to rest with their duty kept, and what stays
# is the clock pin's power.
# Every pin is read before any is set, since each change makes the next read propagate the
# activity of the whole design again.
set data_pins {}
foreach entry $registers {
  set cell [lindex $entry 0]
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name != CLK && direction != internal"] {
    lassign [get_property $pin activity] density duty
    lappend data_pins $pin $duty
    if {[get_property $pin lib_pin_name] eq "QN"} {
      set output_density([lindex $entry 1]) $density
    }
  }
  set clock_input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clock_density([lindex $entry 1]) [lindex [get_property $clock_input activity] 0]
}
foreach {pin duty} $data_pins {
  sta::set_power_pin_activity $pin 0.0 $duty
}
report_power -digits 6 > $out/check/workload_data_at_rest.rpt
foreach entry $registers {
  lassign $entry cell name unit gate kind cell_dynamic leakage
  lassign [sta::instance_power $cell $scene] internal switching leakage_after
  # the duty reads back to three decimals, which moves the state-dependent leakage a little
  if {abs($leakage_after - $leakage) > 1e-2 * $leakage} {
    fail "the leakage of $name moved from $leakage to $leakage_after W with its data at rest"
  }
  set clock_pin [expr {$internal + $switching}]
  set data [expr {$cell_dynamic - $clock_pin}]
  set pin_kind [expr {$kind eq "register_gated" ? "pin_gated" : "pin_free"}]
  add "unit $unit $pin_kind" $clock_pin
  add "unit $unit data" $data
  add "kind $pin_kind" $clock_pin
  add "kind data" $data
  add "gate $gate" $clock_pin

  # register groups by RTL name below their gate
  set group "[regsub -all {\[\d+\]} [regsub {_reg(_\d+)?$} $name {}] {}] $gate"
  add "group $group registers" 1
  add "group $group clock_pin" $clock_pin
  add "group $group data" $data
  add "group $group clock_density" $clock_density($name)
  add "group $group output_density" $output_density($name)

  # registers by the share of their clock edges that change the output
  set output [expr {$clock_density($name) > 0.0 ? 2.0 * $output_density($name) / $clock_density($name) : 0.0}]
  set band [expr {$output < 0.01 ? "under 1%" : $output < 0.1 ? "1 to 10%" : "10% and over"}]
  add "band $kind {$band} registers" 1
  add "band $kind {$band} clock_pin" $clock_pin
  add "band $kind {$band} data" $data
}
if {$sum(kind\ pin_gated) <= 0.0 || $sum(kind\ pin_free) <= 0.0 || $sum(kind\ data) <= 0.0} {
  fail "the registers' clock pins or data show no power"
}

# agreement with the check
set full [tcl::mathop::+ {*}$parts(workload)]
set difference [expr {$sum(total) - $full}]
if {abs($difference) > 1e-3 * $full} {
  fail [format "the cells add up to %.4f mW, the check reports %.4f mW" [expr {1e3 * $sum(total)}] [expr {1e3 * $full}]]
}
set check_log $activity_dir/check_power.log
require_file $check_log
set handle [open $check_log]
set text [read $handle]
close $handle
if {![regexp -line {^check_power: workload\s+full\s+load\s+([\d.]+) mW} $text -> logged]} {
  fail "no full-load line in $check_log"
}
if {abs(1e3 * $sum(total) - $logged) > 1e-3 * $logged} {
  fail [format "the cells add up to %.4f mW, %s gives %s mW" [expr {1e3 * $sum(total)}] $check_log $logged]
}

# leakage at every corner
foreach corner {TT SS FF} {
  set path $out/leakage_$corner.tsv
  require_file $path
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^corner (\S+) (\S+) (\S+)$} $line -> name voltage temperature]} {
      set condition($corner) [format "%s V, %s C" $voltage $temperature]
    } elseif {[regexp {^(.*) (\S+)$} $line -> key value]} {
      set corner_leakage($corner,$key) $value
    }
  }
  close $handle
  if {![info exists condition($corner)] || ![info exists corner_leakage($corner,total\ standard)]} {
    fail "cannot read $path"
  }
}
if {abs($corner_leakage(TT,total\ standard) - $sum(kind\ leakage)) > 1e-4 * $sum(kind\ leakage)} {
  fail "the leakage session at TT gives $corner_leakage(TT,total\ standard) W, this one $sum(kind\ leakage) W"
}

# report
proc mw {value} {
  return [format %8.3f [expr {1e3 * $value}]]
}

proc share {value} {
  upvar #0 sum sum
  return [format %6.1f%% [expr {100.0 * $value / $sum(total)}]]
}

proc value {name} {
  upvar #0 sum sum
  return [expr {[info exists sum($name)] ? $sum($name) : 0.0}]
}

set report [open $out/breakdown.rpt w]
puts $report [format "full load (workload, %.3f to %.3f ns) at TT, %s, %s, %s" $from_ns $to_ns $design \
  [file tail $spef] $activity_dir]
puts $report ""
puts $report [format "%-40s %8s %8s %7s" kind cells mW share]
set kinds {
  clock_tree  "clock tree buffers and inverters"
  clock_gate  "clock gates"
  pin_gated   "clock pins of gated registers"
  pin_free    "clock pins of free-running registers"
  data        "register data"
  arithmetic  "multipliers and adders"
  hold        "hold buffers on data paths"
  hold_scan   "hold buffers on scan paths"
  repair      "repair buffers"
  port_buffer "port buffers"
  other       "other logic"
  leakage     "leakage"
}
set cells_of {pin_gated register_gated pin_free register_free data - leakage -}
foreach {kind title} $kinds {
  set cells [expr {[dict exists $cells_of $kind] ? [dict get $cells_of $kind] : $kind}]
  set count [expr {$cells eq "-" ? "" : [expr {int([value "cells $cells"])}]}]
  puts $report [format "%-40s %8s %s %s" $title $count [mw [value "kind $kind"]] [share [value "kind $kind"]]]
}
puts $report [format "%-40s %8s %s %s" "standard cells" "" [mw $sum(total)] [share $sum(total)]]
puts $report [format "%-40s %8d %s (leakage %s, left out of the total)" memories [expr {int($sum(cells\ memory))}] \
  [mw [expr {$sum(memory\ dynamic) + $sum(memory\ leakage)}]] [string trim [mw $sum(memory\ leakage)]]]
puts $report ""

set columns {
  clock   {clock_tree clock_gate}
  pins    {pin_gated pin_free}
  data    data
  arith   arithmetic
  buffers {hold hold_scan repair port_buffer}
  other   other
  leakage leakage
}
set header [join [lmap {column members} $columns {format %8s $column}] " "]
puts $report [format "%-16s %s %8s %7s" unit $header total share]
set rows {}
foreach key [array names sum "unit * leakage"] {
  set unit [lindex $key 1]
  set values [lmap {column members} $columns {tcl::mathop::+ {*}[lmap kind $members {value "unit $unit $kind"}]}]
  lappend rows [list $unit $values [tcl::mathop::+ {*}$values]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row unit values total
  puts $report [format "%-16s %s %s %s" $unit [join [lmap value $values {mw $value}] " "] [mw $total] [share $total]]
}
puts $report ""

puts $report [format "%-44s %-16s %7s %7s %7s %9s %10s %10s" gate unit direct below open enable "pins mW" "tree mW"]
foreach row $gate_rows {
  lassign $row name unit source direct below open high
  puts $report [format "%-44s %-16s %7d %7d %6.1f%% %8.1f%% %s   %s" $name $unit $direct $below [expr {100.0 * $open}] \
    [expr {100.0 * $high}] [mw [value "gate $name"]] [mw [value "tree $name"]]]
}
puts $report [format "%-44s %-16s %7d %7s %7s %9s %s   %s" "no gate (free-running, trunk)" - \
  [expr {int([value "cells register_free"])}] - - - [mw [value "gate -"]] [mw [value "tree -"]]]
puts $report ""

# Edges is the share of clk cycles in which the registers are clocked, and output the
# share of those edges that change a register's output.
set rows {}
foreach key [array names sum "group * registers"] {
  set group [lrange $key 1 2]
  lappend rows [list {*}$group [value "group $group clock_pin"]]
}
puts $report [format "%-44s %-36s %6s %8s %8s %6s %7s" "register group" gate count "pins mW" "data mW" edges output]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 39] {
  lassign $row group gate
  set count [value "group $group $gate registers"]
  set edges [expr {[value "group $group $gate clock_density"] / $count / $reference}]
  set output [expr {2.0 * [value "group $group $gate output_density"] / [value "group $group $gate clock_density"]}]
  puts $report [format "%-44s %-36s %6d %s %s %5.1f%% %6.1f%%" $group $gate [expr {int($count)}] \
    [mw [value "group $group $gate clock_pin"]] [mw [value "group $group $gate data"]] [expr {100.0 * $edges}] \
    [expr {100.0 * $output}]]
}
puts $report ""

puts $report [format "%-16s %-14s %9s %8s %8s" registers "output changes" count "pins mW" "data mW"]
foreach kind {register_gated register_free} {
  foreach band {"under 1%" "1 to 10%" "10% and over"} {
    puts $report [format "%-16s %-14s %9d %s %s" [lindex [split $kind _] 1] $band \
      [expr {int([value "band $kind {$band} registers"])}] [mw [value "band $kind {$band} clock_pin"]] \
      [mw [value "band $kind {$band} data"]]]
  }
}
puts $report ""

puts $report [format "%-28s %8s %10s %10s" "clock tree master" cells "internal" "switching"]
foreach key [lsort [array names sum "master * cells"]] {
  set master [lindex $key 1]
  puts $report [format "%-28s %8.0f   %s   %s" $master [value "master $master cells"] \
    [mw [value "master $master internal"]] [mw [value "master $master switching"]]]
}
puts $report ""

puts $report [format "%-8s %-16s %10s %10s %10s %10s %10s" corner condition LVT RVT SLVT "std cells" memories]
puts $report [format "%-8s %-16s %10d %10d %10d %10d %10d" cells "" \
  {*}[lmap key {"cells LVT" "cells RVT" "cells SLVT"} {expr {int($corner_leakage(TT,$key))}}] \
  [expr {int($corner_leakage(TT,cells\ LVT) + $corner_leakage(TT,cells\ RVT) + $corner_leakage(TT,cells\ SLVT))}] \
  [expr {int($corner_leakage(TT,cells\ memory))}]]
foreach corner {TT SS FF} {
  puts $report [format "%-8s %-16s %s %s %s %s %s" $corner $condition($corner) \
    {*}[lmap key {"flavour LVT" "flavour RVT" "flavour SLVT" "total standard" "kind memory"} {
      format %10.4f [expr {1e3 * $corner_leakage($corner,$key)}]
    }]]
}
close $report

# summary
puts [format "power_breakdown: full load %.4f mW in %d classed cells, the check %.4f mW (log %s mW),\
  difference %.4f mW" [expr {1e3 * $sum(total)}] $classed [expr {1e3 * $full}] $logged [expr {1e3 * $difference}]]
foreach {kind title} $kinds {
  puts [format "power_breakdown: %-38s %s mW %s" $title [mw [value "kind $kind"]] [share [value "kind $kind"]]]
}
foreach corner {TT SS FF} {
  puts [format "power_breakdown: leakage %s (%s) %.4f mW" $corner $condition($corner) \
    [expr {1e3 * $corner_leakage($corner,total\ standard)}]]
}
puts "power_breakdown: tables in $out/breakdown.rpt"
exit 0
