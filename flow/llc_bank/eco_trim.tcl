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

# ----------------------------------------------------------------------------
# Clock gate flavours
# ----------------------------------------------------------------------------
# A write-capture gate copy whose enable misses setup stands its own delay
# and the tree below it ahead of its registers (B14: the clock pin of
# u_data/g_beat[1].u_gate/u_cell_split_3 128 ps ahead of the mean, enable
# -5.5 ps at SS). A faster flavour of the same gate (same footprint and
# pins, so no wire changes) sets up in less time but clocks its registers
# earlier, so each gate takes the flavour whose worst slack over its
# enable and its registers' data inputs is best.
# Data pins of the registers behind a clock gate, through tree buffers
set trim_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  dict set trim_data_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
proc trim_gate_registers {gate} {
  global trim_data_pins
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {[dict exists $trim_data_pins [$load getName]]} {
        lappend pins [dict get $trim_data_pins [$load getName]]
      }
    }
  }
  if {![llength $pins]} { error "no register behind clock gate [$gate getName]" }
  return $pins
}

proc trim_worst {pins} {
  set worst 1e9
  foreach path_end [find_timing_paths -to $pins -path_delay max -corner SS \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

set gate_misses {}
foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 5.0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[file tail [get_full_name $pin]] ne "ENA"} continue
  lappend gate_misses [list [sta::sta_to_db_inst [$pin instance]] $pin [$pin instance]]
}
set gate_swaps 0
foreach miss $gate_misses {
  lassign $miss gate enable sta_gate
  set original [$gate getMaster]
  set family [regsub {_(L|R|SL)$} [$original getName] ""]
  set pins [concat [list $enable] [trim_gate_registers $gate]]
  set best_master $original
  set best [trim_worst $pins]
  set line [format "  %s: %s %.1f ps" [bank_name [$gate getName]] [$original getName] $best]
  foreach flavor {L R SL} {
    set master [[ord::get_db] findMaster ${family}_$flavor]
    if {$master eq "NULL" || $master eq $original} continue
    $gate swapMaster $master
    set worst [trim_worst $pins]
    append line [format ", %s %.1f ps" [$master getName] $worst]
    if {$worst > $best} {
      set best $worst
      set best_master $master
    }
  }
  $gate swapMaster $best_master
  if {$best_master ne $original} { incr gate_swaps }
  lappend lines "$line: [$best_master getName] kept"
}
lappend lines "clock gate flavours changed: $gate_swaps of [llength $gate_misses] gates with enables under 5 ps"
lappend lines {*}[bank_figures "after the gate flavours"]

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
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
