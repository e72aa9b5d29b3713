# ----------------------------------------------------------------------------
# 2_3_pins.tcl  South-edge pins from the integration table
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_views
read_db $build/2_2_macro.odb

set pin_layer   M5
set pin_size    {0.024 0.192}
set edge_margin 2.0

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# The table of section 1 of the integration notes, read by the shared parser
set order {}
foreach line [split [exec python3 flow/common/pin_table.py doc/integration.rst "1. Slice south edge"] "\n"] {
  lappend order [lindex [split $line "\t"] 1]
}

# ----------------------------------------------------------------------------
# Checks against the netlist
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set ports {}
foreach term [$block getBTerms] {
  dict set ports [$term getName] 0
}
foreach pin $order {
  if {![dict exists $ports $pin]} {
    error "pin table: $pin is no port of llc_slice"
  }
  if {[dict get $ports $pin]} {
    error "pin table: $pin is listed twice"
  }
  dict set ports $pin 1
}
set missing [dict keys [dict filter $ports value 0]]
if {[llength $missing]} {
  error "pin table: [llength $missing] ports are not listed, among them [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The clock takes the track nearest the centre. The pins before it spread
# evenly over the west half and those after it over the east half.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
proc nearest_track {x} {
  global tracks
  set dbu [ord::microns_to_dbu $x]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] <= $dbu} { set low $middle } else { set high $middle }
  }
  set best [expr {$dbu - [lindex $tracks $low] <= [lindex $tracks $high] - $dbu ? $low : $high}]
  return [ord::dbu_to_microns [lindex $tracks $best]]
}

set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [nearest_track [expr {$die_width / 2}]]
set clock_index [lsearch -exact $order clk]
set west [lrange $order 0 [expr {$clock_index - 1}]]
set east [lrange $order [expr {$clock_index + 1}] end]

set west_step [expr {($centre - $edge_margin) / [llength $west]}]
set east_step [expr {($die_width - $edge_margin - $centre) / [llength $east]}]

set previous -1.0
set positions {}
foreach pin $west {
  lappend positions $pin [nearest_track [expr {$edge_margin + [llength $positions] / 2 * $west_step}]]
}
lappend positions clk $centre
set count 0
foreach pin $east {
  incr count
  lappend positions $pin [nearest_track [expr {$centre + $count * $east_step}]]
}

foreach {pin x} $positions {
  if {$x <= $previous} {
    error "pins $pin and its west neighbour share a track"
  }
  set previous $x
  place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size \
    -force_to_die_boundary
}
puts [format "placed %d pins, %.3f um apart in the west half and %.3f in the east" \
  [llength $order] $west_step $east_step]

save_stage 2_3_pins
report_stage 2_3_pins
