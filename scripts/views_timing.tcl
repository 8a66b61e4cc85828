# boundary timing of the block at one mode and corner, from the netlist or through the views
set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set platform $::env(PLATFORM_DIR)
set started [clock seconds]

# design
if {$source eq "netlist"} {
  foreach vt $::env(VT_LIST) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/sic.v
  link_design sic
  read_spef $views/sic.spef
  set stubs {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty}
} else {
  read_liberty -max $views/sic_${mode}_${corner}_late.lib
  read_liberty -min $views/sic_${mode}_${corner}_early.lib
  # the kit's buffers, which drive the block's inputs in the parent
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_verilog $readback/sic_parent.v
  link_design sic_parent
  set stubs {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty set_timing_derate}
}

# constraints of the mode without its port budgets
# The netlist keeps the mode's derates and case analysis. The parent keeps only
# its clocks and case analysis, since the block's variation is inside the arcs.
foreach command $stubs {
  rename $command readback_$command
  proc $command {args} {}
}
source $views/sic_$mode.sdc
foreach command $stubs {
  rename $command {}
  rename readback_$command $command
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
set clocks [lmap clock [all_clocks] { get_name $clock }]

# A port's figure for one clock counts only the registers of that clock.
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} { set_false_path -from [get_clocks $launch] -to [get_clocks $capture] }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }]
}
set data_in {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_in $port }
}
set outputs [all_outputs]

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# clock tree paths of the views
if {$source eq "parent"} {
  source [file join [file dirname [info script]] views_liberty.tcl]
  foreach side {late early} kind {max_clock_tree_path min_clock_tree_path} {
    set library [liberty_read $views/sic_${mode}_${corner}_$side.lib]
    set cell [lindex [liberty_groups $library cell] 0]
    set pins [liberty_pins $library $cell]
    foreach clock $clock_ports {
      dict set trees $kind $clock {}
      if {![dict exists $pins $clock]} continue
      foreach timing [lindex [dict get $pins $clock] 1] {
        if {[liberty_attribute $timing timing_type] ne $kind} continue
        foreach edge {rise fall} {
          set tables [liberty_groups $timing cell_$edge]
          if {[llength $tables]} { dict set trees $kind $clock $edge [liberty_table $library [lindex $tables 0]] }
        }
      }
    }
  }
}

set figures {}
set points {{10 10 2} {10 160 40} {80 10 2} {80 160 40} {30 100 27.5}}
foreach point $points {
  lassign $point clock_slew data_slew load
  set name [join $point /]
  set_input_transition $clock_slew [get_ports $clock_ports]
  set_input_transition $data_slew $data_in
  set_load $load $outputs
  # OpenSTA 3.1 keeps an output net's reduced parasitics when its load changes,
  # so the netlist's parasitics are read again at every point.
  if {$source eq "netlist"} {
    read_spef $views/sic.spef
  }

  # inputs, data at the port at the capture clock's edge
  # A port that reaches no check, because it is unread or held constant, is an
  # endpoint of its own with a required time equal to its arrival of zero.
  foreach clock $clocks {
    unset_input_delay $data_in
    set_input_delay 0 -clock $clock $data_in
    set period [get_property [get_clocks $clock] period]
    sta::find_requireds
    foreach port $data_in {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set required [$path required]
            if {abs($required) > 1e-3 || $required == 0.0} continue
            set slack [ps [$path slack]]
            if {$side eq "max"} {
              dict set figures "$name setup [get_full_name $port] $edge $clock" [format %.3f [expr {$period - $slack}]]
            } else {
              dict set figures "$name hold [get_full_name $port] $edge $clock" [format %.3f [expr {-$slack}]]
            }
          }
          $paths finish
        }
      }
    }
  }

  # outputs, from the rising edge of the launching clock
  foreach port $outputs {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} kind {late early} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) \^ } [$path tag] -> clock]} continue
          if {abs([$path arrival]) > 1e-3} continue
          set key "$name $kind [get_full_name $port] $edge $clock"
          set arrival [ps [$path arrival]]
          if {![dict exists $figures $key] || ($side eq "max" ? $arrival > [dict get $figures $key] : $arrival < [dict get $figures $key])} {
            dict set figures $key $arrival
          }
          dict set figures "$name ${kind}_transition [get_full_name $port] $edge $clock" \
            [format %.3f [get_property $pin slew_${side}_$edge]]
        }
        $paths finish
      }
    }
  }

  # clock insertion delay
  foreach clock $clocks port $clock_ports {
    if {$source eq "netlist"} {
      set early {}
      set late {}
      foreach pin [all_registers -clock_pins -rise_clock $clock] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
      if {[llength $early]} {
        dict set figures "$name tree_min $clock rise $clock" [format %.3f [tcl::mathfunc::min {*}$early]]
        dict set figures "$name tree_max $clock rise $clock" [format %.3f [tcl::mathfunc::max {*}$late]]
      }
    } else {
      foreach kind {min_clock_tree_path max_clock_tree_path} short {tree_min tree_max} {
        if {[dict exists $trees $kind $port rise]} {
          set value [liberty_lookup [dict get $trees $kind $port rise] $clock_slew]
          dict set figures "$name $short $clock rise $clock" [format %.3f $value]
        }
      }
    }
  }
}

# In the parent the clock reaches the block's pin with no delay, so anything
# more is a clock tree path counted twice.
if {$source eq "parent"} {
  foreach clock $clocks port $clock_ports {
    set pin [get_pins u_sic/$port]
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      dict set figures "meta pin_arrival_$side $port rise $clock" [format %.3f $arrival]
    }
  }
}

# capacitance of the inputs
# A parent's driver sees the pin and the wire of the port's net in the netlist,
# and the pin's capacitance in the view. OpenSTA's net report gives both.
if {$source eq "netlist"} {
  read_spef $views/sic.spef
}
foreach port [concat [get_ports $clock_ports] $data_in] {
  set net [sta::find_net [get_full_name $port]]
  if {$net eq "NULL"} { error "no net of the name of port [get_full_name $port]" }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?\s} $report -> low high]} {
    error "no total capacitance in the report of net [get_full_name $net]"
  }
  if {$high eq ""} { set high $low }
  dict set figures "pin capacitance_min [get_full_name $port] - -" [format %.4f $low]
  dict set figures "pin capacitance_max [get_full_name $port] - -" [format %.4f $high]
}

set file [open $readback/timing_${source}_${mode}_$corner.txt.tmp w]
dict for {key value} $figures { puts $file "$key $value" }
close $file
file rename -force $readback/timing_${source}_${mode}_$corner.txt.tmp $readback/timing_${source}_${mode}_$corner.txt
puts "timing_${source}_${mode}_$corner.txt: [dict size $figures] figures in [expr {[clock seconds] - $started}] s"
