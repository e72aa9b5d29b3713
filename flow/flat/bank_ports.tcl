# ----------------------------------------------------------------------------
# bank_ports.tcl  Slack at each port of the routed bank, on its own SDC
# ----------------------------------------------------------------------------
# Runs in openroad, once a corner (BANK_CORNER), on the bank's final database
# and SPEF with the partition's SDC (BANK_PORTS_SDC, default the functional
# one), read after the parasitics as sign-off reads it. Writes BANK_PORTS_OUT:
# for each data port the worst setup and hold slack of the paths through it
# in ps. flow/flat/revise_budgets.py sets these against the flat slack of the
# same port in each placement, which gives the outside delay that the top
# really leaves the port in the terms of the partition's SDC.
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl

set corner $::env(BANK_CORNER)
set sdc    [expr {[info exists ::env(BANK_PORTS_SDC)] ? $::env(BANK_PORTS_SDC) : $bank_sdc}]
set stage  [expr {[info exists ::env(BANK_PORTS_STAGE)] ? $::env(BANK_PORTS_STAGE) : "6_final"}]

set ::clock_tree_built 1
bank_open_corners $stage [list $corner] 0
read_spef -corner $corner $bank_dir/$stage.spef
bank_read_sdc $sdc
set_propagated_clock [all_clocks]

# The slack properties come in the user's time unit, ps here
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}

set lines [list "port\tdirection\tsetup_ps\thold_ps"]
set timed 0
set ports {}
foreach object [get_ports *] { lappend ports [list [get_full_name $object] $object] }
foreach entry [lsort -index 0 $ports] {
  lassign $entry port object
  if {$port eq "clk"} continue
  set direction [get_property $object direction]
  set setup [ps [get_property $object slack_max]]
  set hold  [ps [get_property $object slack_min]]
  if {$setup ne "-"} { incr timed }
  lappend lines [format "%s\t%s\t%s\t%s" $port $direction $setup $hold]
}
if {$timed == 0} { error "bank_ports: no port is timed" }
set handle [open $::env(BANK_PORTS_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "bank_ports: $timed of [expr {[llength $lines] - 1}] ports timed at $corner"
