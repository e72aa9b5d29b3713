# ----------------------------------------------------------------------------
# route_probe.tcl  Global route of a saved stage under trial settings
# ----------------------------------------------------------------------------
# Diagnostic, not a stage: it saves nothing. Loads LLC_SLICE_BUILD's
# 4_4_shift at SS, optionally takes out the hold buffers whose fan-out
# reaches a bank input pin first (PROBE_REMOVE=1), routes globally with the
# flow's reserves except M4 (PROBE_M4) and M7 (PROBE_M7), the clock layers
# PROBE_CLOCK (empty: load.tcl's M6-M7), PROBE_CRIT percent of critical
# nets and PROBE_ITERATIONS congestion rounds, and prints the overflow of
# M3, M5, M6 and M7 by 10 x 5 um area over the gcell rows below
# PROBE_ROWS (lines "PROBE ..."). Run with the slice's environment, e.g.
#   PROBE_M4=0 PROBE_M7=0.10 PROBE_CLOCK=M4-M7 PROBE_CRIT=10 PROBE_REMOVE=1 \
#   PROBE_ITERATIONS=20 PROBE_ROWS=110 openroad -exit -no_init \
#   flow/llc_slice/diag/route_probe.tcl
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../checks.tcl
source flow/common/asap7.tcl
set ::clock_tree_built 1
load_corners 4_4_shift {SS}
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc sequential {inst} { regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName] }
proc reaches_bank {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {[sequential $inst] || $depth > 12} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" \
            && [reaches_bank [$term getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

if {$::env(PROBE_REMOVE)} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    if {[reaches_bank [[$inst findITerm Y] getNet] 0]} { lappend names [$inst getName] }
  }
  puts "PROBE removing [llength $names] hold buffers"
  foreach name $names {
    set inst [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} { error "$name drives a port" }
    foreach iterm [$output getITerms] {
      if {$iterm ne [$inst findITerm Y]} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

if {$::env(PROBE_CLOCK) ne ""} {
  set_routing_layers -signal M2-M7 -clock $::env(PROBE_CLOCK)
}
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 $::env(PROBE_M4)
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 $::env(PROBE_M7)
pin_access
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) -verbose \
  -resistance_aware -critical_nets_percentage $::env(PROBE_CRIT) \
  -congestion_report_file $build/probe_congestion.rpt

# Overflow by layer and area, from the usage the router wrote to the grid
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
foreach name {M6 M7 M5 M3} {
  set layer [[ord::get_db_tech] findLayer $name]
  set areas {}
  set total 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < min($::env(PROBE_ROWS), [llength $ys])} {incr j} {
      set over [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$over <= 0} continue
      set total [expr {$total + $over}]
      set key "[expr {int([lindex $xs $i] / 10000) * 10}] [expr {int([lindex $ys $j] / 5000) * 5}]"
      dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0) + $over}]
    }
  }
  puts "PROBE $name overflow $total"
  dict for {key value} $areas { puts "PROBE $name x,y (um) $key : $value" }
}
puts "PROBE done"
