# ----------------------------------------------------------------------------
# eco.tcl  Clock, slew, setup and hold ECO on extracted parasitics
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 1
bank_open_corners 5_2_route {SS TT FF} 0
# Parasitics from extract.tcl: extracting here would drop the router's
# patches from the database that this stage saves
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

proc bank_slew_count {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc bank_figures {title} {
  set lines [list $title]
  foreach corner {SS TT FF} {
    lappend lines [format "  %s setup wns %7.1f ps, tns %8.1f ps; hold wns %7.1f ps, tns %8.1f ps" $corner \
      [bank_slack $corner max] [bank_tns $corner max] [bank_slack $corner min] [bank_tns $corner min]]
  }
  return $lines
}

proc bank_find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[bank_name [$inst getName]] eq $name} { return $inst }
  }
  error "no instance $name"
}

proc bank_location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Each net's pins and their places, to find the nets that the ECO touches
proc bank_net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[bank_location [$iterm getInst]]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set port_registers [bank_port_registers]
set lines [bank_figures "extracted, before the ECO"]
lappend lines {*}[bank_port_skew_lines $port_registers]
lappend lines "  pins over the slew limit at SS: [bank_slew_count SS]"
lappend lines "  register clock pins over 60 ps at SS: [llength [bank_clock_slew_pins 60.0]]"
lappend lines {*}[bank_clock_lines {SS TT FF}]
lappend lines {*}[bank_branch_lines $port_registers]

# The routed figures go to their own report before any edit, so that they
# stand even if a later step of the ECO stops
bank_report $bank_dir/reports/5_3_eco_extracted.txt $lines
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_3_eco_extracted_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/5_3_eco_extracted_hold_paths.txt

set shapes_before [bank_net_shapes]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [bank_location $inst]]
}

# The global route is opened for changes before the first edit. Opened
# after the edits, on pins that had already moved, it stopped with GRT-0703
# (no segment connects to the pin position).
if {![grt::have_routes]} {
  error "5_2_route holds no global route to start from"
}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# The tree was balanced on the global route's clock wires, which the
# detailed route followed. What extraction still shows is mended here by
# moving port registers a level and giving far registers leaf buffers.
#
# Port registers still more than 42 ps off the mean move one tree level:
# early ones that hang on a branch net go to the nearest leaf buffer on
# it, late ones go from their leaf to the leaf's input net.
set moved_registers {}
dict for {register values} [bank_port_offsets $port_registers] {
  set offset 0.0
  foreach corner {SS FF} {
    set value [dict get $values $corner]
    if {abs($value) > 42.0 && abs($value) > abs($offset)} { set offset $value }
  }
  if {$offset == 0.0} continue
  set inst    [bank_find_inst $register]
  set clock   [$inst findITerm CLK]
  set net     [$clock getNet]
  set driver  [[$net getFirstOutput] getInst]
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
  $clock disconnect
  $clock connect $target
  lappend moved_registers [format "%s %+.1f ps to %s" $register $offset [$target getName]]
}

# A register far from its clock buffer gets a leaf buffer of its own next
# to it. One capture register of the beat 0 syndrome branch hung 40 um
# from the branch buffer of ten leaves and read 155 ps of clock slew at TT
# against 60; every other clock pin stays under 45 ps at SS.
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_buffers {}
foreach pin_slew [bank_clock_slew_pins 60.0] {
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

lappend lines "clock branches" \
  "  port registers moved one level: [llength $moved_registers]"
foreach moved $moved_registers { lappend lines "    $moved" }
lappend lines "  leaf buffers for far registers: $leaf_buffers"
lappend lines {*}[bank_port_skew_lines $port_registers]

# ----------------------------------------------------------------------------
# Padding on failing paths
# ----------------------------------------------------------------------------
# Hold buffers on paths that miss setup are left in place: removing a buffer
# once the global route is loaded crashes the router (signal 11 in
# GlobalRouter::removeNet, B9's first ECO), and the setup repair below may
# not remove buffers either, for the same reason.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew first, in both modes: the 34 pins over the limit are read and write
# data nets of 90 to 145 um behind small drivers.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
lappend lines "  pins over the slew limit at SS after repair_design: [bank_slew_count SS]"

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
lappend lines {*}[bank_figures "after the setup repair"]

# The SRAMs need 50 ps of hold on every input. The HB delay cells, which
# the platform bars, give more delay a cell than BUFx2, so fewer cells go
# into the routed layout. The margin covers flat timing, which reads hold
# inside the bank 4 to 6 ps worse, and the reroute.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12 -setup_margin 3
set_dont_use $asap7_dont_use
lappend lines {*}[bank_figures "after the hold repair"]
lappend lines {*}[bank_port_skew_lines $port_registers]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that kept their master and place are locked, so that only new and
# resized cells move and the rest keeps the place it was timed in
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [bank_location $inst]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the nets whose pins changed or moved lose their wires, and the
# global route takes new guides for them alone. Removing every wire made
# the reroute take about 75 minutes on 4 threads.
set touched {}
dict for {name pins} [bank_net_shapes] {
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} continue
  lappend touched $name
}
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unwired
}
lappend lines "nets touched by the ECO: [llength $touched]; wires removed from $unwired nets"

global_route -end_incremental -congestion_report_file $bank_dir/reports/5_3_eco_congestion.rpt

# The detailed router can stop on a pin of an untouched net that finds no
# access point next to a new cell (DRT-1231). That net loses its wires too
# and the router runs again, up to three times.
proc bank_pin_net {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[bank_name [$candidate getName]] eq [bank_name [file dirname $name]]} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm [file tail $name]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set freed {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc      $bank_dir/reports/5_3_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose         1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $pins]} {
    error "detailed route stopped: $message"
  }
  foreach {line name} $pins {
    set net [bank_pin_net $name]
    if {$net eq "NULL"} { error "DRT-1231 on $name, which is on no net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend freed [$net getName]
  }
}
lappend lines "detailed route runs: $attempt; nets freed after DRT-1231: [lsort -unique $freed]"

check_placement -verbose
bank_check_macros
bank_check_supplies

bank_save 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
lappend lines {*}[bank_cell_lines]
bank_report $bank_dir/reports/5_3_eco.txt $lines
