# agreement of the timing views with the netlist, and the verdict
set readback $::env(READBACK_DIR)
set modes $::env(VIEW_MODES)
set corners $::env(VIEW_CORNERS)
set parts [expr {[info exists ::env(READBACK_PARTS)] ? $::env(READBACK_PARTS) : "layout timing skew"}]
set optimistic_limit 2.0
set pessimistic_limit 5.0
# an input's capacitance, in fF, either way
set capacitance_limit 0.05
set faults {}
set lines {}

proc load {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set value [lindex $line end]
    dict set figures [lrange $line 0 end-1] $value
  }
  close $file
  return $figures
}

# layout and text of the views
if {"layout" in $parts} {
  if {![file readable $readback/layout.txt]} {
    lappend faults "the layout session did not finish (layout.log)"
  } else {
    set file [open $readback/layout.txt]
    while {[gets $file line] >= 0} {
      if {[string match "fault *" $line]} { lappend faults [string range $line 6 end] }
    }
    close $file
  }
}

# boundary timing
# Optimism is the amount by which a view lets a parent's path look better than
# the netlist does: a smaller setup, hold, late arrival or late transition, a
# larger early arrival or early transition, a clock tree range inside the
# netlist's.
set signs {setup -1 hold -1 late -1 late_transition -1 tree_max -1 early 1 early_transition 1 tree_min 1
  capacitance_max -1 capacitance_min 1}
set row "%-6s %-6s %-17s %8s  %-40s %8s  %-40s %6s  %s"
if {"timing" in $parts} {
  lappend lines "boundary timing, view against netlist, ps (optimistic limit $optimistic_limit, pessimistic limit $pessimistic_limit; input capacitance in fF, limit $capacitance_limit)"
  lappend lines [format $row mode corner kind optimism where pessimism where points result]
  foreach mode $modes {
    foreach corner $corners {
      set present 1
      foreach source {netlist parent} {
        set path $readback/timing_${source}_${mode}_$corner.txt
        if {![file readable $path]} {
          lappend faults "$mode $corner: the $source timing session did not finish (timing_${source}_${mode}_$corner.log)"
          set present 0
        }
      }
      if {!$present} continue
      set netlist [load $readback/timing_netlist_${mode}_$corner.txt]
      set view [load $readback/timing_parent_${mode}_$corner.txt]

      # the parent must see the clock at the block's pin as it arrives
      dict for {key value} $view {
        if {[lindex $key 0] eq "meta" && abs($value) > 0.001} {
          lappend faults "$mode $corner: the parent's clock reaches [lindex $key 2] at $value ps, so a clock tree path is counted twice"
        }
      }

      set worst {}
      dict for {key value} $netlist {
        lassign $key point kind port edge clock
        if {![dict exists $view $key]} {
          lappend faults "$mode $corner $point $kind $port $edge ($clock): the netlist has $value ps, the view has no arc"
          continue
        }
        set optimism [expr {[dict get $signs $kind] * ([dict get $view $key] - $value)}]
        dict incr count $mode,$corner,$kind
        set where "$port $edge $clock $point"
        if {![dict exists $worst $kind]} { dict set worst $kind [list -1e9 {} -1e9 {}] }
        lassign [dict get $worst $kind] high high_where low low_where
        if {$optimism > $high} { set high $optimism ; set high_where $where }
        if {-$optimism > $low} { set low [expr {-$optimism}] ; set low_where $where }
        dict set worst $kind [list $high $high_where $low $low_where]
        set limits [expr {[string match capacitance* $kind] ? [list $capacitance_limit $capacitance_limit fF] : [list $optimistic_limit $pessimistic_limit ps]}]
        if {$optimism > [lindex $limits 0]} {
          lappend faults [format "%s %s %s %s %s %s (%s): view %.3f, netlist %.3f, optimistic by %.3f %s" \
            $mode $corner $point $kind $port $edge $clock [dict get $view $key] $value $optimism [lindex $limits 2]]
        } elseif {-$optimism > [lindex $limits 1]} {
          lappend faults [format "%s %s %s %s %s %s (%s): view %.3f, netlist %.3f, pessimistic by %.3f %s" \
            $mode $corner $point $kind $port $edge $clock [dict get $view $key] $value [expr {-$optimism}] [lindex $limits 2]]
        }
      }
      dict for {key value} $view {
        if {[lindex $key 0] eq "meta" || [dict exists $netlist $key]} continue
        lassign $key point kind port edge clock
        lappend faults "$mode $corner $point $kind $port $edge ($clock): the view has $value ps, the netlist no path"
      }
      foreach kind {setup hold late early late_transition early_transition tree_min tree_max capacitance_max capacitance_min} {
        if {![dict exists $worst $kind]} {
          lappend lines [format $row $mode $corner $kind - "" - "" 0 "no figures"]
          lappend faults "$mode $corner: no $kind figures"
          continue
        }
        lassign [dict get $worst $kind] high high_where low low_where
        set limits [expr {[string match capacitance* $kind] ? [list $capacitance_limit $capacitance_limit] : [list $optimistic_limit $pessimistic_limit]}]
        set result [expr {$high > [lindex $limits 0] || $low > [lindex $limits 1] ? "FAIL" : "ok"}]
        lappend lines [format $row $mode $corner $kind [format %.2f $high] $high_where [format %.2f $low] $low_where \
          [dict get $count $mode,$corner,$kind] $result]
      }
    }
  }
  lappend lines ""
}

