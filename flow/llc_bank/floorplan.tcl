# ----------------------------------------------------------------------------
# floorplan.tcl  Bank outline, rows and tracks
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl

asap7_read_lefs $platform_dir $bank_srams
asap7_read_libs $platform_dir SS $bank_srams
read_verilog $bank_dir/1_synth.v
link_design llc_bank
read_sdc $bank_sdc

# Every flop but the reset synchronizers becomes a scan flop before the area
# is counted
source flow/common/scan_swap.tcl
scan_swap

# The core fills the outline but for one row at the north and south ends, so
# the outer rails and their vias stay inside the die
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 $bank_row_margin $bank_width [expr {$bank_height - $bank_row_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$bank_width * ($bank_height - 2 * $bank_row_margin)}]

set report [open $bank_dir/reports/2_1_floorplan.txt w]
puts $report [format "outline          %.3f x %.3f um" $bank_width $bank_height]
puts $report [format "core area        %.1f um2" $core_area]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "macro area       %.1f um2" $macro_area]
puts $report [format "utilization      %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

bank_save 2_1_floorplan
