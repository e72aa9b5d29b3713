# ----------------------------------------------------------------------------
# 6_final.tcl  Fill and final database of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

read_views
read_db $build/5_3_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: a decap cell put in after routing can break the
# spacing to a signal wire on M1
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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