# clk and aclk skew
if {"skew" in $parts} {
  set row "%-6s %-6s %9s %9s  %9s %9s %9s %9s  %s"
  lappend lines "clk and aclk skew, worst slack in ps of the paths between the clocks with aclk shifted"
  lappend lines [format $row mode corner shift aclk "clk>aclk" "clk>aclk" "aclk>clk" "aclk>clk" result]
  lappend lines [format $row "" "" "" "" setup hold setup hold ""]
  foreach mode $modes {
    foreach corner $corners {
      set path $readback/skew_${mode}_$corner.txt
      if {![file readable $path]} {
        lappend faults "$mode $corner: the skew session did not finish (skew_${mode}_$corner.log)"
        continue
      }
      set skew [load $path]
      set allowances {}
      foreach kind {late early} {
        foreach side {late early} {
          if {![dict exists $skew [list allowance $kind $side]]} {
            lappend faults "$mode $corner: sic_${mode}_${corner}_$side.lib has no aclk_${kind}_allowance"
            continue
          }
          dict set allowances $kind $side [dict get $skew [list allowance $kind $side]]
        }
        if {[dict exists $allowances $kind late] && [dict exists $allowances $kind early] &&
            [dict get $allowances $kind late] != [dict get $allowances $kind early]} {
          lappend faults "$mode $corner: aclk_${kind}_allowance is [dict get $allowances $kind late] in the late file and [dict get $allowances $kind early] in the early"
        }
      }
      foreach shift {none late early} {
        set slacks {}
        foreach {launch capture side} {clk aclk max clk aclk min aclk clk max aclk clk min} {
          lappend slacks [dict get $skew [list slack $shift $launch $capture $side]]
        }
        set result ok
        if {"-" in $slacks} {
          set result FAIL
          lappend faults "$mode $corner: with aclk shifted by the $shift allowance a kind of path between the clocks has no path (slacks [join $slacks {, }])"
        }
        if {$shift ne "none"} {
          foreach slack $slacks {
            if {$slack ne "-" && $slack < 0} { set result FAIL }
          }
          # the allowance is the slack it may take, so the kinds that bound it
          # end near zero
          set bounding [expr {$shift eq "late" ? [list [lindex $slacks 1] [lindex $slacks 2]] : [list [lindex $slacks 0] [lindex $slacks 3]]}]
          set bounding [lsearch -all -inline -not -exact $bounding -]
          if {[llength $bounding] && [tcl::mathfunc::min {*}$bounding] > $pessimistic_limit} { set result "FAIL" }
          if {$result ne "ok"} {
            lappend faults "$mode $corner: with aclk shifted by the $shift allowance the worst slacks are [join $slacks {, }] ps"
          }
        }
        set shown 0
        if {$shift ne "none"} {
          set shown [expr {[dict exists $allowances $shift late] ? [dict get $allowances $shift late] : "?"}]
          set shown [string cat [expr {$shift eq "late" ? "+" : "-"}] $shown]
        }
        lappend lines [format $row $mode $corner $shift $shown {*}$slacks $result]
      }
    }
  }
  lappend lines ""
}

set file [open $readback/faults.txt w]
foreach fault $faults { puts $file "views-readback: $fault" }
close $file

set report [open $readback/summary.txt w]
foreach channel [list stdout $report] {
  puts $channel [join $lines \n]
  foreach fault [lrange $faults 0 59] { puts $channel "views-readback: $fault" }
  if {[llength $faults] > 60} { puts $channel "views-readback: [expr {[llength $faults] - 60}] more faults" }
  puts $channel "views-readback: [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]"
}
close $report
exit [expr {[llength $faults] > 0}]
