# ----------------------------------------------------------------------------
# 6_final.tcl  Fill and final database of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

read_views
# The flat ECO's database (5_5_flat): the routed stage with some cells in
# another threshold flavour, by the flavour ECO and the flat ECO
read_db $build/5_5_flat.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: a decap cell put in after routing can break the
# spacing to a signal wire on M1. Each threshold flavour needs its own, or
# the placer finds no filler for a gap beside that flavour's cells.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_legal
check_supplies 1

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
report_stage 6_final

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# After the database and the DEF, since extraction drops the router's
# patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
