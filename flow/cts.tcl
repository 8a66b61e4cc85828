set input_db $::env(BUILD)/4_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# memory clock pins
# The tree builder puts the memories on a macro tree of their own, which clocks
# them well ahead of their registers and costs hold buffers. Their clock pins are
# taken off the tree and joined again to a leaf net once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk* [[$iterm getMTerm] getName]]} continue
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
foreach {iterm net} $memory_clocks {
  $iterm connect $net
}
set_propagated_clock [all_clocks]

# aclk is balanced to clk with buffers at its root
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set core_latency [mean_clock_arrival clk SS]
set axi_latency [mean_clock_arrival aclk SS]
puts [format "mean clock arrival at SS: clk %.1f ps, aclk %.1f ps" $core_latency $axi_latency]

# repair
# scan_en is left free during repair so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD)/5_cts.odb.tmp
file rename -force $::env(BUILD)/5_cts.odb.tmp $::env(BUILD)/5_cts.odb

# reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
foreach corner {SS TT FF} {
  puts [format "corner %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_clock_skew
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold.rpt
