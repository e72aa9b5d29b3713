# ----------------------------------------------------------------------------
# eco_trim.tcl  Delay cells that cost setup, on the ECO's extracted wires
# ----------------------------------------------------------------------------
# The ECO round repairs hold on the routed stage's parasitics, where the nets
# of the cells it adds have no wire yet. On B14 it put an HB4xp67 delay cell
# halfway along the 51 um net from wr_data[27] to its input buffer: routed,
# that cell drove 13.9 fF in 230 ps at SS, setup missed by 25.9 ps, and hold
# on the same paths kept 95.3 ps at FF. This round reads the ECO's extracted
# parasitics and gives every delay or hold cell on a path that misses setup
# at SS a plain BUFx2 in its place, where the paths through it keep hold at
# FF with the margin left after the cell's own delay. Only the swapped cells
# move, and only their nets are routed again.
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
source flow/llc_bank/eco_common.tcl
set ::clock_tree_built 1
bank_open_corners 5_3_eco {SS TT FF} 0
bank_extract $bank_dir/5_3_eco.spef {SS TT FF}

set block [ord::get_db_block]
set lines [bank_figures "extracted, after the ECO"]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_4_trim_extracted_paths.txt

set hold_margin 12.0
# Replacements from the fastest to the slowest; each cell takes the fastest
# that keeps the paths through it at the hold margin at FF
set replacements {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# Cells on the failing paths: read before the next search, which frees them
set candidates {}
foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 0.0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set setup [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![string match hold* [$inst getName]]} continue
    if {[dict exists $candidates [$inst getName]]} continue
    dict set candidates [$inst getName] [list $inst $setup [$pin instance]]
  }
}

proc trim_hold {sta_inst} {
  set input [get_pins -of_objects $sta_inst -filter "direction == input"]
  return [get_property [lindex [find_timing_paths -through $input -path_delay min -corner FF] 0] slack]
}

proc trim_setup {sta_inst} {
  set input [get_pins -of_objects $sta_inst -filter "direction == input"]
  return [get_property [lindex [find_timing_paths -through $input -path_delay max -corner SS] 0] slack]
}

if {![dict size $candidates]} {
  lappend lines "no delay cell on a failing path; the ECO's database goes forward unchanged, no route run"
  bank_save 5_4_trim
  lappend lines {*}[bank_cell_lines]
  bank_report $bank_dir/reports/5_4_trim.txt $lines
  exit
}

set shapes_before  [bank_net_shapes]
set masters_before [bank_masters]
if {![grt::have_routes]} {
  error "5_3_eco holds no global route to start from"
}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Each replacement is timed on the cell's routed nets, whose wires stay
set swaps {}
dict for {name value} $candidates {
  lassign $value inst setup sta_inst
  set original [$inst getMaster]
  set hold [trim_hold $sta_inst]
  set line [format "  %s (%s): setup %.1f ps, hold at FF %.1f ps" \
    [bank_name $name] [$original getName] $setup $hold]
  set chosen ""
  foreach candidate $replacements {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set new_hold  [trim_hold $sta_inst]
    set new_setup [trim_setup $sta_inst]
    if {$new_hold >= $hold_margin && $new_setup > $setup} {
      set chosen $candidate
      append line [format "; %s: setup %.1f ps, hold %.1f ps" $candidate $new_setup $new_hold]
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $original
    lappend lines "$line; kept"
    continue
  }
  lappend swaps $inst
  lappend lines $line
}
lappend lines "delay cells swapped: [llength $swaps] of [dict size $candidates] on failing paths"
lappend lines {*}[bank_figures "after the swaps, on the routed wires"]
if {![llength $swaps]} {
  global_route -end_incremental
  lappend lines "no cell swapped; the ECO's database goes forward unchanged, no route run"
  bank_save 5_4_trim
  lappend lines {*}[bank_cell_lines]
  bank_report $bank_dir/reports/5_4_trim.txt $lines
  exit
}

# ----------------------------------------------------------------------------
# Legalize and route
# ----------------------------------------------------------------------------
# A swapped cell keeps its place but not its pin shapes, so its nets lose
# their wires whether or not the legalizer moves it
bank_legalize_new $masters_before
foreach inst $swaps {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
lappend lines {*}[bank_reroute $shapes_before 5_4_trim]

bank_save 5_4_trim
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_4_trim.txt $lines
