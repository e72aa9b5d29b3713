# ----------------------------------------------------------------------------
# route.tcl  Detailed route of the bank
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_1_global_route {SS FF}
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "5_1_global_route holds no global route"
}

# ----------------------------------------------------------------------------
# Timing on the final global route
# ----------------------------------------------------------------------------
# The detailed route follows the global route of the previous stage as it
# stands, since the tree was balanced on its clock wires there. No repair
# runs here: a session that reads the route from the database cannot route
# incrementally (GRT-0228 after GRT-0304), and a route from scratch takes
# other detours (B9's first trial: register spread 55.1 ps on the balanced
# route, 143.9 ps on a new one).
estimate_parasitics -global_routing
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]
set before [list [bank_slack SS max] [bank_slack FF min]]

check_placement -verbose
bank_check_macros
bank_check_supplies

set lines [list \
  [format "SS setup wns %7.1f ps on the global route, tns %8.1f ps" \
     [lindex $before 0] [bank_tns SS max]] \
  [format "FF hold  wns %7.1f ps on the global route, tns %8.1f ps" \
     [lindex $before 1] [bank_tns FF min]]]
lappend lines {*}[bank_clock_lines {SS FF}]
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_2_route_repair.txt $lines

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M6 (set_routing_layers) as in global route. M1
# carries only the cells' own pins and rails.
detailed_route \
  -output_drc           $bank_dir/reports/5_2_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

# ASAP7 has no antenna rules, so the check finds nothing to repair
check_antennas -report_file $bank_dir/reports/5_2_route_antennas.txt

bank_save 5_2_route
