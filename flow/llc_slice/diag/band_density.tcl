# ----------------------------------------------------------------------------
# band_density.tcl  Cell area in the south band, for judging a global route
# ----------------------------------------------------------------------------
# Diagnostic, not a stage: BAND_DB names a database. Prints, for 20 um
# squares of the band y 0 to 20 um from x 200 to 400 um and for the box
# x 278 to 300 um, y 0 to 12 um (where T18's detailed route left 1,466 of
# its 1,964 violations at the eighth pass), the standard-cell area over the
# square's area, the cell count and the count of hold buffers (the
# resizer's names hold*). Run with
#   openroad -exit -no_init flow/llc_slice/diag/band_density.tcl
source [file dirname [info script]]/../load.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(BANK_LEF)
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc band_box {x0 y0 x1 y1} {
  global block dbu
  set area 0.0
  set count 0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set bb [$inst getBBox]
    set cx [expr {([$bb xMin] + [$bb xMax]) / 2.0 / $dbu}]
    set cy [expr {([$bb yMin] + [$bb yMax]) / 2.0 / $dbu}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
    if {[string match "TAPCELL*" [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
    if {[string match hold* [$inst getName]]} { incr hold }
  }
  set box [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "x %5.1f-%5.1f y %4.1f-%4.1f  area %6.1f of %6.1f um2 (%4.1f%%)  cells %5d  hold %4d" \
          $x0 $x1 $y0 $y1 $area $box [expr {100.0 * $area / $box}] $count $hold]
}
puts "database: $::env(BAND_DB), [llength [$block getInsts]] instances"
for {set x 200} {$x < 400} {incr x 20} { band_box $x 0 [expr {$x + 20}] 20 }
band_box 278 0 300 12
