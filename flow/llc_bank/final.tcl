# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, parasitics and sign-off timing
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1

# BANK_ROUTED names the routed database: the trim round's by default
set routed [expr {[info exists ::env(BANK_ROUTED)] ? $::env(BANK_ROUTED) : "5_4_trim"}]
bank_open_corners $routed {SS TT FF} 0

set views $bank_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# the routed wires. Each threshold flavour needs its own, to continue the
# implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

check_placement -verbose
bank_check_macros
bank_check_supplies

if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "$routed is not routed"
}

bank_save 6_final
write_def $bank_dir/6_final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One set of extraction rules serves every corner in ASAP7
file delete -force $bank_dir/6_final.spef
bank_extract $bank_dir/6_final.spef {SS TT FF}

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
