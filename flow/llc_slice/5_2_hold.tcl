# ----------------------------------------------------------------------------
# 5_2_hold.tcl  Hold repair on routed parasitics, at FF
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

set ::clock_tree_built 1
set corners {FF}
load_corners 5_1_grt $corners
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set before [corner_lines $corners]
puts [join $before "\n"]

repair_timing -hold -hold_margin 6 -repair_tns 100 -allow_setup_violations
pull_into_rows
detailed_placement
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/5_2_congestion_hold.rpt

global_connect
check_legal
check_supplies 1
estimate_parasitics -global_routing
save_stage 5_2_hold

set after [corner_lines $corners]
set lines {}
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage 5_2_hold $lines

set report $build/reports/5_2_hold_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $report
report_clock_balance $build/reports/5_2_hold_clock.txt FF
