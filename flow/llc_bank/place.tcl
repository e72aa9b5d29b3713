# ----------------------------------------------------------------------------
# place.tcl  Repair, detailed placement and placed reports of the bank
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
bank_open 3_1_global_place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# The scan enable is held at 0 by case analysis, which keeps repair_design
# off its net: it is freed for the electrical repair alone
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

repair_timing -setup -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
bank_check_constraints
bank_check_macros
bank_check_supplies

bank_save 3_place
write_def $bank_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Cells by unit. Repair buffers named after an SRAM count as "sram pins".
set block [ord::get_db_block]
set units {}
set taps 0
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit "port and top"
  } elseif {[regexp {^u_(data_g|check_g|tag_sram)} $unit]} {
    set unit "sram pins"
  }
  dict incr units $unit
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set lines [list \
  "cells            $cells, and $taps tap cells" \
  [format "cell area        %.1f um2 with the taps" $cell_area] \
  [format "utilization      %.1f %% (cells, taps and SRAMs over the core)" \
     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "slvt share       %.1f %% of the cells" [expr {100.0 * $slvt / $cells}]] \
  [format "setup wns at SS  %.1f ps before repair, %.1f ps after" $wns_before \
     [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "setup tns at SS  %.1f ps before repair, %.1f ps after" $tns_before \
     [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
foreach unit [lsort [dict keys $units]] {
  lappend lines [format "cells in %-13s %d" $unit [dict get $units $unit]]
}

# Congestion from a global route estimate
utl::teeStringBegin
global_route -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp {Final congestion report:\n(.*?)\n\n} $route_log -> congestion]} {
  error "global route gave no congestion report"
}
lappend lines "global route estimate" {*}[split $congestion "\n"]
bank_report $bank_dir/reports/3_place.txt $lines

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 100 -format end \
  > $bank_dir/reports/3_place_endpoints.txt
