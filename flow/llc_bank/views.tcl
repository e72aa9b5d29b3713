# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of the routed bank, one corner
# ----------------------------------------------------------------------------
# Run once a corner (BANK_CORNER = SS, TT or FF): with several corners loaded,
# every model would get the slow clock-to-output.
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl

set corner $::env(BANK_CORNER)
set views  $bank_dir/views
file mkdir $views

# The model is written without a driver on the clock port, which it would
# otherwise count into every arc
set ::llc_bank_views   1
set ::clock_tree_built 1
bank_open_corners 6_final [list $corner] 0
read_spef -corner $corner $bank_dir/6_final.spef
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $views/llc_bank_$corner.lib

# Insertion delay at this corner, to which the slice balances its taps
bank_report $bank_dir/reports/views_$corner.txt [bank_clock_lines [list $corner]]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_bank.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/llc_bank.v
  write_sdc $views/llc_bank.sdc
  file copy -force $bank_dir/6_final.spef $views/llc_bank.spef
}
