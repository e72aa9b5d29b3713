# ----------------------------------------------------------------------------
# 5_4_eco.tcl  Repair on extracted parasitics and reroute
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/load_parasitics.tcl
source flow/common/asap7.tcl

# Setup at SS, hold at SS and FF, on the parasitics that extract.tcl wrote
# for the routed database. With both corners in one session the divided
# clock gets the slow latency up to its gate at FF too (4_2_repair.tcl), so
# hold between clk and clk_axi is left to the one-corner stages before
# routing and taken off here. The constraint files are not changed.
#
# ECO_MODE = shift (with ECO_FROM and ECO_TO) runs the same round in scan
# shift mode on a database that a functional round wrote: hold only, at SS
# and FF; shift mode has one clock, so both corners share the session.
set ::clock_tree_built 1
set corners {SS FF}
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_3_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)]   ? $::env(ECO_TO)   : "5_4_eco"}]
if {$eco_mode ni {func shift}} { error "ECO_MODE is func or shift, not $eco_mode" }
set eco_sdc [expr {$eco_mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
# The SPEF is read ahead of the constraints, so that the ports' reference
# register is chosen on the extracted wires, as sign-off chooses it
load_corners_with_parasitics $eco_from $corners $eco_sdc {
  foreach corner $corners {
    read_spef -corner $corner $build/$eco_from.spef
  }
}
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
# Clock layers as from the global route on (5_1_grt.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
if {$eco_mode eq "func"} {
  set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_axi]
  set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]
}

# No fanout count: neither Liberty nor the constraints limit fanout, and
# the count then crashes the timer
proc violation_lines {} {
  return [list \
    [format "%-24s %d" slew_violations        [sta::max_slew_violation_count]] \
    [format "%-24s %d" capacitance_violations [sta::max_capacitance_violation_count]]]
}

set before [concat [corner_lines $corners] [violation_lines]]
puts [join $before "\n"]

# A cell's footprint: its master without the threshold flavour, which
# changes no pin shape
proc footprint {inst} {
  return [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]
}

# Each net's pins, their places and footprints, to find the nets that the
# repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[footprint $inst]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set shapes_before [net_shapes]
set footprints_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set footprints_before [$inst getName] [footprint $inst]
}

# The global router takes the routed database's guides before anything
# changes, so that it follows every net that the repair touches and routes
# only those again at the end
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Clock slew is judged at TT (60 ps); 65 ps at SS leaves room for it
if {$eco_mode eq "func"} {
  strengthen_clock_leaves 65
  # The scan enable and test mode trees stay as routed: functional mode
  # holds both constant, so the resizer leaves them alone here (they were
  # repaired in every mode at global route). On T17's first two ECO runs,
  # with them freed to the repair, the detailed router stopped on the scan
  # enable pins of three flops without access (DRT-1231), and T16's on three
  # of six; no other pin of T17 stopped it. Sign-off reads their slew.
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $spine_repeater_length
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 6 -repair_tns 100
} else {
  repair_timing -hold -hold_margin 10 -repair_tns 100
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Only new and resized cells move: the rest, threshold swaps included, are
# locked around the legalizer, so that their routed wires stay valid
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $footprints_before $name]} continue
  if {[dict get $footprints_before $name] ne [footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# The cells that move keep one site clear on each side. On T17's first ECO
# the detailed router stopped on the scan enable pins of two untouched flops
# beside new buffers (DRT-1231, as on T16), and the reroute of every net
# that followed stalled at 2,605 violations in the spine.
set moving {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving $inst
  }
}
puts "eco: [llength $moving] cells to legalize, one site clear each side"
foreach inst $moving { dpl::set_padding_inst $inst 1 1 }
pull_into_rows
detailed_placement
foreach inst $moving { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
global_connect
check_supplies 1

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Only the nets whose pins changed or moved lose their wires and get new
# guides; every other net keeps its wires, which the detailed router then
# routes around.
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set touched 0
set shapes_after [net_shapes]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $shapes_after $name]} continue
  if {[dict exists $shapes_before $name]
      && [dict get $shapes_before $name] eq [dict get $shapes_after $name]} continue
  destroy_wire $net
  incr touched
}
puts "eco: $touched nets lose their wires"

global_route -end_incremental -congestion_report_file $build/reports/${eco_to}_congestion.rpt

# The detailed router can stop on a pin of an untouched net whose access
# the new cells took (DRT-1231). On T16 freeing only the named nets let the
# next run stop on another pin four times over, each run starting again from
# more violations (9,338 to 11,108). After the first stop every signal net
# loses its wires and keeps its guides, and the router runs once more.
proc run_detailed_route {} {
  global build eco_to
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter      64 \
      -output_drc           $build/reports/${eco_to}_drc.rpt \
      -drc_report_iter_step 8 \
      -verbose              1
  } message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

# Before that, up to three runs free the wires of every net on a cell within
# 2 um of each pin without access, so that the router can reach the pin
# again without rerouting the whole top.
proc free_around {pins} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name for $pin" }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  set freed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

set attempts 1
set rerouted_all 0
set rerouted_near 0
lassign [run_detailed_route] failed message text
while {$failed && $attempts <= 3} {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach pin $pins { puts "eco: $pin has no access point" }
  set freed [free_around $pins]
  incr rerouted_near $freed
  puts "eco: $freed nets near those pins lose their wires"
  incr attempts
  lassign [run_detailed_route] failed message text
}
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins { puts "eco: $pin has no access point" }
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: every signal net loses its wires ($unwired), the guides stay"
  set rerouted_all $unwired
  incr attempts
  lassign [run_detailed_route] failed message text
  if {$failed} {
    error "eco: detailed route failed again: $message"
  }
}

set violations [drt::detailed_route_num_drvs]
save_stage $eco_to

set lines [list [format "%-24s %d" nets_rerouted $touched] \
  [format "%-24s %d" nets_rerouted_near $rerouted_near] \
  [format "%-24s %d" nets_rerouted_all $rerouted_all] [format "%-24s %d" router_runs $attempts] \
  [format "%-24s %d" router_violations $violations]]
foreach line $before {
  lappend lines [format "%-40s %s" "[lindex $line 0] (extracted, before)" [lindex $line 1]]
}
report_stage $eco_to $lines
