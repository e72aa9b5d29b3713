# ----------------------------------------------------------------------------
# 5_4_swap.tcl  Threshold-flavour ECO on the routed top, no wire changed
# ----------------------------------------------------------------------------
# SWAP_MODE (func or shift), SWAP_CORNERS (SS+FF or FF), SWAP_FROM and
# SWAP_TO (stage names). The functional session at SS runs before the shift
# session, which reads the nets it writes. The parasitics are always the routed stage's
# (5_3_route.spef): a cell that changes flavour keeps its footprint and pin
# shapes, so every wire stays as routed and no route runs.
#
# Why: the ECO with new cells (5_4_eco.tcl) could not be routed on T16 or
# T17. On T17 it needed 194 repair and 29 hold buffers on the extracted
# wires, and its detailed route stopped on scan enable pins without access
# (DRT-1231) three times; the reroute of every net that followed stalled at
# 2,605 violations in the spine. The routed stage itself has no violation,
# and on its extracted wires setup missed on 5 endpoints (-50.4 ps), hold at
# FF on 22 (-10.3 ps) and shift hold at FF on 5 (-8.1 ps). Here each cell
# on a failing path may take another flavour of the same cell: faster for
# setup, slower for hold, each swap kept only where the failing slack gets
# better and the other check through the cell keeps its floor.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/load_parasitics.tcl
source flow/common/asap7.tcl

set mode    $::env(SWAP_MODE)
set corners [split $::env(SWAP_CORNERS) +]
set from    $::env(SWAP_FROM)
set to      $::env(SWAP_TO)
if {$mode ni {func shift}} { error "SWAP_MODE is func or shift, not $mode" }

set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
load_corners_with_parasitics $from $corners $sdc {
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_route.spef
  }
}
set_propagated_clock [all_clocks]
# With SS loaded beside FF the divided clock gets the slow latency up to its
# gate at FF too: hold between clk and clk_axi is left to the FF session
if {$mode eq "func" && [llength $corners] > 1} {
  set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_axi]
  set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]
}

set before [corner_lines $corners]
puts [join $before "\n"]
set lines [list [format "%-24s %s %s" session $mode [join $corners +]]]

# Shift mode times data inputs too (a test cycle captures them), against the
# clock's mean register in that mode: on T17 the AXI4-Lite inputs missed
# shift hold by 74.1 ps by sign-off while functional mode gives them 580 ps
# of setup. The shift session runs last and may slow any cell but those on
# functional paths under 60 ps of setup slack at SS, whose nets the
# functional session at SS writes here.
set critical_file $build/5_4_func_critical_nets.txt
set held_nets {}
if {$mode eq "shift"} {
  if {![file exists $critical_file]} { error "no $critical_file: the functional session at SS runs first" }
  set stream [open $critical_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} { dict set held_nets $name 1 }
  }
  close $stream
  lappend lines [format "%-24s %d" functional_nets_held [dict size $held_nets]]
}

# Whether a cell drives a net of the functional paths held above
proc held_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::held_nets [$net getName]]} { return 1 }
  }
  return 0
}

# Targets and floors, in ps
set setup_target 2.0
set hold_target  3.0
set setup_floor  5.0
set hold_floor   2.0

# ----------------------------------------------------------------------------
# Cells and flavours
# ----------------------------------------------------------------------------
# Flavours from the fastest to the slowest
set speed_order {SL L R}

proc flavour_of {inst} {
  if {[regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { return $flavour }
  return ""
}

proc other_flavour {inst flavour} {
  set family [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]
  return [[ord::get_db] findMaster ${family}_$flavour]
}

# The cells of a path's data part (the points start at the launching
# register's clock pin or at the input port), as {db_inst sta_output_pin}
# pairs; sequential cells only where asked
proc data_cells {path_end {sequential 1}} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[flavour_of $inst] eq ""} continue
    if {!$sequential && [[$inst getMaster] isSequential]} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc endpoint_slack {pin side corner} {
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {![llength $ends]} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

proc through_slack {pin side corner} {
  set ends [find_timing_paths -through $pin -path_delay $side -corner $corner]
  if {![llength $ends]} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

# ----------------------------------------------------------------------------
# Setup: faster flavours (functional mode, SS)
# ----------------------------------------------------------------------------
set setup_swaps 0
if {$mode eq "func" && "SS" in $corners} {
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -corner SS -slack_max $setup_target \
                -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} break
    set changed 0
    # Read every path before the next search, which frees them
    set work {}
    foreach path_end $ends {
      lappend work [list [get_property $path_end endpoint] [data_cells $path_end]]
    }
    foreach item $work {
      lassign $item end_pin cells
      set slack [endpoint_slack $end_pin max SS]
      if {$slack >= $setup_target} continue
      foreach cell $cells {
        lassign $cell inst out_pin
        set original [$inst getMaster]
        set index [lsearch $speed_order [flavour_of $inst]]
        set hold_before [expr {"FF" in $corners ? [through_slack $out_pin min FF] : 1e6}]
        for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
          set master [other_flavour $inst [lindex $speed_order $i]]
          if {$master eq "NULL"} continue
          $inst swapMaster $master
          set new_slack [endpoint_slack $end_pin max SS]
          set new_hold [expr {"FF" in $corners ? [through_slack $out_pin min FF] : 1e6}]
          if {$new_slack > $slack + 0.05 && $new_hold >= min($hold_floor, $hold_before)} {
            set slack $new_slack
            set original $master
            incr setup_swaps
            incr changed
          } else {
            $inst swapMaster $original
          }
        }
        if {$slack >= $setup_target} break
      }
    }
    lappend lines [format "setup round %d: %d endpoints under %.1f ps, %d swaps" \
      $round [llength $ends] $setup_target $changed]
    if {!$changed} break
  }
}

