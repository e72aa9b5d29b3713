# ----------------------------------------------------------------------------
# 3_1_gpl.tcl  Global placement of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

load_stage 2_4_pdn
set_dont_use $asap7_dont_use

check_constraints
check_banks

# ----------------------------------------------------------------------------
# Spine stages
# ----------------------------------------------------------------------------
# The stage registers of bank rows 2 and 3 (u_stage_mid) stand at mid-spine,
# between rows 1 and 2, and those of rows 0 and 1 (u_stage_base) at the foot
# of the spine above the band. Each instance's cells are bound to a region
# of the spine's width, tall enough to hold them at stage_density. A stage
# that the netlist holds must match cells here, or the stage stops; a
# netlist without the stages gets no region.
source $flow_dir/outline.tcl
set stage_density 0.5

set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle

set block [ord::get_db_block]
set west_edge [[$block getDieArea] xMin]
set east_edge [[$block getDieArea] xMax]
set row_bottom {}
set row_top {}
foreach bank [bank_instances] {
  lassign $bank index inst
  lassign [bank_slot $index] column row
  set box [$inst getBBox]
  if {$column eq "west"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  dict set row_bottom $row [$box yMin]
  dict set row_top $row [$box yMax]
}
set site     [[lindex [$block getRows] 0] getSite]
set core_x   [[$block getCoreArea] xMin]
set core_y   [[$block getCoreArea] yMin]
set halo     [ord::microns_to_dbu $bank_halo]
set x_low    [expr {$core_x + ($west_edge + $halo - $core_x + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
set x_high   [expr {$core_x + ($east_edge - $halo - $core_x) / [$site getWidth] * [$site getWidth]}]
set middle   [expr {[bank_rows] / 2}]
set boundary [expr {([dict get $row_top [expr {$middle - 1}]] + [dict get $row_bottom $middle]) / 2}]
set row_height [$site getHeight]

foreach {stage anchor} [list u_stage_base bottom u_stage_mid centre] {
  if {![regexp "\\s\\\\?${stage}\\W" $netlist]} {
    puts "spine stages: $stage not in the netlist"
    continue
  }
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp "^${stage}\[/.\]" [$inst getName]]} continue
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![llength $cells]} {
    error "spine stages: the netlist holds $stage, but no cell matches ${stage}/*"
  }

  # The return path merges the base group's staged chain (lower_staged) with
  # the one from mid-spine before its register in the band. Left free, the
  # placer put those 286 OR gates just above the base box (T11), so that the
  # staged chain climbed out of the box and the merged chain came back down
  # through it: 1,287 of T11's 1,361 overflowing edges at placement lay in
  # the rows just above the box. The gates that the staged chain drives join
  # the base group, so that only the chain from mid-spine crosses the box.
  if {$stage eq "u_stage_base"} {
    set merged 0
    foreach net [$block getNets] {
      if {![regexp {^lower_staged\\?\[} [$net getName]]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [regexp "^${stage}/" [$inst getName]]} continue
        if {$inst in $cells} continue
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr merged
      }
    }
    if {$merged == 0} {
      error "spine stages: no cell is driven by lower_staged"
    }
    puts "spine stages: $merged return-path cells driven by lower_staged join $stage"
  }
  set rows [expr {int(ceil($area / $stage_density / ($x_high - $x_low) / $row_height))}]
  set height [expr {$rows * $row_height}]
  if {$anchor eq "bottom"} {
    set y_low [dict get $row_bottom 0]
  } else {
    set y_low [expr {$boundary - $height / 2}]
  }

  # On whole rows and sites, as the placer's own grid
  set y_low [expr {$core_y + ($y_low - $core_y) / $row_height * $row_height}]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region $x_low $y_low $x_high [expr {$y_low + $height}]
  set group [odb::dbGroup_create $region $stage]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "spine stages: %d cells of %s in %.1f to %.1f um, %d rows" [llength $cells] $stage \
    [ord::dbu_to_microns $y_low] [ord::dbu_to_microns [expr {$y_low + $height}]] $rows]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The band and the spine hold few cells for their area. A density near the
# one a block would use keeps each unit together near its pins.
global_placement -timing_driven -density 0.6

# The groups are dissolved once placed and each region stays as a marker of
# its stage's box. Kept, they fail the legalizer's own region check on cells
# in the box's top rows that lie inside it (DPL-0008), in every later stage.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own chains follow the banks' 16 each and take the remaining
# scan ports
source flow/common/scan_stitch.tcl
set bank_chains [expr {16 * [llength [bank_instances]]}]
scan_stitch $bank_chains [expr {[llength [get_ports scan_in*]] - $bank_chains}] $build/scan_chains.txt
scan_check_blocks llc_bank 16

# Timing-driven placement keeps the buffers of its repair trials
global_connect
check_supplies

save_stage 3_1_gpl
report_stage 3_1_gpl
