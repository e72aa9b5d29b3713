# ----------------------------------------------------------------------------
# 4_2_repair.tcl  Design and setup repair after the clock tree
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl
source [file dirname [info script]]/placement_hold.tcl

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built. One corner a session: with SS and FF
# together, clk_axi gets the slow latency up to its gate at FF too, and hold
# repair then pads clk to clk_axi paths by 350 ps that sign-off, one corner
# at a time, never sees. Setup and hold are repaired here at SS, and hold
# again in 4_3_hold at FF.
set ::clock_tree_built 1
set corners {SS}
load_corners 4_1_cts $corners
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]

# The trunk's nets on their own rule, as in 4_1_cts
set_wire_rc -clock -resistance 2.5e-03 -capacitance 0.16
estimate_parasitics -placement

set before [corner_lines $corners]
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design_all_modes -max_wire_length $spine_repeater_length

repair_timing -setup -repair_tns 100 -skip_buffer_removal

# Hold at SS, where setup is seen too; FF follows in 4_3_hold. The banks'
# inputs wait for the global route (placement_hold.tcl).
defer_bank_input_hold
repair_timing -hold -hold_margin 6 -repair_tns 100
restore_bank_input_hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
pull_into_rows
detailed_placement
optimize_mirroring
check_legal

global_connect
check_supplies 1

estimate_parasitics -placement
save_stage 4_2_repair

set after [corner_lines $corners]
set lines {}
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage 4_2_repair $lines

# ----------------------------------------------------------------------------
# Timing and clocks by corner
# ----------------------------------------------------------------------------
set report $build/reports/4_2_repair_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_clock_balance $build/reports/4_2_repair_clock.txt SS
