# ----------------------------------------------------------------------------
# eco.tcl  Threshold-flavour ECO of the top's cells, judged by flat timing
# ----------------------------------------------------------------------------
# Runs in sta from the project root, one step a session, on the flat design
# that load.tcl reads (the top's netlist of the flavour ECO, 5_4_swap, with
# its routed parasitics, and every bank copy through its own netlist and
# SPEF). FLAT_ECO_STEP is one of
#   hold_list  (func FF) lists the top's cells on hold paths under 15 ps;
#   setup      (func SS) repairs setup under 2 ps with faster flavours of
#              the top's cells on each path, none from the hold list, and
#              lists the top's cells on setup paths under 30 ps;
#   hold       (func FF) repairs hold under 2 ps, none from the setup list:
#              slower flavours of the top's data cells on the path,
#              another flavour of the capturing register, and a faster
#              flavour of the buffer that drives its clock pin;
#   slew       (func SS) gives every cell that the hold step made slower
#              and that now drives a slew over 300 ps at SS the fastest
#              flavour instead.
# Each step applies the swaps of the steps before it (FLAT_ECO_DIR/
# swaps.tsv, instance and cell a line) and writes them back with its own.
# Cells inside a bank copy never change: the bank is signed off alone.
#
# Why: the top is timed against the bank's Liberty views, which give every
# port the clock arrival of the bank's mean register. T19 passed its own
# timing (setup +49.7 ps at bank 3's wr_data[180], hold +6.7 ps on bank 0's
# error events at FF), while the flat run F8 read -3.1 ps and -4.3 ps on
# the same paths: the bank registers behind those ports are clocked up to
# 23 ps away from the mean. No wire changes: each swap keeps the cell's
# footprint and pins, so the routed parasitics stay valid.
source flow/flat/load.tcl

set step $::env(FLAT_ECO_STEP)
set dir  $::env(FLAT_ECO_DIR)
if {$step ni {hold_list setup hold slew}} { error "FLAT_ECO_STEP is hold_list, setup, hold or slew, not $step" }
set expected [dict get {hold_list FF setup SS hold FF slew SS} $step]
if {$corner ne $expected || $mode ne "func"} {
  error "step $step runs in func mode at $expected, not $mode at $corner"
}

set setup_target 2.0
set hold_target  2.0
set hold_floor   2.0
set speed_order {SL L R}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc one_cell {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} { error "no single instance $name ([llength $cells] found)" }
  return $cells
}

proc one_lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} { error "no library cell $name" }
  return [lindex $cells 0]
}

proc is_top {cell} {
  global copies
  set name [get_full_name $cell]
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { return 0 }
  }
  return 1
}

proc flavour_of {cell} {
  if {[regexp {_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} { return $flavour }
  return ""
}

proc swap_to {cell flavour} {
  set family [regsub {_(L|R|SL)$} [get_property $cell ref_name] ""]
  set lib_cells [get_lib_cells -quiet */${family}_$flavour]
  if {![llength $lib_cells]} { return 0 }
  replace_cell $cell [lindex $lib_cells 0]
  dict set ::swaps [get_full_name $cell] ${family}_$flavour
  return 1
}

proc slack_to {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side]
  if {![llength $ends]} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

proc slack_through {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side]
  if {![llength $ends]} { return 1e6 }
  return [get_property [lindex $ends 0] slack]
}

# The largest slew at a cell's outputs and at every pin they drive, in ps.
# A slower flavour drives less: on T19 two error registers taken to the
# regular flavour for hold at FF drove 331 ps at SS, over the 320 ps limit.
# The hold step loads FF alone and keeps a slower flavour only while its
# slew there stays under 180 ps (or under what it was before the swap).
# Those two registers passed that guard, so their slews at SS ran more than
# 1.84 times those at FF: the slew step at SS then takes any cell that the
# hold step made slower and that drives more than 300 ps at SS to the
# fastest flavour. Sign-off judges slew at SS.
set slew_guard 180.0
set slew_limit_ss 300.0
proc load_slew {cell} {
  set worst 0.0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    set pins [list $output]
    if {[llength $net]} { set pins [concat $pins [get_pins -quiet -of_objects $net]] }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# The top's cells with a flavour on a path, as {cell output_pin} pairs
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![is_top $cell] || [flavour_of $cell] eq ""} continue
    lappend cells [list [get_full_name $cell] $pin]
  }
  return $cells
}

proc read_names {file} {
  set names {}
  if {![file exists $file]} { error "no $file: the step before has not run" }
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $stream
  return $names
}

