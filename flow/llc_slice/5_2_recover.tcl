# ----------------------------------------------------------------------------
# 5_2_recover.tcl  Setup given back from the hold sessions' delay cells
# ----------------------------------------------------------------------------
# On the global route, after the hold sessions (5_2_hold.tcl), with SS and
# FF loaded in functional mode. RECOVER_FROM and RECOVER_TO name the
# databases, RECOVER_TARGET is the setup slack at SS (ps) that a path is
# brought to, RECOVER_FLOOR the hold slack (ps) that every path through a
# changed cell keeps.
#
# Why: on T26 the functional session at SS and FF put an HB4 delay cell
# (150 ps at SS) on fill_data[34], [37] and [39], whose FF hold slack on the
# global route was -3.4 to +4.0 ps. The delay cell gives about 60 ps at FF,
# and the legalizer then moved the chains' other hold buffers by up to
# 25 um among the south-edge pins, which the later sessions crowd further:
# after the hold sessions FF hold on these paths was +98 ps and SS setup
# -41 ps, 21 endpoints under 20 ps (runs/llc_slice_t27.rst). The repair
# sizes its delay cells for the slack it sees; it cannot see the moves
# that come after.
#
# How: each hold-repair delay cell (HB1 to HB4, named hold<n>) on a path
# under the target at SS is replaced by the next smaller delay cell of its
# flavour, down to a BUFx2, until the path reaches the target. A
# replacement that takes any path through the cell under the floor is
# undone, and the cell keeps the last size that held it. No cell is added
# or removed, and the cells keep their place but for the legalizer's
# moves.
#
# The floor is the functional session's 12 ps margin and the 20 ps that the
# shift sessions add on paths from the inputs (5_2_hold.tcl): this session
# cannot see shift mode, and the delay cells it changes sit on input paths
# as often as not.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/load_parasitics.tcl
source flow/common/asap7.tcl

set from   $::env(RECOVER_FROM)
set to     $::env(RECOVER_TO)
set target $::env(RECOVER_TARGET)
set floor  $::env(RECOVER_FLOOR)

set ::clock_tree_built 1
set corners {SS FF}
load_corners_with_parasitics $from $corners $::env(SDC_FUNC) {
  if {![grt::have_routes]} {
    error "$from.odb holds no global route"
  }
  estimate_parasitics -global_routing
}
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
# Clock layers as from the global route on (5_1_grt.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
# With SS loaded beside FF the divided clock gets the slow latency up to its
# gate at FF too: hold between clk and clk_axi is the FF sessions' own
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
estimate_parasitics -global_routing

set before [corner_lines $corners]
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Delay cells made smaller
# ----------------------------------------------------------------------------
proc recover_setup {floor target} {
  set order {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
  set changed 0
  set held 0
  set visited {}
  # Names first: a path end does not outlive a change of cell
  set work {}
  set ends [find_timing_paths -path_delay max -corner SS -slack_max $target \
              -group_path_count 100000 -endpoint_path_count 1]
  puts "recover: endpoints under $target ps of setup slack at SS: [llength $ends]"
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] != 1} continue
      set name [get_full_name [lindex $cells 0]]
      if {![regexp {(^|/)hold[0-9]+$} $name]} continue
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      lappend work $endpoint $name
    }
  }
  foreach {endpoint name} $work {
    set inst [get_cells $name]
    if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> size flavour]} continue
    set last $size
    foreach smaller [lrange $order [expr {[lsearch $order $size] + 1}] end] {
      replace_cell $inst [lindex [get_lib_cells */${smaller}_ASAP7_75t_$flavour] 0]
      set hold [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
      if {$hold < $floor} {
        replace_cell $inst [lindex [get_lib_cells */${last}_ASAP7_75t_$flavour] 0]
        incr held
        break
      }
      set last $smaller
      set setup [get_property [lindex [find_timing_paths -to [get_pins $endpoint] \
                                         -path_delay max -corner SS] 0] slack]
      if {$setup >= $target} break
    }
    if {$last ne $size} {
      incr changed
      puts "recover: $name $size -> $last"
    }
  }
  puts "recover: delay cells made smaller: $changed; stopped by the hold floor: $held"
  return [list $changed $held]
}

global_route -start_incremental
lassign [recover_setup $floor $target] changed held
pull_into_rows
detailed_placement
optimize_mirroring
global_connect
global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
check_legal
check_supplies 1

estimate_parasitics -global_routing
save_stage $to

set after [corner_lines $corners]
set lines [list [format "%-24s target %s ps at SS, hold floor %s ps" session $target $floor] \
                [format "%-24s %d, %d of them stopped by the floor" delay_cells_smaller $changed $held]]
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage $to $lines

set report $build/reports/${to}_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 2 -digits 1 >> $report
