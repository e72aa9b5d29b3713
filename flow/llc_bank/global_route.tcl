# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its parasitics
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 4_cts {SS FF}
set_propagated_clock [all_clocks]

# Hold is repaired here and nowhere else. The margin covers the change to
# extracted parasitics and flat timing at the slice, where hold inside a
# block reads 4 to 6 ps worse than alone.
set hold_margin 15
set congestion  $bank_dir/reports/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A quarter of each layer's tracks is held back for the detailed router.
# Overflow stops the stage.
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
utl::teeStringBegin
global_route -congestion_report_file $congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp {Final congestion report:\n(.*?)\n\n} $route_log -> first_congestion]} {
  error "global route gave no congestion report"
}
estimate_parasitics -global_routing

# The port budgets' reference register is picked again on the routed clock
# wires, as sign-off picks it on extracted ones
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]

set port_registers [bank_port_registers]
set tree_routed [bank_branch_lines $port_registers {SS FF}]
lappend tree_routed {*}[bank_port_skew_lines $port_registers {SS FF}]

# ----------------------------------------------------------------------------
# Tree balance on the routed clock wires
# ----------------------------------------------------------------------------
# The placement estimate cannot see where the router detours: the beat
# channels between the data SRAMs are full of capture and syndrome logic and
# the SRAMs' pin connections, and the router took short clock nets there
# round the next SRAM column (on B8's trial a 35 um leaf net ran 57.8 ps
# instead of 6.6 ps). The write-capture branches then came out up to 96 ps
# behind the register mean, and hold repair padded the port inputs against
# them. The tree is therefore balanced again here, on the global route's
# parasitics and before any repair: the aim is the latency that 97 % of the
# registers reach, and earlier branches and leaves get tree buffers ahead
# of them, in rounds routed incrementally.
set balance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
bank_balance_aims
set routed_aim [bank_latency_share 0.97]
set routed_balance {}
foreach round {1 2 3} {
  global_route -start_incremental
  set line [bank_balance_tree $routed_aim 24.0 $balance_master 0]
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  lappend routed_balance [format "aim %.1f ps: %s" $routed_aim $line]
  puts [lindex $routed_balance end]
}
# The balance's own edits leave nets marked for new parasitics, which the
# resizer refuses (EST-0104, inconsistent parasitics state); a placement
# estimate clears the marks, and the routed estimate follows. A route from
# scratch would clear them too, but it takes other detours: on B9's first
# trial it brought the spread from 55.1 back to 143.9 ps. The balanced
# clock routes are therefore kept from here to the detailed route, and every
# later change is routed incrementally.
estimate_parasitics -placement
estimate_parasitics -global_routing
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]
set port_registers [bank_port_registers]
set tree_balanced [bank_branch_lines $port_registers {SS FF}]
lappend tree_balanced {*}[bank_port_skew_lines $port_registers {SS FF}]
puts [join $tree_balanced "\n"]

set before {}
foreach corner {SS FF} {
  dict set before $corner setup [bank_slack $corner max]
  dict set before $corner hold  [bank_slack $corner min]
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# Setup once more on the hold buffers' routes. On B13 and B14 the setup
# repair ended at -1.1 ps and the hold buffers, their legalization and
# route took it to -48.9 ps: a BUFx2 hold buffer came to drive the 26 fF
# wire from a write data input to its beat-0 capture register (154 ps).
# The hold buffers stay, so no buffer is removed.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# The hold buffers and their incremental route leave long nets over the
# slew limit (18 at SS on an earlier bank, up to 660 ps), which are
# repaired once more. The detailed route then follows this stage's global
# route as it stands: a route from scratch in the next stage (which cannot
# route incrementally from a database, GRT-0228 after GRT-0304) would take
# other detours and undo the tree's balance.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
bank_check_constraints
bank_check_macros
bank_check_supplies

bank_save 5_1_global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines {}
foreach corner {SS FF} {
  lappend lines [format "%s setup wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" $corner \
    [dict get $before $corner setup] [bank_slack $corner max] [bank_tns $corner max]]
  lappend lines [format "%s hold  wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" $corner \
    [dict get $before $corner hold] [bank_slack $corner min] [bank_tns $corner min]]
}
lappend lines {*}[bank_clock_lines {SS FF}]
lappend lines {*}[bank_cell_lines]
lappend lines "clock tree on the routed wires, before the balance" {*}$tree_routed
lappend lines "balance on the routed wires" {*}$routed_balance
lappend lines "clock tree on the routed wires, after the balance" {*}$tree_balanced
lappend lines "clock tree after repair" {*}[bank_branch_lines $port_registers {SS FF}]
lappend lines {*}[bank_port_skew_lines $port_registers {SS FF}]

lappend lines "global route before repair" {*}[split $first_congestion "\n"]
if {[regexp {Final congestion report:\n(.*?)\n\n} $route_log -> congestion_table]} {
  lappend lines "global route after repair" {*}[split $congestion_table "\n"]
}
bank_report $bank_dir/reports/5_1_global_route.txt $lines

report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_1_global_route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_1_global_route_hold_paths.txt