proc write_names {file names} {
  set stream [open $file.new w]
  puts $stream [join [lsort [dict keys $names]] "\n"]
  close $stream
  file rename -force $file.new $file
}

# The top's instances on the worst path to every endpoint under a slack
proc cells_under {side slack} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $slack \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [is_top $cell]} { dict set names [get_full_name $cell] 1 }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Swaps of the steps before
# ----------------------------------------------------------------------------
set swaps {}
set netlist_flavour {}
set swaps_file $dir/swaps.tsv
if {$step ne "hold_list"} {
  if {![file exists $swaps_file]} { error "no $swaps_file: the step before has not run" }
  set stream [open $swaps_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { error "$swaps_file: unparsed line: $line" }
    lassign $line name master
    set cell [one_cell $name]
    dict set netlist_flavour $name [flavour_of $cell]
    replace_cell $cell [one_lib_cell $master]
    dict set swaps $name $master
  }
  close $stream
}
set carried [dict size $swaps]

set report [list "# Flat ECO, step $step, func $corner (flow/flat/eco.tcl)"]
lappend report "swaps carried in: $carried"
foreach side {max min} kind {setup hold} {
  lappend report [format "%s WNS before: %.2f ps" $kind [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
set made 0
if {$step eq "hold_list"} {
  set held [cells_under min 15]
  write_names $dir/hold_cells.txt $held
  lappend report "top instances on hold paths under 15 ps: [dict size $held]"
} elseif {$step eq "setup"} {
  set held [read_names $dir/hold_cells.txt]
  for {set round 1} {$round <= 4} {incr round} {
    set work {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_target \
                        -group_path_count 500 -endpoint_path_count 1] {
      lappend work [list [get_property $path_end endpoint] [path_cells $path_end]]
    }
    if {![llength $work]} break
    set changed 0
    foreach item $work {
      lassign $item end_pin cells
      set slack [slack_to $end_pin max]
      foreach pair $cells {
        if {$slack >= $setup_target} break
        lassign $pair name out_pin
        if {[dict exists $held $name]} continue
        set cell [one_cell $name]
        set index [lsearch $speed_order [flavour_of $cell]]
        for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
          set original [get_property $cell ref_name]
          set before_swaps $swaps
          if {![swap_to $cell [lindex $speed_order $i]]} continue
          set new_slack [slack_to $end_pin max]
          if {$new_slack > $slack + 0.05} {
            set slack $new_slack
            incr changed
          } else {
            replace_cell $cell [one_lib_cell $original]
            set swaps $before_swaps
          }
        }
      }
    }
    incr made $changed
    lappend report "setup round $round: [llength $work] endpoints under $setup_target ps, $changed swaps"
    if {!$changed} break
  }
  set critical [cells_under max 30]
  write_names $dir/setup_cells.txt $critical
  lappend report "top instances on setup paths under 30 ps: [dict size $critical]"
} elseif {$step eq "slew"} {
  dict for {name master} $swaps {
    set cell [one_cell $name]
    set now [lsearch $speed_order [flavour_of $cell]]
    set before [lsearch $speed_order [dict get $netlist_flavour $name]]
    if {$now <= $before} continue
    set slew [load_slew $cell]
    if {$slew <= $slew_limit_ss} continue
    swap_to $cell [lindex $speed_order 0]
    incr made
    lappend report [format "%s: %s drove %.1f ps at SS, now %s (%.1f ps)" $name $master $slew \
                      [get_property $cell ref_name] [load_slew $cell]]
  }
} else {
  set critical [read_names $dir/setup_cells.txt]
  for {set round 1} {$round <= 4} {incr round} {
    set work {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                        -group_path_count 500 -endpoint_path_count 1] {
      set end_pin [get_property $path_end endpoint]
      set cells [path_cells $path_end]
      # The launching register keeps its flavour
      set start_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
      if {[llength $start_cell]} {
        set start_name [get_full_name $start_cell]
        set kept {}
        foreach pair $cells {
          if {[lindex $pair 0] ne $start_name} { lappend kept $pair }
        }
        set cells $kept
      }
      lappend work [list $end_pin $cells]
    }
    if {![llength $work]} break
    set changed 0
    foreach item $work {
      lassign $item end_pin cells
      set slack [slack_to $end_pin min]
      if {$slack >= $hold_target} continue
      # Slower data cells
      foreach pair $cells {
        if {$slack >= $hold_target} break
        lassign $pair name out_pin
        if {[dict exists $critical $name]} continue
        set cell [one_cell $name]
        set index [lsearch $speed_order [flavour_of $cell]]
        for {set i [expr {$index + 1}]} {$i < [llength $speed_order]} {incr i} {
          set original [get_property $cell ref_name]
          set before_swaps $swaps
          set slew_before [load_slew $cell]
          if {![swap_to $cell [lindex $speed_order $i]]} continue
          set new_slack [slack_to $end_pin min]
          if {$new_slack > $slack + 0.05 && [load_slew $cell] <= max($slew_guard, $slew_before)} {
            set slack $new_slack
            incr changed
          } else {
            replace_cell $cell [one_lib_cell $original]
            set swaps $before_swaps
          }
        }
      }
      set end_cell [get_cells -of_objects $end_pin]
      if {$slack < $hold_target && [is_top $end_cell] && [flavour_of $end_cell] ne ""
          && ![dict exists $critical [get_full_name $end_cell]]} {
        # Another flavour of the capturing register, the best one; the
        # paths it launches keep the floor
        set outputs [get_pins -of_objects $end_cell -filter "direction == output"]
        set original [get_property $end_cell ref_name]
        set best_slack $slack
        set best $original
        set slew_before [load_slew $end_cell]
        foreach flavour $speed_order {
          if {$flavour eq [flavour_of $end_cell]} continue
          set before_swaps $swaps
          if {![swap_to $end_cell $flavour]} continue
          set new_slack [slack_to $end_pin min]
          set floor_ok 1
          foreach output $outputs {
            if {[slack_through $output min] < $hold_floor} { set floor_ok 0 }
          }
          if {$new_slack > $best_slack + 0.05 && $floor_ok && [load_slew $end_cell] <= max($slew_guard, $slew_before)} {
            set best_slack $new_slack
            set best [get_property $end_cell ref_name]
          }
          replace_cell $end_cell [one_lib_cell $original]
          set swaps $before_swaps
        }
        if {$best ne $original} {
          replace_cell $end_cell [one_lib_cell $best]
          dict set swaps [get_full_name $end_cell] $best
          set slack $best_slack
          incr changed
        }
      }
      if {$slack < $hold_target && [is_top $end_cell]} {
        # A faster flavour of the clock buffer that drives the capturing
        # register, where none of its registers is on a setup path under 30
        # ps and every path they launch keeps the hold floor
        foreach clock_pin [get_pins -quiet -of_objects $end_cell] {
          if {[get_property $clock_pin lib_pin_name] ne "CLK"} continue
          set net [get_nets -quiet -of_objects $clock_pin]
          if {![llength $net]} continue
          set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {[llength $drivers] != 1} continue
          set buffer [get_cells -of_objects $drivers]
          if {![is_top $buffer] || [flavour_of $buffer] eq ""} continue
          set sinks {}
          set clear 1
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set sink [get_cells -of_objects $load]
            if {[dict exists $critical [get_full_name $sink]]} { set clear 0 }
            lappend sinks $sink
          }
          if {!$clear} continue
          set index [lsearch $speed_order [flavour_of $buffer]]
          for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
            set original [get_property $buffer ref_name]
            set before_swaps $swaps
            if {![swap_to $buffer [lindex $speed_order $i]]} continue
            set new_slack [slack_to $end_pin min]
            set floor_ok 1
            foreach sink $sinks {
              foreach output [get_pins -quiet -of_objects $sink -filter "direction == output"] {
                if {[slack_through $output min] < $hold_floor} { set floor_ok 0 }
              }
            }
            if {$new_slack > $slack + 0.05 && $floor_ok} {
              set slack $new_slack
              incr changed
            } else {
              replace_cell $buffer [one_lib_cell $original]
              set swaps $before_swaps
            }
          }
        }
      }
    }
    incr made $changed
    lappend report "hold round $round: [llength $work] endpoints under $hold_target ps, $changed swaps"
    if {!$changed} break
  }
}

# ----------------------------------------------------------------------------
# Swaps out
# ----------------------------------------------------------------------------
set stream [open $swaps_file.new w]
dict for {name master} $swaps { puts $stream [list $name $master] }
close $stream
file rename -force $swaps_file.new $swaps_file

foreach side {max min} kind {setup hold} {
  lappend report [format "%s WNS after: %.2f ps" $kind [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
lappend report "swaps made: $made, swaps in all: [dict size $swaps]"
set stream [open $dir/$step.txt w]
puts $stream [join $report "\n"]
close $stream
puts [join $report "\n"]
