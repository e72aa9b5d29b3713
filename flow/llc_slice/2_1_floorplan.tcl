# ----------------------------------------------------------------------------
# 2_1_floorplan.tcl  Die, rows and tracks of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/outline.tcl

read_views
read_verilog $build/1_synth.v
link_design llc_slice

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl
scan_swap

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two bank columns and the spine across, the band and the bank rows up. The
# core is the whole die, since rows are cut to the band and spine later.
lassign [die_size] die_width die_height
puts [format "die %.3f x %.3f um, %d bank rows" $die_width $die_height [bank_rows]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
report_stage 2_1_floorplan
