# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, parasitics and sign-off timing
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_3_eco {SS TT FF}
set_propagated_clock [all_clocks]

set views $bank_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# the routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

check_placement -verbose
bank_check_macros
bank_check_supplies

if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "5_3_eco is not routed"
}

bank_save 6_final
write_def $bank_dir/6_final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One set of extraction rules serves every corner in ASAP7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $bank_dir/6_final.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $bank_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines {}
foreach corner {SS TT FF} {
  lappend lines [format "%s setup wns %7.1f ps, tns %8.1f ps; hold wns %7.1f ps, tns %8.1f ps" $corner \
    [bank_slack $corner max] [bank_tns $corner max] [bank_slack $corner min] [bank_tns $corner min]]
}
lappend lines {*}[bank_clock_lines {SS TT FF}]
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/6_final.txt $lines

foreach corner {SS TT FF} {
  report_clock_skew -setup -corner $corner >> $bank_dir/reports/6_final_skew.txt
}
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/6_final_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $bank_dir/reports/6_final_electrical.txt
