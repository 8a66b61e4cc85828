# timing views of the routed block in one mode (VIEW_MODE) at one corner (VIEW_CORNER),
# measured on the netlist with its parasitics: the late view for setup, the early for hold
set input_db $::env(BUILD)/final.odb
source $::env(FLOW_DIR)/setup.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set derated [expr {![info exists ::env(VIEW_DERATE)] || $::env(VIEW_DERATE) ne "0"}]
set views $::env(BUILD)/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views
read_spef $::env(BUILD)/final.spef

# constraints of the mode
# External delays, drivers, loads and uncertainty belong to the integrating level, so they
# are held back while the SDC is read. The clock skew allowance applies them again at the end.
set held {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty}
if {!$derated} {
  lappend held set_timing_derate
}
set calls {}
foreach command $held {
  rename $command sdc_$command
  proc $command {args} "lappend ::calls \[list $command {*}\$args\]"
}
read_sdc $::env([string toupper $mode]_SDC)
foreach command $held {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# scan enable in shift
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which
# leaves the registers behind every gate unclocked. The constant therefore goes on
# the scan flops' SE pins in place of the scan_en port, and the gates pass the clock
# as they do on silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins */SE] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} { lappend scan_enables $pin }
  }
  set_case_analysis 1 $scan_enables
}

# table indexes, ps and fF
# The kit's cells bend at loads of 5.76, 11.52 and 23.04 fF, which the wire of an
# output's net moves a little lower, so the loads have points just below each bend.
# A net whose bend fell between 22.5 and 30 fF left its transition 2.46 ps off at
# 27.5 fF (r28, scan_out[0]), so 25 fF became a point as well. With a bend between
# 25 and 30 fF the transition was still 2.28 ps off there (r34, scan_out[12]: slopes
# of 5.7 and 7.5 ps/fF either side of 27.5 fF), so the loads step by 1.5 fF from 25 to
# 30 fF, where a board's scan and bus loads lie. The data transitions take 90 and 110 ps
# to keep the two indexes of the sweep equal in length.
set clock_slews {10 20 40 60 80}
set data_slews {10 20 30 40 50 60 80 90 110 120 140 160}
set loads {2 5 8 11 15 20 22.5 25 26.5 28.5 30 40}
# one sweep steps both indexes together
if {[llength $data_slews] != [llength $loads]} {
  error "views: [llength $data_slews] data transitions against [llength $loads] loads"
}

