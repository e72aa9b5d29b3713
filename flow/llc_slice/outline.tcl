# ----------------------------------------------------------------------------
# outline.tcl  Slice outline from the bank abstract
# ----------------------------------------------------------------------------
# Band, spine and channel sizes in um. Bank origins keep to a 0.192 um grid
# in y, the common pitch of M4 and M6 tracks, so bank pins stay on track.
set band_height    29.952
set spine_width    40.0
set channel_height 1.92

# Rows stop this far from a bank's edge and from the south-edge pins
set bank_halo      1.08
set pin_keep_out   1.08

# ----------------------------------------------------------------------------
# Bank placements
# ----------------------------------------------------------------------------
# Bank b stands in row b / 2 from the south, even banks in the west column
# and odd banks in the east, so that each row holds the pair that the return
# chain ORs together. The index is the last number in the instance name
# (bank[3].u_bank is bank 3).
proc bank_instances {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "llc_bank"} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "bank instance [$inst getName] has no index"
    }
    lappend banks [list $index $inst]
  }
  return [lsort -integer -index 0 $banks]
}

proc bank_rows {} {
  return [expr {([llength [bank_instances]] + 1) / 2}]
}

proc bank_size {} {
  set master [[ord::get_db] findMaster llc_bank]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Rounded up to whole sites and rows, so that the core is the whole die
proc die_size {} {
  global band_height spine_width channel_height
  lassign [bank_size] bank_width bank_height
  foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
  }
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set rows [bank_rows]
  set width  [expr {2 * $bank_width + $spine_width}]
  set height [expr {$band_height + $rows * $bank_height + ($rows - 1) * $channel_height}]
  set width  [expr {ceil($width / $site_width - 1e-6) * $site_width}]
  set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
  return [list $width $height]
}

# {column row x y orientation} of bank index; x and y before snapping
proc bank_slot {index} {
  global band_height channel_height
  lassign [bank_size] bank_width bank_height
  set row [expr {$index / 2}]
  set y [expr {$band_height + $row * ($bank_height + $channel_height)}]
  if {$index % 2 == 0} {
    return [list west $row 0.0 $y MY]
  }
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  return [list east $row [expr {$die_width - $bank_width}] $y R0]
}
