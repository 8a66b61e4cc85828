set input_db $::env(BUILD)/5_2_ports.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/hold.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# The port budgets count from the register nearest the clock mean, which the SDC
# picks as it is read, so the wires are estimated first, as at sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# repair
# Setup is repaired in functional mode, with scan_en held low, since the enable
# itself has the 10 ns of the shift mode. Setup repair keeps every buffer, so that
# each port keeps its own (ten ports of r14 had none).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# The margin covers the loss from placement estimates to routed wires, which was
# 40.4 ps in r20 (+4.2 ps here, -36.2 ps at global route).
proc repair_setup {} {
  if {$::env(CTS_SETUP_PASSES) > 0} {
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_passes $::env(CTS_SETUP_PASSES) \
      -skip_last_gasp -skip_buffer_removal
  }
}
repair_setup

# Hold is repaired with the kit's delay cells. With buffers alone, 14,212 of them
# left the port inputs 54 ps short at FF (run r14).
# The functional paths come first, with scan_en low, and may not lose setup slack
# for it. Repaired in one step with scan_en free and setup violations allowed, r20
# went from +0.3 to -80.0 ps at SS: three delay cells (370 ps at SS) on the write
# data of u_obs, behind the fanout of u_inport.entry_take. The shift paths follow
# with scan_en high, where only SI is timed among the flop inputs; they may break
# setup, which at the functional period is not theirs to meet, and so may any
# functional hold miss that the first step could not mend without. Setup is then
# repaired once more.
# The hold margin is most of the loss to routed wires (r20: +14.8 ps here, -10.1 ps
# at sign-off at SS), since hold repair on global routes is slow: in r20's global
# routes, 4,590 endpoints under a margin of 20 ps took over 30 minutes without a
# first report line.
repair_hold_in_two_steps $::env(CTS_HOLD_MARGIN)
repair_hold_left_over $::env(CTS_HOLD_MARGIN)
repair_setup
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }
global_connect
check_supplies
check_macros

write_db $::env(BUILD)/5_cts.odb.tmp
file rename -force $::env(BUILD)/5_cts.odb.tmp $::env(BUILD)/5_cts.odb

# reports
estimate_parasitics -placement
report_corner_slack
report_clock_skew
report_tt_clock_slews 5
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold.rpt
report_design_area
