# ----------------------------------------------------------------------------
# pins.tcl  Port edge pins of the bank, from the integration notes
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
read_db $bank_dir/2_2_macros.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
set order {}
foreach line [split [exec python3 flow/common/pin_table.py doc/integration.rst "2. Bank port edge"] "\n"] {
  lappend order [lindex [split $line "\t"] 1]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] $bterm
}
foreach name $order {
  if {![dict exists $ports $name]} { error "pin table names $name, which is no port of llc_bank" }
}
foreach name [dict keys $ports] {
  if {$name ni $order} { error "port $name is missing from the pin table" }
}

# ----------------------------------------------------------------------------
# Placement on the west edge
# ----------------------------------------------------------------------------
# Evenly spread from 2 um above the south end to 2 um below the north end,
# each pin on the nearest free M4 track
set layer  [[ord::get_db_tech] findLayer $bank_pin_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set margin [ord::microns_to_dbu 2.0]
set top    [expr {[ord::microns_to_dbu $bank_height] - $margin}]
set step   [expr {double($top - $margin) / ([llength $order] - 1)}]
set width  [ord::dbu_to_microns [$layer getWidth]]
set length 0.5

set index 0
set used {}
foreach name $order {
  set target [expr {$margin + $index * $step}]
  set best ""
  foreach track $tracks {
    if {[dict exists $used $track]} continue
    if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
  }
  dict set used $best 1
  place_pin -pin_name $name -layer $bank_pin_layer -placed_status \
    -location [list [expr {$length / 2.0}] [ord::dbu_to_microns $best]] \
    -pin_size [list $length $width]
  incr index
}

bank_save 2_3_pins
