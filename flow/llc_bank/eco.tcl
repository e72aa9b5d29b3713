# ----------------------------------------------------------------------------
# eco.tcl  Slew, setup and hold ECO on extracted parasitics
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
source flow/llc_bank/eco_common.tcl
set ::clock_tree_built 1
bank_open_corners 5_3_clock {SS TT FF} 0
# Parasitics from extract.tcl: extracting here would drop the router's
# patches from the database that this stage saves
bank_extract $bank_dir/5_3_clock.spef {SS TT FF}

set block [ord::get_db_block]
set port_registers [bank_port_registers]
set lines [bank_figures "extracted, after the clock edits"]
lappend lines {*}[bank_port_skew_lines $port_registers]
lappend lines "  pins over the slew limit at SS: [bank_slew_count SS]"
lappend lines {*}[bank_clock_lines {SS TT FF}]
lappend lines {*}[bank_branch_lines $port_registers]
bank_report $bank_dir/reports/5_3_eco_clock_extracted.txt $lines

set shapes_before  [bank_net_shapes]
set masters_before [bank_masters]
if {![grt::have_routes]} {
  error "5_3_clock holds no global route to start from"
}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers on paths that miss setup are left in place: removing a buffer
# once the global route is loaded crashes the router (signal 11 in
# GlobalRouter::removeNet, B9's first ECO), and the setup repair may not
# remove buffers either, for the same reason.
#
# Slew first, in both modes: the pins over the limit are read and write
# data nets of 90 to 145 um behind small drivers.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
lappend lines "  pins over the slew limit at SS after repair_design: [bank_slew_count SS]"

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
lappend lines {*}[bank_figures "after the setup repair"]

# The SRAMs need 50 ps of hold on every input. The HB delay cells, which
# the platform bars, give more delay a cell than BUFx2, so fewer cells go
# into the routed layout. The margin covers flat timing, which reads hold
# inside the bank 4 to 6 ps worse, and the reroute.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12 -setup_margin 3
lappend lines {*}[bank_figures "after the hold repair"]

# The repair leaves an endpoint whose setup path misses, such as a write
# data input that still carries the port budget of the unstaged spine
# (B9: wr_data[68] at -3.1 ps at FF). A delay cell goes ahead of each such
# pin, for up to three rounds.
set delay_master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set delay_cells {}
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach corner {FF TT SS} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 5.0 \
                        -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint direction] ne "input"} continue
      dict set endpoints [get_full_name $endpoint] $endpoint
    }
  }
  if {![dict size $endpoints]} break
  dict for {name endpoint} $endpoints {
    set cell "holdeco_[llength $delay_cells]"
    insert_buffer -buffer_cell $delay_master -load_pins $endpoint \
      -buffer_name $cell -net_name "${cell}_net"
    lappend delay_cells "$cell ($name)"
  }
}
lappend lines "  delay cells ahead of endpoints the repair left: [llength $delay_cells]"
foreach cell $delay_cells { lappend lines "    $cell" }

# Output ports keep a wider hold margin. Their -min budgets ask the bank to
# hold rd_, err_ and req_ready 60 to 120 ps past the register mean, and on
# B15 the repair left rd_data[208] at its margin here, which the reroute and
# the final extraction took to -0.4 ps at FF. An output port under the
# margin below at any corner gets a delay cell ahead of its output buffer,
# for up to three rounds, where its setup at SS has room for the cell. The
# buffer keeps driving the port: on B16 the cell went between buffer and
# port, and the HB1xp67 then drove the top's unstaged err_ and req_ready
# wires (up to 573 ps of slew at the top's first repeater, T21).
set output_hold_margin 20.0
set output_setup_room  30.0
set output_cells {}
set output_skipped {}
for {set round 1} {$round <= 3} {incr round} {
  # Each port with the input pin of the buffer that drives it, read from
  # its path before the next search frees it
  set endpoints {}
  foreach corner {FF TT SS} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay min -corner $corner \
                        -slack_max $output_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      if {![$endpoint is_top_level_port]} continue
      set points [get_property $path_end points]
      set driver_input [get_property [lindex $points end-2] pin]
      set driver_output [get_property [lindex $points end-1] pin]
      dict set endpoints [get_full_name $endpoint] [list $endpoint $driver_input $driver_output]
    }
  }
  set added 0
  dict for {name value} $endpoints {
    lassign $value endpoint driver_input driver_output
    set driver [$driver_output instance]
    if {[$driver_input instance] ne $driver
        || ![string match BUF* [get_property [get_property $driver liberty_cell] name]]} {
      dict set output_skipped $name "no output buffer ahead of the port"
      continue
    }
    set setup [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner SS] 0] slack]
    if {$setup < $output_setup_room} {
      dict set output_skipped $name [format "setup %.1f ps at SS, under %.1f ps of room" $setup $output_setup_room]
      continue
    }
    set cell "holdout_[llength $output_cells]"
    insert_buffer -buffer_cell $delay_master -load_pins $driver_input \
      -buffer_name $cell -net_name "${cell}_net"
    lappend output_cells "$cell ($name, ahead of [get_full_name $driver])"
    incr added
  }
  if {!$added} break
}
set_dont_use $asap7_dont_use
lappend lines "  delay cells ahead of output ports under $output_hold_margin ps of hold: [llength $output_cells]"
foreach cell $output_cells { lappend lines "    $cell" }
dict for {name reason} $output_skipped {
  lappend lines "    $name left: $reason"
}
lappend lines {*}[bank_figures "after the delay cells"]
lappend lines {*}[bank_port_skew_lines $port_registers]

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------
bank_legalize_new $masters_before
lappend lines {*}[bank_reroute $shapes_before 5_3_eco]

bank_save 5_3_eco
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_3_eco.txt $lines
