# ----------------------------------------------------------------------------
# load.tcl  Libraries, database and constraints for the top stages
# ----------------------------------------------------------------------------
set build        $::env(LLC_SLICE_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     [file dirname [info script]]

set_thread_count $::env(NUM_CORES)

# Longest wire between two repeaters of a signal net, in um
set spine_repeater_length 100

# ----------------------------------------------------------------------------
# Printed output of a command
# ----------------------------------------------------------------------------
# Runs body in the caller's scope and returns what it printed. Unlike
# with_output_to_variable, an error in body is raised, not swallowed.
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    puts $text
    return -options $options $result
  }
  return $text
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Slow corner only until the tree is built: placement is judged on setup
proc read_views {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_lef     $::env(BANK_LEF)
  read_liberty $::env(BANK_LIB)
}

proc load_stage {name} {
  global build platform_dir
  read_views
  read_db $build/$name.odb

  # A constraint that matches nothing only warns: stop on it
  set messages [capture { read_sdc $::env(SDC_FUNC) }]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    error "$::env(SDC_FUNC) gives warnings"
  }
  source $platform_dir/setRC.tcl

  # Clock nets between buffers (the trunk and the tree's upper levels) route
  # on M6 and M7; the router gives the nets to registers the signal layers
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# Several corners for the stages after the tree: setup is repaired at SS and
# hold at FF. Each bank view comes by corner (BANK_LIB_SS, _TT, _FF). The
# functional constraints unless another mode's file is given.
proc load_corners {name corners {sdc ""}} {
  global build platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(BANK_LEF)
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {L R SL} {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $::env(BANK_LIB_$corner)
  }
  read_db $build/$name.odb

  if {$sdc eq ""} { set sdc $::env(SDC_FUNC) }
  set messages [capture { read_sdc $sdc }]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    error "$sdc gives warnings"
  }
  source $platform_dir/setRC.tcl

  # Clock wires at the trunk rule's figures (4_1_cts.tcl)
  set_wire_rc -clock -resistance 2.5e-03 -capacitance 0.16
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# Worst slack and total negative slack of one corner, in ps
proc corner_lines {corners} {
  set lines {}
  foreach corner $corners {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-24s %.1f" ${kind}_wns_${corner}_ps [sta::worst_slack -corner $corner -$side]]
      lappend lines [format "%-24s %.1f" ${kind}_tns_${corner}_ps [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  return $lines
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------
# A clock buffer at x y (um, centre) between two nets; the legalizer moves
# it onto the nearest free site later
proc clock_buffer {name master_name x y input_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers (delay_master) ahead of a zone's head, numbered on from
# padded
proc pad_ahead {inst input count} {
  global delay_master padded
  lassign [inst_centre $inst] x y
  for {set i 0} {$i < $count} {incr i} {
    incr padded
    set pin [$inst findITerm $input]
    set old_net [$pin getNet]
    $pin disconnect
    set new_net [clock_buffer clk_delay_$padded $delay_master $x $y $old_net]
    $pin connect $new_net
  }
}

# Delay buffers straight ahead of a zone's head come out again when the
# zone overshoots; returns how many did
proc unpad_ahead {inst input count} {
  set removed 0
  while {$removed < $count} {
    set pin [$inst findITerm $input]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set output_net [$pin getNet]
    $pin disconnect
    $pin connect [[$buffer findITerm A] getNet]
    if {[llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Design repair in every mode
# ----------------------------------------------------------------------------
# Functional mode holds scan_en and test_mode constant, and the resizer
# leaves a net that a constant drives alone. Both nets run to every bank and
# both synchronizers, so they are freed for the design repair: T14 left
# test_mode unrepaired, 471 ps of slew at its port and 666 ps at the core
# reset's test bypass at SS, against sign-off's 320 ps. The slew and
# capacitance margins cover the longer routed nets, as in the bank's flow.
proc repair_design_all_modes {args} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design -slew_margin 20 -cap_margin 20 {*}$args
  set_case_analysis 0 $ports
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every digital port and the logic. T14's
# routed top had 34 ports without one (the AXI inputs among them), whose nets
# were short enough that the repair never buffered them. A port is bare if
# its net reaches any cell but a buffer (an input) or is driven by one or
# also reaches logic (an output). Each bare port gets a buffer of its own
# beside its pin. The port keeps its net, whose name the netlist gives the
# port, and the logic moves to a new net behind the buffer: T15 moved the
# port instead, and its written netlist read each buffer as undriven and
# each output as a loop. Returns the number of ports buffered.
proc port_buffer_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_is_bare {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set buffer [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
    if {[$bterm getIoType] eq "INPUT"} {
      if {!$buffer} { return 1 }
    } elseif {[$iterm isOutputSignal]} {
      if {!$buffer} { return 1 }
    } else {
      return 1
    }
  }
  return 0
}

proc buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "clk" || ![port_is_bare $bterm]} continue
    set box [$bterm getBBox]
    set name "[string map {[ _ ] _} [$bterm getName]]_port_buffer"
    set inst [port_buffer_cell $master_name $name \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    incr count
  }
  puts "port buffers: $count bare ports buffered"
  return $count
}

# Bare ports, for the stages after the buffers went in; names them
proc bare_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] ne "clk" && [port_is_bare $bterm]} { lappend names [$bterm getName] }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Cells off the rows
# ----------------------------------------------------------------------------
# Rows exist only in the band and the spine. The resizer and the tree builder
# put buffers on the Steiner route of a net, which can cross a bank, and the
# legalizer then finds no site within its reach (DPL-0036). Each movable cell
# that is not wholly over rows moves to the nearest point of the nearest row
# area before detailed placement.
proc row_areas {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {span ranges} $spans {
    set ranges [lsort -integer -index 0 $ranges]
    lassign [lindex $ranges 0] low high
    foreach range [lrange $ranges 1 end] {
      if {[lindex $range 0] <= $high} {
        set high [expr {max($high, [lindex $range 1])}]
        continue
      }
      lappend areas [list {*}$span $low $high]
      lassign $range low high
    }
    lappend areas [list {*}$span $low $high]
  }
  return $areas
}

proc pull_into_rows {} {
  set areas [row_areas]
  set moved 0
  set farthest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width  [$box getDX]
    set height [$box getDY]
    set best {}
    foreach area $areas {
      lassign $area x_low x_high y_low y_high
      set x [expr {min(max([$box xMin], $x_low), $x_high - $width)}]
      set y [expr {min(max([$box yMin], $y_low), $y_high - $height)}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    if {$distance == 0} continue
    $inst setLocation $x $y
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "pull_into_rows: %d cells moved onto rows, farthest %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
}

# ----------------------------------------------------------------------------
# Clock latencies
# ----------------------------------------------------------------------------
# The bank's insertion delay at one corner: the middle of the earliest and
# latest register latency that its view gives as the clock pin's clock tree
# path (rising edge)
proc bank_insertion {{lib ""}} {
  if {$lib eq ""} { set lib $::env(BANK_LIB) }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\[^\"\]*\"\\s*(\[-0-9.eE\]+)\\s*\[,\"\]" $text -> value]} {
      error "$lib gives the bank's clock pin no $side clock tree path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean of the early and late arrival of a rising clock at one pin, in ps
proc clock_pin_arrival {pin {clock clk} {corner ""}} {
  sta::worst_slack_cmd max
  set pin [lindex $pin 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set corners [dict get $found $clock]
  if {$corner eq ""} { set corner [lindex [dict keys $corners] 0] }
  return [sta::time_sta_ui [dict get $corners $corner]]
}

# Lowest, highest and mean register latency of a clock, in ps; the banks'
# pins are no registers here
proc register_latency_range {clock {corner ""}} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { return {0 0 0} }
  set values {}
  dict for {pin corners} [dict get $all $clock] {
    if {$corner eq ""} { set corner [lindex [dict keys $corners] 0] }
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Bank pins, bank registers (pin plus the view's insertion delay) and the
# top's registers at one corner, into a file
proc report_clock_balance {file corner} {
  set insertion [bank_insertion $::env(BANK_LIB_$corner)]
  set pins {}
  foreach bank [get_cells -filter "ref_name == llc_bank" *] {
    lappend pins [clock_pin_arrival [get_pins -of_objects $bank -filter "name == clk"] clk $corner]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set report [open $file w]
  puts $report [format "%-28s %s" corner $corner]
  puts $report [format "%-28s %.1f to %.1f ps" "bank clock pins" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  puts $report [format "%-28s %.1f ps (insertion %.1f)" "bank registers, mean" \
    [expr {$pin_mean + $insertion}] $insertion]
  foreach clock {clk clk_axi} {
    lassign [register_latency_range $clock $corner] low high mean
    puts $report [format "%-28s %.1f to %.1f ps, mean %.1f" "top registers ($clock)" $low $high $mean]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A leaf buffer of the row groups' trees whose registers see more than limit
# ps of clock slew becomes the next stronger buffer. One leaf at the error
# registers read 68.9 ps at TT once routed, against the 60 that sign-off
# allows, and 52.9 ps at SS on the placement estimate.
proc strengthen_clock_leaves {limit} {
  set stronger {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_row*_node* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $stronger $master]
    if {$index < 0 || $index == [llength $stronger] - 1} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    set stronger_master [lindex $stronger [expr {$index + 1}]]
    replace_cell [get_cells [$inst getName]] $stronger_master
    incr changed
    puts [format "clock leaf %s: %.1f ps at its registers, now %s" [$inst getName] $worst $stronger_master]
  }
  puts "clock leaves: $changed made stronger"
}

# ----------------------------------------------------------------------------
# Spine flights
# ----------------------------------------------------------------------------
# The one-cycle flights between the spine base and each bank: issue
# register to the bank's request pins, the bank's return pins through the
# AND-OR chain, and the merge register to the bank's write-bus pins, worst
# setup slack each
proc report_spine_flights {file} {
  uplevel #0 {source $flow_dir/outline.tcl}
  set flights [open $file w]
  puts $flights [format "%-16s %-4s %-5s %10s %10s %10s" bank col row issue_ps return_ps write_ps]
  foreach bank [bank_instances] {
    lassign $bank index inst
    lassign [bank_slot $index] column row
    set name [$inst getName]
    set slacks {}

    # The database keeps the brackets of bank[0].u_bank escaped, as a pattern needs
    foreach {direction pattern} {-to req_* -through rd_* -to wr_*} {
      set pins [get_pins $name/$pattern]
      set path [lindex [find_timing_paths -path_delay max $direction $pins] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$path slack]]]}]
    }
    puts $flights [format "%-16s %-4s %-5s %10s %10s %10s" [string map {\\ ""} $name] $column $row {*}$slacks]
  }
  close $flights
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A few lines per stage for build/llc_slice/reports/
proc report_stage {name {lines {}}} {
  global build
  file mkdir $build/reports
  set report [open $build/reports/$name.txt w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts $report [format "%-24s %s" stage $name]
  puts $report [format "%-24s %d" cells $cells]
  puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
  puts $report [format "%-24s %.1f" core_area_um2 $core_area]
  puts $report [format "%-24s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[sta::network_is_linked] && [llength [all_clocks]]} {
    puts $report [format "%-24s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "%-24s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  foreach line $lines {
    puts $report $line
  }
  close $report
}