# ports
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set clocks $port [get_name $clock]
  lappend clock_ports $port
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || [[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
  if {$direction eq "input"} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}

# clock of each port
# Every data port takes a zero external delay on each clock, and the clocks whose
# registers its paths reach (or from whose registers they come) are kept.
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
set_input_transition [lindex $data_slews 0] [get_ports $inputs]
foreach name [dict values $clocks] {
  set_input_delay 0 -clock $name -add_delay [get_ports $inputs]
  set_output_delay 0 -clock $name -add_delay [get_ports $outputs]
}
set port_clock {}
foreach port $inputs {
  set found {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1] {
    lappend found [get_name [$end target_clk]]
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    error "$port reaches registers of [join $found { and }], which needs an arc for each clock"
  }
  if {[llength $found]} {
    dict set port_clock $port [lindex $found 0]
  }
}
foreach port $outputs {
  set found {}
  foreach name [dict values $clocks] {
    if {[llength [find_timing_paths -from [get_clocks $name] -to [get_ports $port] -path_delay min_max]]} {
      lappend found $name
    }
  }
  if {[llength $found] > 1} {
    error "$port is launched by [join $found { and }], which needs an arc for each clock"
  }
  if {[llength $found]} {
    dict set port_clock $port [lindex $found 0]
  }
}
foreach name [dict values $clocks] {
  unset_input_delay -clock $name [get_ports $inputs]
  unset_output_delay -clock $name [get_ports $outputs]
}
dict for {port name} $port_clock {
  if {$port in $inputs} {
    set_input_delay 0 -clock $name [get_ports $port]
  } else {
    set_output_delay 0 -clock $name [get_ports $port]
  }
}
puts "views: [dict size $port_clock] of [expr {[llength $inputs] + [llength $outputs]}] data ports have paths"

# sweep
# With every external delay zero and the capture edge one period after the launch, an
# input's setup time is the period less its setup slack and its hold time the negated
# hold slack. An output's late arrival is the period less its setup slack and its early
# arrival its hold slack. Input arcs see no output load and output arcs no data
# transition, so one sweep steps both indexes together.
proc slack {port property} {
  set value [get_property [get_ports $port] $property]
  if {abs($value) > 1e20} { return {} }
  return $value
}
# OpenSTA 3.1 keeps the reduced parasitics of an output's net when set_load changes:
# s_axi_awready read 808.6 ps at 40 fF after other loads and 812.8 ps with the
# parasitics read again. The parasitics are therefore read again at every load.
set measured {}
foreach data_slew $data_slews load $loads column [lsearch -all $loads *] {
  set_input_transition $data_slew [get_ports $inputs]
  set_load $load [get_ports $outputs]
  read_spef $::env(BUILD)/final.spef
  foreach clock_slew $clock_slews row [lsearch -all $clock_slews *] {
    set_input_transition $clock_slew [get_ports $clock_ports]
    if {$column == 0} {
      foreach name [dict values $clocks] {
        set early {}
        set late {}
        foreach pin [all_registers -clock_pins -clock $name] {
          lappend early [get_property $pin arrival_min_rise]
          lappend late [get_property $pin arrival_max_rise]
        }
        dict set measured "$name min_tree" $row [tcl::mathfunc::min {*}$early]
        dict set measured "$name max_tree" $row [tcl::mathfunc::max {*}$late]
      }
    }
    dict for {port name} $port_clock {
      set period [get_property [get_clocks $name] period]
      foreach edge {rise fall} {
        set setup [slack $port slack_max_$edge]
        set hold [slack $port slack_min_$edge]
        if {$port in $inputs} {
          if {$setup ne ""} { dict set measured "$port setup $edge" $row,$column [expr {$period - $setup}] }
          if {$hold ne ""} { dict set measured "$port hold $edge" $row,$column [expr {-$hold}] }
        } else {
          if {$setup ne ""} {
            dict set measured "$port late $edge" $row,$column [expr {$period - $setup}]
            dict set measured "$port late_slew $edge" $row,$column [get_property [get_ports $port] slew_max_$edge]
          }
          if {$hold ne ""} {
            dict set measured "$port early $edge" $row,$column $hold
            dict set measured "$port early_slew $edge" $row,$column [get_property [get_ports $port] slew_min_$edge]
          }
        }
      }
    }
  }
}

# tables, a row for each clock transition
set figures {}
dict for {key points} $measured {
  set wanted [expr {[string match *_tree $key] ? [llength $clock_slews] : [llength $clock_slews] * [llength $loads]}]
  if {[dict size $points] != $wanted} { error "$key has [dict size $points] of $wanted table points" }
  dict for {point value} [lsort -stride 2 -dictionary $points] {
    dict lappend figures $key $value
  }
}

# clock skew allowance
# The uncertainty, drivers and loads of the SDC come back for this, and the derates if
# they were left out. External delays time only the ports' own paths, which are not counted.
foreach call $calls {
  if {[lindex $call 0] ni {set_input_delay set_output_delay}} {
    {*}$call
  }
}
proc worst_slack {launch capture side} {
  set worst {}
  foreach end [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  puts "views: worst $side slack $launch to $capture [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
  return $worst
}
set late_bounds [concat [worst_slack clk aclk min] [worst_slack aclk clk max]]
set early_bounds [concat [worst_slack clk aclk max] [worst_slack aclk clk min]]
foreach bounds {late_bounds early_bounds} {
  if {![llength [set $bounds]]} { error "no path between clk and aclk bounds the skew allowance" }
}
set late_allowance [format %.1f [expr {floor(10 * [tcl::mathfunc::min {*}$late_bounds]) / 10}]]
set early_allowance [format %.1f [expr {floor(10 * [tcl::mathfunc::min {*}$early_bounds]) / 10}]]
puts "views: aclk allowance late $late_allowance ps, early $early_allowance ps"

# pin capacitance with the wire of the port's net
# The kit's pins give a range for each edge, whose lower end times the early paths,
# so each input carries the range of its net, the wire included.
# It is read last and with no load on the outputs. OpenSTA 3.1 can drop the wires of the
# outputs' nets when a load is set after such a reading, which would upset the sweep.
set_load 0 [get_ports $outputs]
set scene [sta::cmd_scene]
set capacitance {}
foreach port [concat $clock_ports $inputs] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set values {0.0 0.0}
  if {$net ne "NULL"} {
    set values [lmap side {min max} { sta::capacitance_sta_ui [[get_nets [$net getName]] capacitance $scene $side] }]
  }
  dict set capacitance $port $values
}

# the kit's corner
set file [open $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
set header [read $file 8000]
close $file
foreach item {process voltage temperature} {
  regexp "nom_$item\\s*:\\s*(\[-0-9.\]+)" $header -> nominal($item)
}
regexp {operating_conditions\s*\(\s*"?(\w+)"?\s*\)} $header -> conditions

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

# Liberty
proc row {values} {
  return "\"[join [lmap value $values { format %.2f $value }] {, }]\""
}
proc table {out indent kind template values width} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    lappend rows [row [lrange $values $start [expr {$start + $width - 1}]]]
  }
  puts $out "$indent$kind ($template) \{"
  puts $out "$indent  values ([join $rows ", \\\n$indent    "]);"
  puts $out "$indent\}"
}
proc list_index {values} {
  return "\"[join $values {, }]\""
}

