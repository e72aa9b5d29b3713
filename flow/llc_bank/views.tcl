# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of the routed bank
# ----------------------------------------------------------------------------
# Run once a corner (BANK_CORNER = SS, TT or FF): with several corners loaded,
# every model would get the slow clock-to-output. The set is written into
# BANK_VIEWS_DIR and handed over by the make target once it is checked.
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl

set corner $::env(BANK_CORNER)
set views  $::env(BANK_VIEWS_DIR)
# The delivered views come from the final database. Early views of the
# routed stage (BANK_VIEWS_STAGE = 5_2_route) let the slice start while the
# bank's ECO runs; the slice is built again on the final views.
set stage  [expr {[info exists ::env(BANK_VIEWS_STAGE)] ? $::env(BANK_VIEWS_STAGE) : "6_final"}]
file mkdir $views

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# No driver on the clock port, which write_timing_model would count into
# every arc. The tree is built, so the arcs run from the clock pin through it.
set ::llc_bank_views   1
set ::clock_tree_built 1
bank_open_corners $stage [list $corner] 0

# Shift mode gives only its constraints, from a session of its own
if {[info exists ::env(BANK_VIEWS_MODE)] && $::env(BANK_VIEWS_MODE) eq "shift"} {
  bank_read_sdc constraints/llc_bank_shift.sdc
  write_sdc $views/llc_bank_shift.sdc
  exit
}

read_spef -corner $corner $bank_dir/$stage.spef
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set library $views/llc_bank_$corner.lib
write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $library

# The model states the earliest and latest register as the clock tree path.
# The slice's tree balances the bank's clock pin against that figure, and
# the port budgets count from the registers' mean, so both are set to the
# mean.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [format "%.5f" [expr {1e12 * [dict get $clock_means $corner]}]]

set handle [open $library]
set text [read $handle]
close $handle
set start [string first {pin("clk") } $text]
set end   [string first {    pin(} $text [expr {$start + 10}]]
set clock_pin [string range $text $start [expr {$end - 1}]]
regsub -all {values\("[-0-9.]+"\)} $clock_pin "values(\"$mean\")" clock_pin
set text [string replace $text $start [expr {$end - 1}] $clock_pin]
set handle [open $library w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Port budgets in the input checks
# ----------------------------------------------------------------------------
# The slice is closed against each input's budget at the pin rather than
# this layout's slack (budget_views.py). The flat run reads a port's outside
# delay at the leaf pins next to it, so the bank's wire between those and
# the port is written here for it to take off, for both directions.
proc worst_arrival {pins side} {
  set worst ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "NULL" || $vertex eq ""} continue
    set path [sta::vertex_worst_arrival_path $vertex $side]
    if {$path eq "NULL" || $path eq ""} continue
    set value [get_property $path arrival]
    if {abs($value) > 1e20} continue
    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set budget_sdc $views/budgets_$corner.sdc
set wires      $views/budgets_wires_$corner.tsv
write_sdc $budget_sdc

set lines [list "port\twire_max_ps\twire_min_ps"]
foreach port [get_ports] {
  set name [get_full_name $port]
  set pin  [sta::find_pin $name]
  set net  [sta::Term_net [sta::Pin_term $pin]]
  set direction [get_property $port direction]
  set inner [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
  set values {}
  foreach side {max min} {
    set at_pin   [worst_arrival [list $pin] $side]
    set at_inner [worst_arrival $inner $side]
    if {$at_pin eq "" || $at_inner eq ""} break
    lappend values [format %.2f [expr {abs($at_inner - $at_pin)}]]
  }
  if {[llength $values] == 2} {
    lappend lines "$name\t[join $values \t]"
  }
}
set handle [open $wires w]
puts $handle [join $lines "\n"]
close $handle

proc sdc_uncertainty {file side} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set_clock_uncertainty\\s+-$side\\s+(\\S+)\\s" $text -> value]} {
    error "no $side uncertainty in $file"
  }
  return $value
}
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
exec python3 flow/llc_bank/budget_views.py --lib $library --sdc $budget_sdc \
  --mean $mean --period $period \
  --setup-uncertainty [sdc_uncertainty $bank_sdc setup] \
  --hold-uncertainty [sdc_uncertainty $bank_sdc hold] \
  --report $views/budgets_$corner.tsv >@ stdout 2>@ stderr
file delete $budget_sdc

set report $bank_dir/reports/views_[expr {$stage eq "6_final" ? "" : "${stage}_"}]$corner.txt
bank_report $report [bank_clock_lines [list $corner]]
file copy -force $report $views/clock_$corner.txt

# The other views come from the slow corner's session
if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
write_verilog -remove_cells {FILLER* TAPCELL*} $views/llc_bank.v
write_sdc $views/llc_bank_func.sdc
file copy -force $bank_dir/$stage.spef $views/llc_bank.spef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The bloated abstract obstructs M1 to M6 over the whole outline. M6 is then
# cut between the supply straps, which are the bank's supply pins and take
# the slice's M7 vias, and M4 starts past the port pins' depth, so that the
# slice reaches them from the west. Within that depth M4 is obstructed
# everywhere but at each pin and one M4 spacing round it, so that the
# abstract depends on the pins alone: the routed stage's early views and
# the final ones then agree, and a top placed and routed on the early ones
# keeps its abstract (T21 had been built on early views whose obstructions
# were the bank's own M4 wires near the pins, which the ECO rounds moved).
set bloated_lef $views/llc_bank_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Port pins on M4 and their depth
set pin_boxes {}
set pin_depth 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $bank_pin_layer} continue
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set pin_depth [expr {max($pin_depth, [$box xMax])}]
    }
  }
}
set m4_start [expr {$pin_depth + [[$tech findLayer M4] getSpacing]}]

