proc fail {message} {
  puts "check_power: FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [env_or POWER_DESIGN build/sic/1_synth.v]
set activity_dir [env_or POWER_ACTIVITY build/checks/power]
set report_dir [env_or POWER_REPORTS build/checks/power/reports]
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set sdc constraints/sic_func.sdc
set idle_limit 0.15
set partial_limit 0.60
set annotated_floor 0.95
file mkdir $report_dir

# typical corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    require_file $lib
    read_liberty $lib
  }
  set lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  require_file $lib
  read_liberty $lib
}
# the memories have one view, which only serves to link them
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  require_file $platform/lib/NLDM/$macro.lib
  read_liberty $platform/lib/NLDM/$macro.lib
}

# design
require_file $design
if {[file extension $design] eq ".odb"} {
  read_db $design
  require_file $platform/setRC.tcl
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
      asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeregfile_128x64.lef] {
    require_file $platform/lef/$lef
    read_lef $platform/lef/$lef
  }
  read_verilog $design
  link_design sic
}
require_file $sdc
read_sdc $sdc

set registers [get_cells -quiet *_reg]
set register_count [llength $registers]
if {$register_count == 0} {
  fail "no register named *_reg in $design"
}
set rtl_cells [get_cells -quiet -filter "ref_name =~ ICG* || ref_name =~ fake*" *]
puts "check_power: $design, [llength [get_cells *]] instances, $register_count registers,\
  [llength $rtl_cells] clock gates and memories"
set time_unit [sta::time_ui_sta 1.0]

proc annotate {pin density duty} {
  set density [expr {$density * $::time_unit}]
  set_power_activity -pins $pin -density $density -duty [expr {min(1.0, max(0.0, $duty))}]
}

# rtl names of the registers
set activity_file $activity_dir/workload.activity.tcl
require_file $activity_file
source $activity_file
set word_widths [dict create]
foreach register $registers {
  set name [get_full_name $register]
  if {![dict exists $activity $name] && [regexp {^(.*)\[(\d+)\]\[(\d+)\]_reg$} $name -> base word bit]} {
    if {![dict exists $word_widths $base] || [dict get $word_widths $base] <= $bit} {
      dict set word_widths $base [expr {$bit + 1}]
    }
  }
}
set mapped {}
set missing {}
foreach register $registers {
  set name [get_full_name $register]
  if {![dict exists $activity $name]} {
    # Synthesis packs some register arrays into words, so the bit is found by its flat index,
    # taking element 0 in the low bits.
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]_reg$} $name -> base word bit]} {
      set flat [expr {$word * [dict get $word_widths $base] + $bit}]
    } elseif {![regexp {^(.*)\[(\d+)\]_reg$} $name -> base flat]} {
      lappend missing $name
      continue
    }
    if {[dict exists $activity_widths $base]} {
      set width [dict get $activity_widths $base]
      set name "$base\[[expr {$flat / $width}]\]\[[expr {$flat % $width}]\]_reg"
    } else {
      set name "$base\[$flat\]_reg"
    }
  }
  if {[dict exists $activity $name]} {
    lappend mapped $register $name
  } else {
    lappend missing [get_full_name $register]
  }
}
set share [expr {double([llength $mapped]) / 2 / $register_count}]
puts [format "check_power: %d of %d registers found in the RTL activity (%.1f%%)" [expr {[llength $mapped] / 2}] \
  $register_count [expr {100.0 * $share}]]
if {$share < $annotated_floor} {
  puts "check_power: registers without activity, for example: [lrange $missing 0 9]"
  fail "[format %.1f [expr {100.0 * $share}]]% of the registers have a simulated activity"
}

# one report per run
foreach run {workload frozen idle} {
  set activity_file $activity_dir/$run.activity.tcl
  require_file $activity_file
  source $activity_file
  puts [format "check_power: %-8s window %.3f to %.3f ns" $run {*}$activity_window_ns]

  # registers, inputs, and the outputs of clock gates and memories
  foreach {register name} $mapped {
    if {![dict exists $activity $name]} {
      fail "$run has no activity for $name"
    }
    lassign [dict get $activity $name] density duty
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      if {[get_property $pin lib_pin_name] eq "QN"} {
        annotate $pin $density [expr {1.0 - $duty}]
      } else {
        annotate $pin $density $duty
      }
    }
  }
  set inputs 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
      incr inputs
    }
  }
  set cell_pins 0
  foreach cell $rtl_cells {
    set cell_name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set name $cell_name/[get_property $pin lib_pin_name]
      if {[dict exists $activity $name]} {
        annotate $pin {*}[dict get $activity $name]
        incr cell_pins
      }
    }
  }

  puts [format "check_power: %-8s %d registers, %d inputs, %d clock-gate and memory outputs annotated" \
    $run [expr {[llength $mapped] / 2}] $inputs $cell_pins]

  set report $report_dir/$run.power.rpt
  report_power -digits 5 > $report
  report_activity_annotation > $report_dir/$run.annotation.rpt
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "no $group row in $report"
    }
    if {![string is double -strict $total]} {
      fail "$group total in $report is $total"
    }
    set power($run,$group) $total
  }
  set power($run) [expr {$power($run,Total) - $power($run,Macro) - $power($run,Pad)}]
  puts [format "check_power: %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, macros excluded %.3f)" \
    $run [expr {1e3 * $power($run)}] [expr {1e3 * $power($run,Sequential)}] \
    [expr {1e3 * $power($run,Combinational)}] [expr {1e3 * $power($run,Clock)}] [expr {1e3 * $power($run,Macro)}]]
}

# ratios
if {$power(workload) <= 0.0} {
  fail "full-load power is $power(workload) W"
}
set failed 0
foreach {run name limit} [list idle idle $idle_limit frozen partial $partial_limit] {
  set ratio [expr {$power($run) / $power(workload)}]
  if {$ratio <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    set failed 1
  }
  puts [format "check_power: %s/full %.1f%% (limit %.0f%%) %s" $name [expr {100.0 * $ratio}] \
    [expr {100.0 * $limit}] $verdict]
}
if {$failed} {
  fail "a power ratio is over its limit"
}
puts "check_power: PASS"
exit 0
