# clk and aclk skew allowance of the views, on the netlist with the mode's own constraints
set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set started [clock seconds]
set figures {}

# allowances of both files
foreach side {late early} {
  set path $views/sic_${mode}_${corner}_$side.lib
  set file [open $path]
  set text [read $file]
  close $file
  foreach kind {late early} {
    if {[regexp "\\maclk_${kind}_allowance\\s*:\\s*(\[-+0-9.eE\]+)\\s*;" $text -> value]} {
      dict set figures "allowance $kind $side" $value
    }
  }
}

# design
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

# the delivered constraints on the routed tree, without the port budgets
# With no external delay on a port, no path from or to a port is timed, so the
# worst path between the two clocks is the worst between their registers.
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay} {
  rename $command readback_$command
  proc $command {args} {}
}
source $views/sic_$mode.sdc
foreach command {set_input_delay set_output_delay} {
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

# worst slack of the paths from registers of one clock to registers of the other
proc worst {launch capture side} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} {
      error "a path between $launch and $capture from or to a port is timed: [get_full_name $start]"
    }
    return [format %.3f [sta::time_sta_ui [$end slack]]]
  }
  return -
}

set late [expr {[dict exists $figures "allowance late late"] ? [dict get $figures "allowance late late"] : 0.0}]
set early [expr {[dict exists $figures "allowance early late"] ? [dict get $figures "allowance early late"] : 0.0}]
foreach {shift latency} [list none 0.0 late $late early [expr {-$early}]] {
  set_clock_latency -source $latency [get_clocks aclk]
  foreach {launch capture} {clk aclk aclk clk} {
    foreach side {max min} {
      dict set figures "slack $shift $launch $capture $side" [worst $launch $capture $side]
    }
  }
}

set file [open $readback/skew_${mode}_$corner.txt.tmp w]
dict for {key value} $figures { puts $file "$key $value" }
close $file
file rename -force $readback/skew_${mode}_$corner.txt.tmp $readback/skew_${mode}_$corner.txt
puts "skew_${mode}_$corner.txt: [dict size $figures] figures in [expr {[clock seconds] - $started}] s"
