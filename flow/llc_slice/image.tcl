# ----------------------------------------------------------------------------
# image.tcl  Boxes of the placed slice top for its picture
# ----------------------------------------------------------------------------
# Writes one line a box: kind, group, and the corners in um. Cells are
# grouped by the top unit that holds them; flow/llc_slice/image.py draws it.
source [file dirname [info script]]/load.tcl

read_views
read_db $build/3_2_place.odb

set block [ord::get_db_block]
file mkdir $build/image
set handle [open $build/image/boxes.txt w]

proc put_box {handle kind group box} {
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind $group \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

put_box $handle die slice [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $handle bank [string map {\\ ""} [$inst getName]] [$inst getBBox]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set unit top
  regexp {^(u_[a-z_]+)/} [$inst getName] -> unit
  put_box $handle cell $unit [$inst getBBox]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $handle pin [$term getName] $box
    }
  }
}
close $handle
