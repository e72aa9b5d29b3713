# ----------------------------------------------------------------------------
# 4_3_hold.tcl  Hold repair after the clock tree, at FF
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl
source [file dirname [info script]]/placement_hold.tcl

set ::clock_tree_built 1
set corners {FF}
load_corners 4_2_repair $corners
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [corner_lines $corners]
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A 6 ps margin: hold read 4 to 6 ps worse in flat timing than in a block
# alone, and flat timing is the hand-off's check
# The banks' inputs wait for the global route (placement_hold.tcl)
defer_bank_input_hold
repair_timing -hold -hold_margin 6 -repair_tns 100
restore_bank_input_hold

pull_into_rows
detailed_placement
optimize_mirroring
check_legal

global_connect
check_supplies 1

estimate_parasitics -placement
save_stage 4_3_hold

set after [corner_lines $corners]
set lines {}
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage 4_3_hold $lines

set report $build/reports/4_3_hold_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_clock_balance $build/reports/4_3_hold_clock.txt FF
