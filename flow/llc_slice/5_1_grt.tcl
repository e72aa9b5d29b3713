# ----------------------------------------------------------------------------
# 5_1_grt.tcl  Global route and repair of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

# Setup and hold at SS here; hold at FF once routed, in 5_4_eco
set ::clock_tree_built 1
set corners {SS}
load_corners 4_4_shift $corners
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]

# From the global route on, the clock nets between buffers take M4 to M7.
# The placement stages name M6 and M7 alone (load.tcl), which left the top's
# register tree one horizontal layer in the band: on T22's tree the global
# route overflowed M6 by 204 to 243 tracks in the band's middle (x 130 to
# 270 um, y 5 to 20 um), with no horizontal overflow of all layers
# together; with M4 to M7 for the clock, 2 remained (probes on T22's
# database, runs/llc_slice_t23.rst). The trunk keeps its rule, defined on
# M6 and M7, and runs vertically on M7 up the spine.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Zone balance on the routed estimate
# ----------------------------------------------------------------------------
# The top's registers hang on zone heads: clk_regs_head (the register tree,
# zone base), clk_row<N>_head (the registers beside bank row N) and the
# divider's clock gate (zone axi, clk_axi's registers). 4_1_cts aims each
# zone at the banks' registers (their pin plus the view's insertion) on the
# placement estimate. On T14 the zones came out 3 to 57 ps late at global
# route, and the register tree about 155 ps late once routed, most of it on
# one long branch wire that 4_1_cts now repeats. Here each zone is aimed
# again on the global route's wires, with delay buffers put in ahead of
# its head and the changed nets routed incrementally. None is taken out:
# removing a buffer once the router's routes exist crashes the router (see
# the repeater spacing below), so 4_1_cts aims the zones early enough that
# this stage only adds.
#
# Each zone's aim lies its lead ahead of the banks' registers: on T14, from
# global route to extraction, the top's row zones grew -9 to +13 ps (11 ps
# on average) and the register tree 27 ps (its branch wire aside) more than
# the bank pins did (runs/llc_slice_t14.rst, section 5). The divider zone
# sits beside the register tree's head and takes its lead.
set zone_leads {base 25.0 axi 25.0}
set row_zone_lead 10.0
proc zone_lead {zone} {
  global zone_leads row_zone_lead
  if {[dict exists $zone_leads $zone]} { return [dict get $zone_leads $zone] }
  return $row_zone_lead
}

proc zone_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$name eq "clk_regs_head"} { dict set heads base [list $inst A] }
    if {[regexp {^clk_(row[0-9]+)_head$} $name -> zone]} { dict set heads $zone [list $inst A] }
  }
  set gate [[ord::get_db_block] findInst u_clock_divider/u_gate/u_cell]
  if {$gate ne "NULL"} { dict set heads axi [list $gate CLK] }
  return $heads
}

# The zone whose head lies above a register, or "other"
proc zone_above {inst by_head} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return other }
  set net [$iterm getNet]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[dict exists $by_head [$cell getName]]} { return [dict get $by_head [$cell getName]] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return other
}

# Mean SS latency of each zone's registers, in ps
proc zone_latencies {heads} {
  set by_head {}
  dict for {zone head} $heads { dict set by_head [[lindex $head 0] getName] $zone }
  set values {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      set value [sta::time_sta_ui [lindex [dict values $corners] 0]]
      if {$clock eq "clk_axi"} {
        dict lappend values axi $value
      } else {
        dict lappend values [zone_above [sta::sta_to_db_inst [$pin instance]] $by_head] $value
      }
    }
  }
  return [dict map {zone list} $values {mean $list}]
}