# ----------------------------------------------------------------------------
# Hold: slower flavours, at each loaded corner
# ----------------------------------------------------------------------------
# A register keeps its flavour: its clock-to-output serves both modes
set hold_swaps 0
foreach corner $corners {
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} break
    set changed 0
    set work {}
    foreach path_end $ends {
      set end_pin [get_property $path_end endpoint]
      set cells [data_cells $path_end 0]
      # The capturing register last: a slower flavour of it may need less
      # hold. In functional mode with SS loaded its own outputs' setup is
      # watched like any other cell's; in shift mode, for scan data and
      # synchronizer pins only, the functional sessions that follow see it
      set end_inst [sta::sta_to_db_inst [$end_pin instance]]
      set end_name [get_property $end_pin lib_pin_name]
      set own [expr {($mode eq "func" && "SS" in $corners) || ($mode eq "shift" && $end_name ne "D")}]
      if {$mode eq "shift"} {
        set kept {}
        foreach cell $cells {
          if {![held_cell [lindex $cell 0]]} { lappend kept $cell }
        }
        set cells $kept
      }
      if {$own && $end_inst ne "NULL" && [flavour_of $end_inst] ne ""} {
        foreach output [get_pins -of_objects [$end_pin instance] -filter "direction == output"] {
          lappend cells [list $end_inst $output]
          break
        }
      }
      lappend work [list $end_pin $cells]
    }
    foreach item $work {
      lassign $item end_pin cells
      set slack [endpoint_slack $end_pin min $corner]
      if {$slack >= $hold_target} continue
      foreach cell $cells {
        lassign $cell inst out_pin
        set original [$inst getMaster]
        set index [lsearch $speed_order [flavour_of $inst]]
        set setup_before [expr {"SS" in $corners && $mode eq "func" ? [through_slack $out_pin max SS] : 1e6}]
        for {set i [expr {$index + 1}]} {$i < [llength $speed_order]} {incr i} {
          set master [other_flavour $inst [lindex $speed_order $i]]
          if {$master eq "NULL"} continue
          $inst swapMaster $master
          set new_slack [endpoint_slack $end_pin min $corner]
          set new_setup [expr {"SS" in $corners && $mode eq "func" ? [through_slack $out_pin max SS] : 1e6}]
          if {$new_slack > $slack + 0.05 && $new_setup >= min($setup_floor, $setup_before)} {
            set slack $new_slack
            set original $master
            incr hold_swaps
            incr changed
          } else {
            $inst swapMaster $original
          }
        }
        if {$slack >= $hold_target} break
      }
    }
    lappend lines [format "hold round %d at %s: %d endpoints under %.1f ps, %d swaps" \
      $round $corner [llength $ends] $hold_target $changed]
    if {!$changed} break
  }
}

# ----------------------------------------------------------------------------
# Functional paths for the shift session
# ----------------------------------------------------------------------------
if {$mode eq "func" && "SS" in $corners} {
  set names {}
  set ends [find_timing_paths -path_delay max -corner SS -slack_max 60 \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        # A port: its terminal by name
        set db_pin [[ord::get_db_block] findBTerm [get_full_name $pin]]
      }
      if {$db_pin eq "NULL" || $db_pin eq ""} { error "no database pin for [get_full_name $pin]" }
      set net [$db_pin getNet]
      if {$net ne "NULL"} { dict set names [$net getName] 1 }
    }
  }
  set stream [open $critical_file w]
  puts $stream [join [lsort [dict keys $names]] "\n"]
  close $stream
  lappend lines [format "%-24s %d" functional_nets_written [dict size $names]]
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
check_legal
save_stage $to

set after [corner_lines $corners]
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
lappend lines [format "%-24s %d" setup_swaps $setup_swaps]
lappend lines [format "%-24s %d" hold_swaps $hold_swaps]
report_stage $to $lines

set report $build/reports/${to}_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
