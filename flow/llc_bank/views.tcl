# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of the placed bank, one corner
# ----------------------------------------------------------------------------
# Run once a corner (BANK_CORNER = SS, TT or FF): with several corners loaded,
# every model would get the slow clock-to-output.
source flow/llc_bank/setup.tcl

set corner $::env(BANK_CORNER)
set views  $bank_dir/views
file mkdir $views

read_db $bank_dir/3_place.odb
asap7_read_libs $platform_dir $corner $bank_srams

# The model is written without a driver on the clock port, which it would
# otherwise count into every arc
set ::llc_bank_views 1
bank_read_sdc $bank_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $views/llc_bank_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_bank.lef
}