# The nets from each head up to the first cell that is no delay buffer
# lose their dont_touch while the delay buffers change; returns them
proc free_head_nets {heads} {
  set freed {}
  dict for {zone head} $heads {
    lassign $head inst input
    set net [[$inst findITerm $input] getNet]
    while {$net ne "NULL"} {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend freed $net
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $freed
}

# Rounds of balance; returns report lines
proc balance_zones {label rounds} {
  global delay_master padded
  set delay_master BUFx4_ASAP7_75t_L
  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
      set padded [expr {max($padded, $index)}]
    }
  }
  set heads [zone_heads]
  set insertion [bank_insertion]
  set steps {}
  set lines {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set pins {}
    foreach bank [get_cells -filter "ref_name == llc_bank" *] {
      lappend pins [clock_pin_arrival [get_pins -of_objects $bank -filter "name == clk"]]
    }
    set target [expr {[mean $pins] + $insertion}]
    set means [zone_latencies $heads]
    set line [format "%s round %d: bank registers %.1f ps; zone (aim):" $label $round $target]
    dict for {zone value} $means {
      append line [format " %s %.1f (%.1f)" $zone $value [expr {$target - [zone_lead $zone]}]]
    }
    lappend lines $line
    puts $line
    if {$round == $rounds} break

    set changes {}
    dict for {zone head} $heads {
      if {![dict exists $means $zone]} continue
      set gap [expr {$target - [zone_lead $zone] - [dict get $means $zone]}]
      set step [expr {[dict exists $steps $zone] ? [dict get $steps $zone] : 20.0}]
      set count [expr {int(round($gap / $step))}]
      # Until a zone has measured its step, it takes one buffer at most:
      # on T16 one buffer cost 21 to 72 ps here against the 20 assumed, and
      # none comes out again
      if {![dict exists $steps $zone]} { set count [expr {min($count, 1)}] }
      if {$count != 0} { dict set changes $zone $count }
    }
    if {![dict size $changes]} break

    global_route -start_incremental
    set freed [free_head_nets $heads]
    set moved {}
    dict for {zone count} $changes {
      lassign [dict get $heads $zone] inst input
      if {$count > 0} {
        pad_ahead $inst $input $count
        dict set moved $zone $count
      } else {
        lappend lines [format "  %s is late by %.1f ps: no delay buffer is taken out here" \
          $zone [expr {[dict get $means $zone] - $target + [zone_lead $zone]}]]
      }
    }
    foreach net $freed { $net setDoNotTouch 1 }
    global_connect
    pull_into_rows
    detailed_placement
    global_route -end_incremental
    if {![dict size $moved]} break

    # Each zone learns the delay of one buffer from its first change
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set after [zone_latencies $heads]
    dict for {zone count} $moved {
      if {![dict exists $steps $zone]} {
        set change [expr {([dict get $after $zone] - [dict get $means $zone]) / $count}]
        dict set steps $zone [expr {max(8.0, $change)}]
      }
    }
    lappend lines "  delay buffers changed: $moved"
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on M2 to M7, clock nets between buffers on M6 and M7. The bank
# abstract blocks M1 to M6 over each bank, so only M7 crosses a bank. M8
# and M9 carry the grid alone.
#
# The spine flights go on the upper layers: the router gives the tenth of
# the nets with the least slack the layers of least resistance. On the
# first top's database this took the write bus from -98 to -23 ps at SS.
#
# Clock nets are routed first, so the trunk takes its tracks on its own
# rule (4_1_cts) before the buses. The router may drop the rule of a clock
# net that adds to congestion (GRT-0273); the trunk's repeater spacing rests
# on its width, so that stops the stage.
set trunk_nets {}
set other_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  } else {
    lappend other_rules "[$net getName] ([$rule getName])"
  }
}
# Only the trunk carries a rule: the tree builder's root rules beside it
# stopped the router with GRT-0228 (T11)
if {[llength $other_rules]} {
  error "nets on rules other than the trunk's: [join [lrange $other_rules 0 9] {, }]"
}
if {![llength $trunk_nets]} {
  error "no net carries the clock trunk's rule"
}
puts "clock trunk: [llength $trunk_nets] nets on their own rule"

# A quarter of the tracks of M2 and M3 is held back for the detailed
# router's pin access, less of the upper layers, which in the spine carry
# long straight bus runs. With a quarter held on every layer, the rows just
# above the base stage box overflowed on M3, M5 and M7 by one to three
# tracks a gcell (T12's placement, 1,115 edges); with 0.15 on M5 and 0.10
# on M6 and M7, 8 edges remained after five rounds (runs/llc_slice_t12.rst).
#
# M4 keeps all its tracks. The bank's pins are on M4, and within the pins'
# depth the abstract obstructs M4 everywhere but at each pin, so the gcell
# column at a bank's port edge has one M4 track a pin: the router rounds a
# reserved edge's tracks down, and a quarter held back left two tracks in a
# gcell row with three pins. T22 stopped on 14 such edges (capacity 2,
# usage 3) besides the spine's (runs/llc_slice_t23.rst). M4 runs
# horizontally and carried 23% of its tracks on T22; the spine's
# congestion is on the vertical layers.
#
# M7 keeps all its tracks too. The rows just above the base stage box
# carry the spine's buses and the clock trunk's root with its rule, and on
# T22's tree they stayed one to three vertical tracks a gcell short with
# the reserves above (M3 38, M5 20 and M7 17 tracks over after twenty
# rounds, and the router then dropped the root's rule); with M7 whole the
# same route ended without overflow within twenty rounds (probes on T22's
# database, runs/llc_slice_t23.rst). M7 has no cell pins to reach, so the
# detailed router needs no tracks of it for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/5_1_congestion.rpt
set route_log [utl::teeStringEnd]
foreach {line name} [regexp -all -inline {GRT-0273\] Disabled NDR[^:]*: (\S+)} $route_log] {
  if {$name in $trunk_nets} {
    error "the router dropped the trunk rule of $name"
  }
}

