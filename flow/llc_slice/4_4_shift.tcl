# ----------------------------------------------------------------------------
# 4_4_shift.tcl  Hold repair in scan shift mode
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl
source [file dirname [info script]]/placement_hold.tcl

# Shift mode has one clock, so both corners share a session here. It holds
# test_mode high, and the reset ports then reach the synchronizers' set,
# reset and data pins through the test bypass with nothing in between; the
# functional constraints take them off the hold check, shift mode does not.
set ::clock_tree_built 1
set corners {SS FF}
load_corners 4_3_hold $corners $::env(SDC_SHIFT)
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [corner_lines $corners]
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The banks' views carry the same hold checks in both modes, so the banks'
# inputs wait for the global route here too (placement_hold.tcl)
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
save_stage 4_4_shift

set after [corner_lines $corners]
set lines {}
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage 4_4_shift $lines

set report $build/reports/4_4_shift_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $report
report_checks -path_delay min -through [get_ports {rst_n rst_axi_n}] -group_path_count 4 -digits 1 >> $report
