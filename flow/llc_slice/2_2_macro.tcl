# ----------------------------------------------------------------------------
# 2_2_macro.tcl  Bank placement and row cutting
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/outline.tcl

read_views
read_db $build/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# place_macro snaps each bank so that its pins land on the top's tracks, in
# either orientation.
foreach bank [bank_instances] {
  lassign $bank index inst
  lassign [bank_slot $index] column row x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Rows stay only in the band and the spine. The channels between banks are
# narrower than a tapped row needs, so they get none.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width 10

# The lowest rows are removed as well. Their rails would meet the via stacks
# of the M5 straps under the south-edge pins, which pdngen then drops,
# leaving the bottom rail unconnected.
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] < [ord::microns_to_dbu $pin_keep_out]} {
    odb::dbRow_destroy $row
  }
}

save_stage 2_2_macro
report_stage 2_2_macro
