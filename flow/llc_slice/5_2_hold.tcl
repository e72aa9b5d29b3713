# ----------------------------------------------------------------------------
# 5_2_hold.tcl  Hold repair on the global route, one mode and corner a session
# ----------------------------------------------------------------------------
# HOLD_MODE (func or shift), HOLD_CORNER (SS, FF or SS+FF), HOLD_FROM and
# HOLD_TO (stage names), HOLD_MARGIN (ps) and HOLD_DELAY_CELLS (1 frees the
# HB delay cells). The make target runs four sessions in a row: func at SS
# and FF together, func at FF alone, shift at SS, shift at FF.
#
# Why here, and why one corner a session:
# - T16 repaired FF hold at placement only (4_3_hold, +5.6 ps) and left the
#   rest to the ECO on extracted wires. Routed, the top's register tree
#   spread out (the branch to the write and fill buffers' input registers
#   came 78 ps after the register that the port budgets count from, at
#   FF), and 884 endpoints missed hold by up to 27.8 ps at FF: the ECO put
#   in 2,454 hold buffers among the south-edge pins and its reroute did
#   not converge (597 router violations, runs/llc_slice_t16.rst).
# - Shift mode was repaired at placement only (4_4_shift, +20.1 ps) and
#   missed by 84.1 ps by sign-off on T16: the scan inputs and the
#   synchronizers' bypass are timed against a reference register that the
#   routed tree moved.
# - The port budgets count from the register nearest the clock's mean
#   arrival (at_mean_arrival in the constraints). With several corners in
#   one session that register is chosen against all of them, and the
#   divided clock gets the slow latency up to its gate at FF too; sign-off
#   loads one corner at a time, and so does this stage where it can. The
#   parasitics are estimated before the constraints are read, so that the
#   reference register is chosen on the routed estimate, as sign-off
#   chooses it on extracted wires (load_parasitics.tcl).
#
# The margin stands for the move from global route to extracted wires; the
# flavour ECO (5_4_swap) then has the remainder. In shift mode at FF, T17's
# endpoints moved by -1 to -2 ps on average between registers, and 183 of
# 7,253 endpoints under 40 ps moved by more than 10 ps, most of them on
# paths from the inputs, which get 20 ps more below. T18 repaired shift
# mode at FF with 20 ps and put 4,584 cells in (T17: 2,719), most of them
# on the scan inputs of the write and fill buffers' gated slots, which T17
# met unrepaired by sign-off, and its detailed route did not converge in
# the south band where they sit; T19 repairs shift mode at FF with 12 ps.
#
# HOLD_MODE slew is a design repair at SS ahead of the hold sessions, with
# HOLD_MARGIN as the slew margin in percent. On T17's extracted wires 14
# pins missed sign-off's 320 ps at SS, 12 of them on the return chain's
# row-to-row nets, which read 1.6 to 1.8 times their global-route estimate
# (370.6 ps extracted against 206.4 ps estimated on the worst); the design
# repair's 20% margin at 5_1 left them. 45% sets the estimate's target at
# 176 ps, 320 ps over 1.8. Setup is repaired after it with 5_1's margin,
# since a stronger driver loads the stage before it.
#
# Shift mode times paths that functional mode times too (a data input is
# captured in a test cycle). The functional session at SS writes the nets
# of its paths under 60 ps of setup slack; the shift sessions, which do not
# see functional setup, leave those nets without hold buffers.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/load_parasitics.tcl
source flow/common/asap7.tcl

set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set from   $::env(HOLD_FROM)
set to     $::env(HOLD_TO)
set margin $::env(HOLD_MARGIN)
if {$mode ni {func shift slew}} { error "HOLD_MODE is func, shift or slew, not $mode" }

set ::clock_tree_built 1
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
if {$mode eq "slew" && $corner ne "SS"} { error "the slew session loads SS alone" }
set critical_file $build/5_2_func_critical_nets.txt
set corners [split $corner +]
load_corners_with_parasitics $from $corners $sdc {
  if {![grt::have_routes]} {
    error "$from.odb holds no global route"
  }
  estimate_parasitics -global_routing
}
set_dont_use $asap7_dont_use
set_propagated_clock [all_clocks]
# Clock layers as from the global route on (5_1_grt.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7

# With the slow corner loaded beside the fast one, the repair keeps the
# functional setup slack that its buffers would take. The divided clock
# then gets the slow latency up to its gate at FF too, so hold between clk
# and clk_axi is left to the next session, which loads FF alone.
if {[llength $corners] > 1} {
  if {$mode ne "func"} { error "several corners only in functional mode" }
  set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_axi]
  set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]
}

