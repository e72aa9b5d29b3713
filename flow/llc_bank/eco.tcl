# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on extracted parasitics, and reroute
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_2_route {SS FF}
set_propagated_clock [all_clocks]

set hold_margin 10
set spef $bank_dir/5_3_eco_before.spef

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set before {}
foreach corner {SS FF} {
  dict set before $corner setup [bank_slack $corner max]
  dict set before $corner hold  [bank_slack $corner min]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each net's pins and their places, to find the nets that the repair touches
proc bank_net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set shapes_before [bank_net_shapes]

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect

# The router keeps the wires of untouched nets and routes the rest again
set touched 0
set shapes_after [bank_net_shapes]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $shapes_after $name]} continue
  if {[dict exists $shapes_before $name]
      && [dict get $shapes_before $name] eq [dict get $shapes_after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}

if {$touched} {
  detailed_route \
    -output_drc           $bank_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
}

check_placement -verbose
bank_check_macros
bank_check_supplies

bank_save 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines [list "nets rerouted    $touched"]
foreach corner {SS FF} {
  lappend lines [format "%s setup wns %7.1f ps extracted before the repair, hold wns %7.1f ps" $corner \
    [dict get $before $corner setup] [dict get $before $corner hold]]
}
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_3_eco.txt $lines
