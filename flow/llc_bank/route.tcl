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
