source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(FUNC_SDC)
set reports $::env(BUILD)/reports
if {![check_setup -verbose]} {
  error "check_setup found the problems above"
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/synth_timing_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/synth_timing_worst.rpt

# every constrained endpoint
set ends [open $reports/synth_timing_ends.tsv w]
puts $ends "clock\tslack_ps\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  puts $ends [format "%s\t%.1f\t%s\t%s" [get_name [get_property $path_end endpoint_clock]] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $ends

report_worst_slack -max -digits 1
report_tns -digits 1