proc write_capacitance {out indent port} {
  global capacitance
  lassign [lmap value [dict get $capacitance $port] { format %.3f $value }] low high
  puts $out "${indent}capacitance : $high;"
  foreach edge {rise fall} {
    puts $out "${indent}${edge}_capacitance : $high;"
    puts $out "${indent}${edge}_capacitance_range ($low, $high);"
  }
}

proc write_pin {out indent port side} {
  global figures capacitance clocks port_clock inputs data_slews loads
  set bit [expr {[string match {*\[*\]} $port] ? "\"$port\"" : $port}]
  puts $out "${indent}pin ($bit) \{"
  set in "$indent  "
  if {[dict exists $clocks $port]} {
    set name [dict get $clocks $port]
    puts $out "${in}direction : input;"
    puts $out "${in}clock : true;"
    write_capacitance $out $in $port
    puts $out "${in}max_transition : 80;"
    puts $out "${in}related_power_pin : VDD;"
    puts $out "${in}related_ground_pin : VSS;"
    foreach tree {min max} {
      puts $out "${in}timing () \{"
      puts $out "${in}  timing_type : ${tree}_clock_tree_path;"
      puts $out "${in}  timing_sense : positive_unate;"
      table $out "${in}  " cell_rise sic_clock_tree [dict get $figures "$name ${tree}_tree"] 5
      puts $out "${in}\}"
    }
  } elseif {$port in $inputs} {
    puts $out "${in}direction : input;"
    write_capacitance $out $in $port
    puts $out "${in}max_transition : 160;"
    puts $out "${in}related_power_pin : VDD;"
    puts $out "${in}related_ground_pin : VSS;"
    if {[dict exists $port_clock $port]} {
      set clock_port [lindex [dict keys [dict filter $clocks value [dict get $port_clock $port]]] 0]
      foreach check {setup hold} {
        if {![dict exists $figures "$port $check rise"] && ![dict exists $figures "$port $check fall"]} continue
        puts $out "${in}timing () \{"
        puts $out "${in}  related_pin : \"$clock_port\";"
        puts $out "${in}  timing_type : ${check}_rising;"
        foreach edge {rise fall} {
          if {[dict exists $figures "$port $check $edge"]} {
            table $out "${in}  " ${edge}_constraint sic_constraint [dict get $figures "$port $check $edge"] [llength $data_slews]
          }
        }
        puts $out "${in}\}"
      }
    }
  } else {
    # The output's own net is inside its arcs, and OpenSTA would add a pin
    # capacitance to the parent's load a second time, so the pin carries none.
    puts $out "${in}direction : output;"
    puts $out "${in}capacitance : 0.000;"
    puts $out "${in}max_capacitance : 40;"
    puts $out "${in}related_power_pin : VDD;"
    puts $out "${in}related_ground_pin : VSS;"
    if {[dict exists $port_clock $port]} {
      set clock_port [lindex [dict keys [dict filter $clocks value [dict get $port_clock $port]]] 0]
      puts $out "${in}timing () \{"
      puts $out "${in}  related_pin : \"$clock_port\";"
      puts $out "${in}  timing_type : rising_edge;"
      foreach edge {rise fall} {
        if {![dict exists $figures "$port $side $edge"]} continue
        table $out "${in}  " cell_$edge sic_delay [dict get $figures "$port $side $edge"] [llength $loads]
        table $out "${in}  " ${edge}_transition sic_delay [dict get $figures "$port ${side}_slew $edge"] [llength $loads]
      }
      puts $out "${in}\}"
    }
  }
  puts $out "$indent\}"
}

