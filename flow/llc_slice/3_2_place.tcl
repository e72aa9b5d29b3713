# ----------------------------------------------------------------------------
# 3_2_place.tcl  Repair and detailed placement of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

load_stage 3_1_gpl
set_dont_use $asap7_dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# One tie cell a load. The top row's return chain starts from a constant,
# and a single tie cell drove its 286 gates with 2 ns of slew, which
# repair_design leaves alone.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> kind]} {
    dict set ties [[$inst getMaster] getName] [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {name port} $ties {
  set library [get_name [get_property [lindex [get_lib_cells */$name] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$name/$port
}

# Port buffers on the resets, which reach the synchronizers and their test
# bypass straight from the pins. insert_buffer, since buffer_ports skips an
# input under case analysis.
foreach port {rst_n rst_axi_n} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${port}_port_buffer \
    -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]]
}

# Every other port that meets logic gets a buffer of its own (load.tcl),
# test_mode among them
buffer_bare_ports BUFx4_ASAP7_75t_R

# The spine flights run up to 700 um. On M3 a 200 um run between repeaters
# took up to 147 ps once routed; at most 100 um apart (spine_repeater_length)
# each run takes about a quarter of that.
#
# Scan shift and test mode are left free for the design repair, so that
# the scan chains' nets, the scan enable and the test mode net get their
# slew and fanout repair too (load.tcl).
estimate_parasitics -placement
repair_design_all_modes -max_wire_length $spine_repeater_length

# Buffer removal would take those repeaters off again: on the bank error
# flight it left a 330 um net unbuffered and cost 117 ps.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
pull_into_rows
detailed_placement
optimize_mirroring
check_legal

# Spine stage registers in their boxes (3_1_gpl). Legalization may push a
# register out by a few rows; one more than stage_reach um away has been
# misplaced. Repair buffers on the stages' nets take the stage's name too,
# and are free to stand anywhere along their net.
set stage_reach 10.0
foreach region [[ord::get_db_block] getRegions] {
  set bounds [lindex [$region getBoundaries] 0]
  set reach [ord::microns_to_dbu $stage_reach]
  set cells 0
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^[$region getName]\[/.\]" [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    incr cells
    set box [$inst getBBox]
    set distance [expr {max([$bounds xMin] - [$box xMin], [$box xMax] - [$bounds xMax],
                            [$bounds yMin] - [$box yMin], [$box yMax] - [$bounds yMax], 0)}]
    if {$distance > 0} { incr outside }
    if {$distance > $reach} {
      error "spine stages: [$inst getName] lies [ord::dbu_to_microns $distance] um from the box of [$region getName]"
    }
  }
  if {!$cells} {
    error "spine stages: no register of [$region getName] left"
  }
  puts "spine stages: $cells registers of [$region getName], $outside of them just outside its box"
}

global_connect
check_supplies 1

estimate_parasitics -placement
save_stage 3_2_place
report_stage 3_2_place

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
set report $build/reports/3_2_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

report_spine_flights $build/reports/3_2_spine_flights.txt

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A global route of the placed cells, kept out of the saved database. The
# make rule copies its overflow table from the log into the report. The
# tracks held back by layer and the clock nets' layers are those of 5_1_grt
# (M4 and M7 whole, clock nets on M4 to M7).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $build/reports/3_2_congestion.rpt
estimate_parasitics -global_routing
set report [open $build/reports/3_2_congestion.txt w]
puts $report [format "%-24s %.1f" wns_global_route_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %.1f" tns_global_route_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
