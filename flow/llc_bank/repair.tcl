# ----------------------------------------------------------------------------
# repair.tcl  Timing repair on extracted parasitics, and reroute
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_3_eco {SS FF} 0
# Parasitics from extract.tcl: extracting here would drop the router's
# patches from the database that this stage saves
bank_extract $bank_dir/5_3_eco.spef {SS FF}

set hold_margin 10

set before {}
foreach corner {SS FF} {
  dict set before $corner setup [bank_slack $corner max]
  dict set before $corner hold  [bank_slack $corner min]
}
set clock_before [bank_clock_lines {SS FF}]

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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# Incremental global route stops on this routed database (GRT-0703: no
# segment connects to the pin position), so the touched nets lose their
# wires, global route runs whole for new guides, and the detailed router
# keeps the wires of untouched nets and routes the rest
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
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_report_file $bank_dir/reports/5_4_repair_congestion.rpt
  detailed_route \
    -output_drc           $bank_dir/reports/5_4_repair_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
}

check_placement -verbose
bank_check_macros
bank_check_supplies

bank_save 5_4_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines [list "nets rerouted    $touched"]
foreach corner {SS FF} {
  lappend lines [format "%s setup wns %7.1f ps extracted before the repair, hold wns %7.1f ps" $corner \
    [dict get $before $corner setup] [dict get $before $corner hold]]
}
lappend lines "clock before the repair" {*}$clock_before
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_4_repair.txt $lines
