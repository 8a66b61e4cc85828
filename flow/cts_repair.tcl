set input_db $::env(BUILD)/5_2_ports.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# repair
# Setup is repaired in functional mode, with scan_en held low, since the enable
# itself has the 10 ns of the shift mode. Hold is repaired with scan_en left free,
# so that the shift paths get hold repair too.
# Setup repair keeps every buffer, so that each port keeps its own (ten ports of r14
# had none).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(CTS_SETUP_PASSES)] && $::env(CTS_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin 0 -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
# Hold is repaired with the kit's delay cells, which the bar on weak drives
# (*xp*) otherwise takes away. With buffers alone, 14,212 of them left the port
# inputs 54 ps short at FF (run r14).
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -allow_setup_violations
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }
global_connect
check_supplies
check_macros

write_db $::env(BUILD)/5_cts.odb.tmp
file rename -force $::env(BUILD)/5_cts.odb.tmp $::env(BUILD)/5_cts.odb

# reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corner_slack
report_clock_skew
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold.rpt
report_design_area