# ports in netlist order, bits of a bus together
set buses {}
foreach port [concat $clock_ports $inputs $outputs] {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $port {}
  }
}

foreach side {late early} {
  set library sic_${mode}_${corner}_$side
  set out [open $views/$library.lib.tmp w]
  puts $out "/* Generated by flow/views_liberty.tcl from final.odb and final.spef of $::env(BUILD):"
  puts $out "   mode $mode, corner $corner, $side side, derates [expr {$derated ? "of the SDC" : "left out"}]. */"
  puts $out "library ($library) \{"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  capacitive_load_unit (1, ff);"
  foreach edge {rise fall} {
    puts $out "  input_threshold_pct_$edge : 50;"
    puts $out "  output_threshold_pct_$edge : 50;"
    puts $out "  slew_lower_threshold_pct_$edge : 10;"
    puts $out "  slew_upper_threshold_pct_$edge : 90;"
  }
  puts $out "  slew_derate_from_library : 1;"
  puts $out "  nom_process : $nominal(process);"
  puts $out "  nom_voltage : $nominal(voltage);"
  puts $out "  nom_temperature : $nominal(temperature);"
  puts $out "  operating_conditions ($conditions) \{"
  puts $out "    process : $nominal(process);"
  puts $out "    voltage : $nominal(voltage);"
  puts $out "    temperature : $nominal(temperature);"
  puts $out "  \}"
  puts $out "  default_operating_conditions : $conditions;"
  puts $out "  voltage_map (VDD, $nominal(voltage));"
  puts $out "  voltage_map (VSS, 0);"
  puts $out "  define (aclk_late_allowance, cell, float);"
  puts $out "  define (aclk_early_allowance, cell, float);"
  puts $out ""
  puts $out "  lu_table_template (sic_constraint) \{"
  puts $out "    variable_1 : related_pin_transition;"
  puts $out "    variable_2 : constrained_pin_transition;"
  puts $out "    index_1 ([list_index $clock_slews]);"
  puts $out "    index_2 ([list_index $data_slews]);"
  puts $out "  \}"
  puts $out "  lu_table_template (sic_delay) \{"
  puts $out "    variable_1 : input_net_transition;"
  puts $out "    variable_2 : total_output_net_capacitance;"
  puts $out "    index_1 ([list_index $clock_slews]);"
  puts $out "    index_2 ([list_index $loads]);"
  puts $out "  \}"
  puts $out "  lu_table_template (sic_clock_tree) \{"
  puts $out "    variable_1 : input_net_transition;"
  puts $out "    index_1 ([list_index $clock_slews]);"
  puts $out "  \}"
  dict for {bus bits} $buses {
    if {![llength $bits]} continue
    set from [tcl::mathfunc::max {*}$bits]
    set to [tcl::mathfunc::min {*}$bits]
    puts $out "  type ($bus) \{"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : [expr {$from - $to + 1}];"
    puts $out "    bit_from : $from;"
    puts $out "    bit_to : $to;"
    puts $out "  \}"
  }
  puts $out ""
  puts $out "  cell (sic) \{"
  puts $out "    area : $area;"
  puts $out "    aclk_late_allowance : $late_allowance;"
  puts $out "    aclk_early_allowance : $early_allowance;"
  puts $out "    pg_pin (VDD) \{"
  puts $out "      voltage_name : VDD;"
  puts $out "      pg_type : primary_power;"
  puts $out "    \}"
  puts $out "    pg_pin (VSS) \{"
  puts $out "      voltage_name : VSS;"
  puts $out "      pg_type : primary_ground;"
  puts $out "    \}"
  dict for {bus bits} $buses {
    if {![llength $bits]} {
      write_pin $out "    " $bus $side
      continue
    }
    set first "$bus\[[lindex $bits 0]\]"
    puts $out "    bus ($bus) \{"
    puts $out "      bus_type : $bus;"
    puts $out "      direction : [expr {$first in $inputs ? "input" : "output"}];"
    foreach bit $bits {
      write_pin $out "      " "$bus\[$bit\]" $side
    }
    puts $out "    \}"
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
  file rename -force $views/$library.lib.tmp $views/$library.lib
}
