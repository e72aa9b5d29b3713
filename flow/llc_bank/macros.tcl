# ----------------------------------------------------------------------------
# macros.tcl  SRAM placement of the bank
# ----------------------------------------------------------------------------
# West to east: port logic, the tag SRAM with the two check SRAMs, then one
# column a beat. A beat column is a facing pair of data SRAMs (chunks 2b and
# 2b+1) around its logic channel, group 0 (even ways) in the north half and
# group 1 in the south half. Pins face logic: the port-side SRAMs stand R0
# (pins west), the pair's west SRAM MY and its east SRAM R0. Backs stand 1 um apart.
source flow/llc_bank/setup.tcl
read_db $bank_dir/2_1_floorplan.odb

# Origins on a 0.432 um grid (site and M5 pitch) in x and on the M4 pitch in
# y, so every SRAM pin lies on an M4 track (M4 wires must run on grid)
set grid_x   0.432
set grid_y   0.048
set back_gap 1.0
set channel  15.12

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# SRAMs by master and name
# ----------------------------------------------------------------------------
set data  {}
set check {}
set tag   {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -- $master {
    fakeram_256x128 {
      if {![regexp {g(\d)_c(\d)} $name -> group chunk]} { error "unexpected data SRAM $name" }
      dict set data $group $chunk $inst
    }
    fakeram_256x64 {
      if {![regexp {check_g(\d)} $name -> group]} { error "unexpected check SRAM $name" }
      dict set check $group $inst
    }
    fakeram7_64x256 {
      lappend tag $inst
    }
  }
}
if {[dict size $data] != 2 || [dict size $check] != 2 || [llength $tag] != 1} {
  error "expected 8 data, 2 check and 1 tag SRAM"
}

set data_width  [ord::dbu_to_microns [[[dict get $data 0 0] getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[[dict get $data 0 0] getMaster] getHeight]]
set check_width  [ord::dbu_to_microns [[[dict get $check 0] getMaster] getWidth]]
set check_height [ord::dbu_to_microns [[[dict get $check 0] getMaster] getHeight]]
set tag_width  [ord::dbu_to_microns [[[lindex $tag 0] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[lindex $tag 0] getMaster] getHeight]]

set core   [[ord::get_db_block] getCoreArea]
set south  [snap_up   [ord::dbu_to_microns [$core yMin]] $grid_y]
set north  [ord::dbu_to_microns [$core yMax]]

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Beat columns, from the east edge inward
# ----------------------------------------------------------------------------
set pair_step [snap_up [expr {$data_width + $channel}] $grid_x]
set east_edge $bank_width
foreach beat {1 0} {
  set east_x [snap_down [expr {$east_edge - $data_width}] $grid_x]
  set west_x [expr {$east_x - $pair_step}]
  foreach group {0 1} {
    if {$group == 0} {
      set y [snap_down [expr {$north - $data_height}] $grid_y]
    } else {
      set y $south
    }
    put [dict get $data $group [expr {2 * $beat}]]     $west_x $y MY
    put [dict get $data $group [expr {2 * $beat + 1}]] $east_x $y R0
  }
  set east_edge [expr {$west_x - $back_gap}]
}

# ----------------------------------------------------------------------------
# Port-side column
# ----------------------------------------------------------------------------
# Check SRAMs at the column's east side in their group's half, the tag SRAM
# centred on the port edge's middle, where the request pins are
set check_x [snap_down [expr {$east_edge - $check_width}] $grid_x]
put [dict get $check 0] $check_x [snap_down [expr {$north - $check_height}] $grid_y] R0
put [dict get $check 1] $check_x $south R0

set tag_x [snap_down [expr {$east_edge - $tag_width}] $grid_x]
set tag_y [expr {round(($bank_height - $tag_height) / 2.0 / $grid_y) * $grid_y}]
put [lindex $tag 0] $tag_x $tag_y R0

set report [open $bank_dir/reports/2_2_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-44s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report [format "port logic width %.3f um" $tag_x]
close $report

bank_save 2_2_macros