# The delay cells (HB1 to HB4) are barred by the platform's *xp* pattern.
# Freed for hold only in the sessions that see setup at SS: on the routed
# bank they served hold with about half the cells of plain buffers.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)} {
  if {"SS" ni $corners} { error "delay cells only with SS loaded" }
  foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_*] { unset_dont_use $cell }
}
# Standard-cell pins whose estimated slew is over the target of a slew
# margin (percent) at SS. The limit is the libraries' max_transition at SS,
# 320 ps, which sign-off reports for every standard-cell pin; the bank's
# pins have none.
proc slew_line {margin} {
  set limit 320.0
  set over 0
  set worst 0.0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "llc_bank"} continue
    foreach pin [get_pins -of_objects $cell] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      if {$slew > $limit * (1.0 - $margin / 100.0)} { incr over }
      if {$slew > $worst} { set worst $slew }
    }
  }
  return [list "pins_over_${margin}pct_margin" "$over, worst [format %.1f $worst] ps"]
}

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
estimate_parasitics -global_routing

set before [corner_lines $corners]
if {$mode eq "slew"} { lappend before [slew_line $margin] }
puts [join $before "\n"]

# ----------------------------------------------------------------------------
# Repair, routed incrementally
# ----------------------------------------------------------------------------
# Setup is watched in the functional session only: shift mode's 10 ns leave
# every shift path room, but a buffer on a path that both modes share
# counts against the functional period, which the next session and the
# ECO read again.
global_route -start_incremental
# With SS loaded, no hold buffer takes a functional path below 20 ps of
# setup slack: on T16's global route the first try (margin 12 ps, delay
# cells freed) cost 5.7 ps of setup at SS without it
set setup_margin [expr {"SS" in $corners && $mode eq "func" ? 20 : 0}]
if {$mode eq "slew"} {
  # The resizer leaves nets that a case constant drives: free scan_en and
  # test_mode for the repair, as repair_design_all_modes does
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $margin -cap_margin 20
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
} elseif {$mode eq "shift"} {
  if {![file exists $critical_file]} { error "no $critical_file: the functional session at SS runs first" }
  set held {}
  set block [ord::get_db_block]
  set stream [open $critical_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$critical_file: no net $name" }
    if {![$net isDoNotTouch]} { lappend held $net }
  }
  close $stream
  puts "functional nets held from hold buffers: [llength $held]"
  # Every input is repaired with 20 ps more margin than the registers. On
  # T17 the shift-mode hold slack of each endpoint moved from the global
  # route (5_2_hold) to sign-off's extracted wires by -1 to -2 ps on
  # average for paths between registers, but by -21 to -26 ps on paths
  # from the inputs (the AXI4-Lite inputs, fill_data and wr_data into the
  # input registers, the error events, the request head): the clock of
  # the register that the inputs are timed from (at_mean_arrival) moved
  # against the capturing registers' clocks on the extracted wires. T18's
  # global route read the AXI4-Lite inputs at -55.0 ps at SS before repair,
  # against -77.1 ps extracted on T17. Functional
  # mode leaves the AXI4-Lite inputs 580 ps of setup, and the functional
  # paths under 60 ps of setup slack are held above. The minimum input
  # delay is lowered by 20 ps for this session only; the database keeps no
  # constraint.
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}[at_mean_arrival clk] -min -20 $inputs
  puts "inputs with 20 ps more hold margin: [llength $inputs]"
  foreach net $held { $net setDoNotTouch 1 }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -repair_tns 100
  foreach net $held { $net setDoNotTouch 0 }
} else {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -repair_tns 100
}
pull_into_rows
detailed_placement
optimize_mirroring
global_connect
global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
check_legal
check_supplies 1

estimate_parasitics -global_routing
save_stage $to

# The nets of functional paths under 60 ps of setup slack at SS, for the
# shift sessions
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
      if {$net eq "NULL"} continue
      dict set names [$net getName] 1
    }
  }
  set stream [open $critical_file w]
  puts $stream [join [lsort [dict keys $names]] "\n"]
  close $stream
  puts "functional nets under 60 ps of setup slack: [dict size $names]"
}

set after [corner_lines $corners]
if {$mode eq "slew"} { lappend after [slew_line $margin] }
set lines [list [format "%-24s %s %s, margin %s %s" session $mode $corner $margin \
                   [expr {$mode eq "slew" ? "%" : "ps"}]]]
foreach line_before $before line_after $after {
  lappend lines [format "%-40s %s" [lindex $line_before 0] "[lindex $line_before 1] -> [lindex $line_after 1]"]
}
report_stage $to $lines

set report $build/reports/${to}_timing.txt
report_checks -path_delay min -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
