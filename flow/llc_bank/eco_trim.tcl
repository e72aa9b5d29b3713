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

set shapes_before  [bank_net_shapes]
set masters_before [bank_masters]
set routing 0
if {[dict size $candidates]} {
  if {![grt::have_routes]} {
    error "5_3_eco holds no global route to start from"
  }
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -start_incremental
  set routing 1
} else {
  lappend lines "no delay cell on a failing path"
}

# A delay cell that no replacement frees from the failing path may serve
# two kinds of paths at once: on B15, hold12583 sat behind wr_data[38]
# ahead of both beat captures, the beat-1 register missed setup through it
# (-7.2 ps after its swap) while the hold it gave was the beat-0 register's.
# Such a cell then takes the fastest buffer, and each endpoint behind it
# that falls under the hold margin gets a delay cell of its own ahead of its
# pin, where its setup has room; if any endpoint cannot be padded so, or
# the failing path gains nothing, every edit of that cell is undone.
set split_fast  {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set split_delay [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set split_room  30.0
set split_count 0

proc trim_hold_ends {sta_inst margin} {
  set input [get_pins -of_objects $sta_inst -filter "direction == input"]
  set ends {}
  foreach corner {FF TT SS} {
    foreach path_end [find_timing_paths -through $input -path_delay min -corner $corner \
                        -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  return [dict values $ends]
}

proc trim_end_setup {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0]
  if {$path_end eq ""} { error "no setup path to [get_full_name $pin]" }
  return [get_property $path_end slack]
}

proc trim_end_hold {pin} {
  set worst 1e9
  foreach corner {FF TT SS} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    if {$path_end eq ""} { error "no hold path to [get_full_name $pin] at $corner" }
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# A delay cell ahead of a register pin, made in the database at the
# register's place for the legalizer to move: the resizer's insert_buffer
# refuses to run once cells have been swapped under read parasitics
# (EST-0104). The new net has no parasitics until the route.
proc trim_delay_ahead {pin master} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name "holdsplit_[incr ::split_count]"
  while {[$block findInst $name] ne "NULL"} {
    set name "holdsplit_[incr ::split_count]"
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $iterm connect $output
  return $cell
}

# Takes out a delay cell that this round added: its loads go back to its
# input net
proc trim_unbuffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trim_split {inst sta_inst setup} {
  global split_fast split_delay split_room hold_margin
  set added {}
  set ok 1
  set reason ""
  # The buffer that gives the failing path the most, before any padding (a
  # larger one loads the stage ahead of it more)
  set fast ""
  foreach name $split_fast {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set slack [trim_setup $sta_inst]
    if {$fast eq "" || $slack > $fast_setup} {
      set fast $name
      set fast_setup $slack
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $fast]
  foreach end [trim_hold_ends $sta_inst $hold_margin] {
    if {[$end is_top_level_port]} {
      set ok 0; set reason "hold at port [get_full_name $end]"; break
    }
    if {[trim_end_setup $end] < $split_room} {
      set ok 0; set reason [format "no room at %s" [bank_name [get_full_name $end]]]; break
    }
    for {set count 1} {$count <= 3} {incr count} {
      lappend added [trim_delay_ahead $end $split_delay]
      if {[trim_end_hold $end] >= $hold_margin} break
    }
    if {[trim_end_hold $end] < $hold_margin || [trim_end_setup $end] < 0.0} {
      set ok 0; set reason [format "%s not padded" [bank_name [get_full_name $end]]]; break
    }
  }
  set new_setup [trim_setup $sta_inst]
  set new_hold  [trim_hold $sta_inst]
  if {$ok && ($new_setup <= $setup || $new_hold < $hold_margin)} {
    set ok 0; set reason [format "setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
  }
  if {!$ok} {
    foreach cell [lreverse $added] { trim_unbuffer $cell }
    return [list 0 "$fast: $reason" {} $fast]
  }
  return [list 1 [format "%s with %d delay cells behind it: setup %.1f ps, hold %.1f ps" \
    $fast [llength $added] $new_setup $new_hold] $added $fast]
}

# Each replacement is timed on the cell's routed nets, whose wires stay
set swaps {}
set split_cells {}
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
    set best_setup $setup
  } else {
    set best_setup $new_setup
  }
  if {$best_setup < 0.0} {
    set kept [$inst getMaster]
    lassign [trim_split $inst $sta_inst $best_setup] split_ok split_line added fast
    if {$split_ok} {
      append line "; split: $split_line"
      lappend split_cells {*}$added
      set chosen $fast
    } else {
      $inst swapMaster $kept
      append line "; no split ($split_line)"
    }
  }
  if {$chosen eq ""} {
    lappend lines "$line; kept"
    continue
  }
  lappend swaps $inst
  lappend lines $line
}
lappend lines "delay cells swapped: [llength $swaps] of [dict size $candidates] on failing paths"
lappend lines "delay cells added behind split cells: [llength $split_cells]"
lappend lines {*}[bank_figures "after the swaps, on the routed wires"]

# ----------------------------------------------------------------------------
# Threshold flavours on the paths that still miss
# ----------------------------------------------------------------------------
# What still misses setup at SS after the delay cells runs through logic,
# not through a delay cell: on B16 a register-to-SRAM path of the writer
# context into the check SRAM's write data (-7.3 ps at SS, through an
# AND4x1, AND2x4, XNOR2x1 and buffers of the L and R flavours). Each cell of
# such a path, the slowest first, takes the SL flavour of the same
# footprint, so that no wire changes and no route runs, where the paths
# through it keep the hold margin at SS, TT and FF and its worst setup path
# gains; the round stops once every endpoint has the setup margin below.
set flavour_margin 3.0
set flavour_swaps  {}

proc trim_hold_corners {sta_inst} {
  set input [get_pins -of_objects $sta_inst -filter "direction == input"]
  set worst 1e9
  foreach corner {FF TT SS} {
    set path_end [lindex [find_timing_paths -through $input -path_delay min -corner $corner] 0]
    if {$path_end eq ""} continue
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Data-path cells of a path with their delay, slowest first; registers,
# SRAMs, clock cells and delay cells are left alone
proc trim_path_cells {path_end} {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set sta_inst [$pin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      set master [[$inst getMaster] getName]
      if {![$inst isBlock] && ![string match HB* $master] && ![string match *DFF* $master]
          && ![string match SDF* $master] && ![string match ICG* $master]
          && [regexp {_(L|R)$} $master]} {
        lappend cells [list [expr {$arrival - $previous}] $inst $sta_inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

for {set round 1} {$round <= 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner SS -slack_max $flavour_margin \
                   -group_path_count 20 -endpoint_path_count 1]
  if {![llength $path_ends]} break
  # Endpoints and cells are read before the next search, which frees the
  # path ends
  set targets {}
  foreach path_end $path_ends {
    lappend targets [list [get_property $path_end endpoint] [trim_path_cells $path_end]]
  }
  set changed 0
  foreach target $targets {
    lassign $target endpoint cells
    foreach cell $cells {
      lassign $cell delay inst sta_inst
      set original [$inst getMaster]
      set target [[ord::get_db] findMaster [regsub {_(L|R)$} [$original getName] "_SL"]]
      if {$target eq "NULL"} continue
      set setup [trim_setup $sta_inst]
      set hold  [trim_hold_corners $sta_inst]
      $inst swapMaster $target
      set new_setup [trim_setup $sta_inst]
      set new_hold  [trim_hold_corners $sta_inst]
      if {$new_setup <= $setup || $new_hold < min($hold_margin, $hold)} {
        $inst swapMaster $original
        continue
      }
      lappend flavour_swaps [format "  %s: %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [bank_name [$inst getName]] [$original getName] [$target getName] $setup $new_setup $hold $new_hold]
      dict set masters_before [$inst getName] [list [$target getName] [bank_location $inst]]
      incr changed
      set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner SS] 0] slack]
      if {$slack >= $flavour_margin} break
    }
  }
  if {!$changed} break
}
lappend lines "threshold flavours changed on paths under $flavour_margin ps: [llength $flavour_swaps]"
lappend lines {*}$flavour_swaps
lappend lines {*}[bank_figures "after the flavours"]

# A flavour keeps the cell's pin shapes, so only the delay cells' swaps and
# splits need a route
if {![llength $swaps]} {
  if {$routing} { global_route -end_incremental }
  lappend lines "no delay cell swapped; no route run"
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
