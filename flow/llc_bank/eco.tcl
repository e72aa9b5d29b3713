# ----------------------------------------------------------------------------
# eco.tcl  Clock balance and padding removal on extracted parasitics
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_2_route {SS FF} 0
# Parasitics from extract.tcl: extracting here would drop the router's
# patches from the database that this stage saves
bank_extract $bank_dir/5_2_route.spef {SS FF}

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
# Padding on failing paths
# ----------------------------------------------------------------------------
# Hold buffers on the paths that miss setup go. They were put in on
# placement parasitics, and some write data inputs carry chains of eight.
# The repair stage puts back what hold needs on the new parasitics.
set padding {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "" || $inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {[string match hold* [file tail $name]] && $name ni $padding} {
      lappend padding $name
    }
  }
}

# ----------------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------------
# The register latencies of the routed tree spread over 127 ps at SS, with
# the beat 0 capture branch late (its nets run around the port-side SRAMs).
# Leaves more than 60 ps ahead of the latest get BUFx12 in front, one each
# 24 ps, so every register lies within about 30 ps of the mean.
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

if {[llength $padding]} {
  remove_buffers {*}$padding
}
set balance_lines [bank_balance_leaves 60.0 24.0 $clock_master]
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
  global_route -congestion_report_file $bank_dir/reports/5_3_eco_congestion.rpt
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
set lines [list "hold buffers removed from failing paths  [llength $padding]" \
                "nets rerouted    $touched"]
foreach corner {SS FF} {
  lappend lines [format "%s setup wns %7.1f ps extracted before the stage, hold wns %7.1f ps" $corner \
    [dict get $before $corner setup] [dict get $before $corner hold]]
}
lappend lines "clock before the balance" {*}$clock_before {*}$balance_lines
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_3_eco.txt $lines