estimate_parasitics -global_routing
strengthen_clock_leaves 45

# A leaf resized on routed parasitics leaves the estimator's state
# inconsistent, and the next repair stops on it (EST-0104, T14). A placement
# estimate ahead of the routed one clears it, as in the bank's flow.
estimate_parasitics -placement
estimate_parasitics -global_routing
set balance_lines [balance_zones "route" 4]
estimate_parasitics -placement
estimate_parasitics -global_routing
set before [corner_lines $corners]
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Repeater spacing by layer
# ----------------------------------------------------------------------------
# The placement stages space the repeaters of long nets for M3, where a
# 200 um run took 147 ps once routed (spine_repeater_length). The router
# then puts the critical nets on M5 and M7, whose lower resistance wants
# longer runs: at M3's spacing each M7 run costs less than the buffer that
# ends it (RSZ-0065). Each layer's spacing is M3's, scaled by the ratio of
# the resizer's own best spacing on that layer to its best on M3, and the
# repair after each route buffers a net at the spacing of the layer that
# carries most of it.
#
# The placement stages' repeaters on nets that the router put on M5 and M7
# stay where they are: removing a buffer once the router's routes exist
# crashes the router (signal 11 in GlobalRouter::removeNet), in or out of
# an incremental route.
set spacing {}
foreach layer {M3 M5 M7} {
  set_wire_rc -signal -layer $layer
  dict set spacing $layer [expr {1e6 * [rsz::find_max_wire_length]}]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance 2.5e-03 -capacitance 0.16
set m3_best [dict get $spacing M3]
dict for {layer best} $spacing {
  dict set spacing $layer [expr {$spine_repeater_length * $best / $m3_best}]
  puts [format "repeater spacing on %s: %.0f um (resizer's best %.0f um)" \
    $layer [dict get $spacing $layer] $best]
}

# The layer that carries most of a net's guides
proc net_layer {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set best ""
  set most 0
  dict for {layer length} $lengths {
    if {$length > $most} {
      set best $layer
      set most $length
    }
  }
  return $best
}

# Design repair, one layer at a time: the nets of each layer take that
# layer's spacing with every other net held. Nets without guides (the
# repair's own) count as M3's.
proc repair_by_layer {} {
  global spacing
  set classes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set layer [net_layer $net]
    if {$layer ni {M5 M7}} { set layer M3 }
    dict lappend classes $layer $net
  }
  foreach layer {M7 M5 M3} {
    if {![dict exists $classes $layer]} continue
    set held {}
    dict for {other nets} $classes {
      if {$other ne $layer} { lappend held {*}$nets }
    }
    puts [format "repeater spacing: %d nets on %s at %.0f um" \
      [llength [dict get $classes $layer]] $layer [dict get $spacing $layer]]
    foreach net $held { $net setDoNotTouch 1 }
    repair_design_all_modes -max_wire_length [dict get $spacing $layer]
    foreach net $held { $net setDoNotTouch 0 }
  }
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# The incremental route after repair ran 13 minutes without output on the
# first database, so the repaired placement is routed again from scratch
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_by_layer
# Setup with a margin for the move from global route to extracted wires:
# on T16 setup went from +11.1 ps here to -30.2 ps extracted. The repair
# works each path below the margin, so the few control paths that set the
# figure get the effort the routed top needs.
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal

# Hold at SS here, where setup is seen too; FF follows in 5_4_eco
repair_timing -hold -hold_margin 6 -repair_tns 100
pull_into_rows
detailed_placement
global_route -congestion_iterations 100 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# The new route moves slews again: a last design repair, routed
# incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_by_layer
pull_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_slew.rpt

# The repair and the new route move the zones again
lappend balance_lines {*}[balance_zones "repaired" 3]

global_connect
check_legal
check_supplies 1
estimate_parasitics -global_routing

save_stage 5_1_grt

set after [corner_lines $corners]
set lines {}
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
lappend lines {*}$balance_lines
set bare [bare_ports]
lappend lines [format "%-24s %d %s" bare_ports [llength $bare] [lrange $bare 0 9]]
report_stage 5_1_grt $lines

set report $build/reports/5_1_grt_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_balance $build/reports/5_1_grt_clock.txt SS
report_spine_flights $build/reports/5_1_grt_spine_flights.txt