# Supply straps on M6, as y ranges across the outline
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]

# Obstruction rectangles of one layer from an abstract, in dbu
proc bank_lef_obstructions {file layer micron} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set obstructions [string range $text [string first "\n  OBS" $text] end]
  set rects {}
  set current ""
  foreach line [split $obstructions "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> current]} continue
    if {$current eq $layer && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend rects [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]
    }
  }
  return $rects
}

proc bank_lef_rect {rect micron} {
  return [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $micron}}]]
}

# M6 between the straps, clear of each by twice the M6 spacing
set outline [lindex [bank_lef_obstructions $bloated_lef M6 $micron] 0]
lassign $outline x_low y_low x_high y_high
set clearance [expr {2 * [[$tech findLayer M6] getSpacing]}]
set m6_rects {}
set bottom $y_low
foreach strap $straps {
  set top [expr {[lindex $strap 0] - $clearance}]
  if {$top > $bottom} {
    lappend m6_rects [list $x_low $bottom $x_high $top]
  }
  set bottom [expr {max($bottom, [lindex $strap 1] + $clearance)}]
}
if {$y_high > $bottom} {
  lappend m6_rects [list $x_low $bottom $x_high $y_high]
}

# M4 past the pins, and within the pins' depth the bands between pins, each
# clear of a pin by one M4 spacing. The bands start one spacing in from the
# west edge: bands that reach the edge leave the detailed router no access
# point on the macro's first pin (DRT-0073 on cfg_inject_arm), while the
# strip left open is too narrow for any wire but a pin's own.
set m4_spacing [[$tech findLayer M4] getSpacing]
set band_start [expr {$x_low + $m4_spacing}]
set m4_rects [list [list $m4_start $y_low $x_high $y_high]]
set open {}
foreach pin $pin_boxes {
  lassign $pin px0 py0 px1 py1
  lappend open [list [expr {$py0 - $m4_spacing}] [expr {$py1 + $m4_spacing}]]
}
set bottom $y_low
foreach band [lsort -integer -index 0 $open] {
  lassign $band open_low open_high
  if {$open_low > $bottom} {
    lappend m4_rects [list $band_start $bottom $m4_start $open_low]
  }
  set bottom [expr {max($bottom, $open_high)}]
}
if {$y_high > $bottom} {
  lappend m4_rects [list $band_start $bottom $m4_start $y_high]
}

# Rewrite the obstruction section and mark the clock pin
set handle [open $bloated_lef]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS" $text]
set obs_end   [string first "\n  END\n" $text $obs_start]
set head      [string range $text 0 $obs_start]
set tail      [string range $text $obs_end end]
if {![regsub {(PIN clk\n\s+DIRECTION INPUT ;\n\s+USE )SIGNAL} $head {\1CLOCK} head]} {
  error "clock pin not found in $bloated_lef"
}
set lines [list "  OBS"]
foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M5} {
  set rects [bank_lef_obstructions $bloated_lef $layer $micron]
  if {![llength $rects]} continue
  lappend lines "    LAYER $layer ;"
  foreach rect $rects { lappend lines [bank_lef_rect $rect $micron] }
}
lappend lines "    LAYER M4 ;"
foreach rect $m4_rects { lappend lines [bank_lef_rect $rect $micron] }
lappend lines "    LAYER M6 ;"
foreach rect $m6_rects { lappend lines [bank_lef_rect $rect $micron] }

set handle [open $views/llc_bank.lef w]
puts -nonewline $handle "$head[join $lines "\n"]$tail"
close $handle
file delete $bloated_lef
puts [format "abstract: %d M6 straps open, M4 from %.3f um, %d bands between the pins" \
  [llength $straps] [expr {double($m4_start) / $micron}] [expr {[llength $m4_rects] - 1}]]
