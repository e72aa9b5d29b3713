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
# Repair on the final global route
# ----------------------------------------------------------------------------
# The hold buffers and the incremental reroute of the global route stage
# leave long nets over the slew limit (18 at SS, up to 660 ps), and the
# setup and hold misses behind them. They are repaired once more on the
# global route's parasitics, with the reference register picked on them.
estimate_parasitics -global_routing
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]
set before [list [bank_slack SS max] [bank_slack FF min]]

# Incremental global route fails in a session that reads the route from the
# database (GRT-0228 after GRT-0304 on the repaired nets), so the global
# route runs whole after the repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $bank_dir/reports/5_2_route_congestion.rpt
estimate_parasitics -global_routing

check_placement -verbose
bank_check_macros
bank_check_supplies

set lines [list \
  [format "SS setup wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" \
     [lindex $before 0] [bank_slack SS max] [bank_tns SS max]] \
  [format "FF hold  wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" \
     [lindex $before 1] [bank_slack FF min] [bank_tns FF min]]]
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
