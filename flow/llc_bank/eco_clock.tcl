# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock branch edits on the routed bank
# ----------------------------------------------------------------------------
# The edits are routed and extracted again before any timing repair: on the
# routed stage's parasitics a new or moved clock pin reads no wire at all
# (B11's first ECO saw the poison capture registers 119 ps early and padded
# 487 hold paths for it).
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
source flow/llc_bank/eco_common.tcl
set ::clock_tree_built 1
bank_open_corners 5_2_route {SS TT FF} 0
bank_extract $bank_dir/5_2_route.spef {SS TT FF}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# Register clock pins whose slew at the slowest corner exceeds a limit in ps
proc bank_clock_slew_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * [$vertex slew rise max]}]
    if {$slew > $limit} { lappend pins [list [bank_name [get_full_name $pin]] $slew] }
  }
  return $pins
}

set port_registers [bank_port_registers]
set lines [bank_figures "extracted, before the ECO"]
lappend lines {*}[bank_port_skew_lines $port_registers]
lappend lines "  pins over the slew limit at SS: [bank_slew_count SS]"
lappend lines "  register clock pins over 60 ps at SS: [llength [bank_clock_slew_pins 60.0]]"
lappend lines {*}[bank_clock_lines {SS TT FF}]
lappend lines {*}[bank_branch_lines $port_registers]

# The routed figures go to their own report before any edit, so that they
# stand even if a later step stops
bank_report $bank_dir/reports/5_3_eco_extracted.txt $lines
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_3_eco_extracted_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_3_eco_extracted_hold_paths.txt

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The tree was balanced on the global route's clock wires, which the
# detailed route followed. What extraction still shows is listed first and
# edited below: port registers more than 42 ps off the mean move one tree
# level (early ones that hang on a branch net go to the nearest leaf buffer
# on it, late ones from their leaf to the leaf's input net).
set moves {}
dict for {register values} [bank_port_offsets $port_registers] {
  set offset 0.0
  foreach corner {SS FF} {
    set value [dict get $values $corner]
    if {abs($value) > 42.0 && abs($value) > abs($offset)} { set offset $value }
  }
  if {$offset == 0.0} continue
  set inst   [bank_find_inst $register]
  set net    [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {$offset < 0} {
    set nearest ""
    set nearest_distance 1e12
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$load getMaster] getName]]} continue
      set distance [bank_distance $load $inst]
      if {$distance < $nearest_distance} {
        set nearest $load
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} continue
    set target [[$nearest getFirstOutput] getNet]
  } else {
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set target [[$driver findITerm A] getNet]
  }
  lappend moves [list $inst $target $offset]
}

# A register far from its clock buffer gets a leaf buffer of its own next
# to it. One capture register of the beat 0 syndrome branch hung 40 um
# from the branch buffer of ten leaves and read 155 ps of clock slew at TT
# against 60.
set far_registers [bank_clock_slew_pins 60.0]

# The two clock leaf buffers whose inputs break the Liberty slew limit
# (B9: 351 and 330 ps at SS against 320, at the end of the beat-1 capture
# branch's long second-level net) get no repeater here. B11 put one halfway
# out to them: the split net ran about 100 ps faster, which moved five leaves
# and 125 port registers up to 121 ps ahead of the mean. A repeater needs a
# delay that matches the old wire, measured on a routed round of its own.

set shapes_before  [bank_net_shapes]
set masters_before [bank_masters]

# With no edit the routed database goes forward as it is. B13's round found
# nothing to edit and still spent 8,626 s in a detailed route of the whole
# bank that changed no wire.
if {![llength $moves] && ![llength $far_registers]} {
  lappend lines "clock branches" "  no edit: port registers within 42 ps, no clock pin over 60 ps" \
    "  the routed database goes forward unchanged; no route run"
  bank_save 5_3_clock
  lappend lines {*}[bank_cell_lines]
  bank_report $bank_dir/reports/5_3_clock.txt $lines
  exit
}

# The global route is opened for changes before the first edit. Opened
# after the edits, on pins that had already moved, it stopped with GRT-0703
# (no segment connects to the pin position).
if {![grt::have_routes]} {
  error "5_2_route holds no global route to start from"
}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set moved {}
foreach move $moves {
  lassign $move inst target offset
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $target
  lappend moved [format "%s %+.1f ps to %s" [bank_name [$inst getName]] $offset [$target getName]]
}

set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_buffers {}
foreach pin_slew $far_registers {
  lassign $pin_slew pin_name slew
  set inst  [bank_find_inst [file dirname $pin_name]]
  set clock [$inst findITerm [file tail $pin_name]]
  set name  "clkleaf_[llength $leaf_buffers]_eco"
  set buffer [odb::dbInst_create $block $clock_master $name]
  $buffer setLocation {*}[bank_location $inst]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm Y] connect $net
  lappend leaf_buffers [format "%s (%.1f ps)" $pin_name $slew]
}

global_connect

lappend lines "clock branches" "  port registers moved one level: [llength $moved]"
foreach line $moved { lappend lines "    $line" }
lappend lines "  leaf buffers for far registers: $leaf_buffers"

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------
bank_legalize_new $masters_before
lappend lines {*}[bank_reroute $shapes_before 5_3_clock]

bank_save 5_3_clock
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_3_clock.txt $lines
