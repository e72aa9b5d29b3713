# ----------------------------------------------------------------------------
# closing.tcl  Multi-corner sessions and reports after placement
# ----------------------------------------------------------------------------
# Sourced after setup.tcl by the clock tree, route, final and view stages

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Open a saved stage with several corners, for repair after the tree: SS
# binds setup, FF hold. Without constraints, the caller reads the SDC once
# the parasitics are in, so that the port budgets' reference register is
# picked from the extracted clock latencies, as at sign-off. Clock wires are estimated on M5, where the router
# puts the tree, in place of the platform's average of all layers.
proc bank_open_corners {stage corners {constraints 1}} {
  global bank_dir platform_dir bank_srams bank_sdc
  global bank_signal_layers bank_clock_layers asap7_dont_use
  read_db $bank_dir/$stage.odb
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [asap7_libs $platform_dir $corner $bank_srams] {
      read_liberty -corner $corner $file
    }
  }
  if {$constraints} {
    bank_read_sdc $bank_sdc
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $bank_signal_layers -clock $bank_clock_layers
  set_dont_use $asap7_dont_use
}

# Setup and hold slack of one corner, in ps
proc bank_slack {corner side} {
  return [sta::worst_slack -corner $corner -$side]
}

proc bank_tns {corner side} {
  return [sta::total_negative_slack -corner $corner -$side]
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Cells, utilization and threshold flavours. Fill and tap cells are counted
# apart; buffers and inverters are counted among the cells.
proc bank_cell_lines {} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set fill 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      incr fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[regexp {^(BUF|HB|INV)} $name]} { incr buffers }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list \
    "cells            $cells, of them $buffers buffers and inverters; $taps taps, $fill fill" \
    [format "cell area        %.1f um2 with the taps" $cell_area] \
    [format "utilization      %.1f %% (cells, taps and SRAMs over the core)" \
       [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "slvt share       %.1f %% of the cells" [expr {100.0 * $slvt / $cells}]]]
}

# Clock insertion delay at each corner: the mean, least and greatest latency
# of the registers' active edges, and the mean at the SRAM clock pins
proc bank_clock_lines {corners} {
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  foreach corner $corners {
    set values {}
    dict for {pin times} $pins { lappend values [dict get $times $corner] }
    set sram {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set vertex [lindex [[get_pins "[$inst getName]/clk"] vertices] 0]
      lappend sram [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    }
    lappend lines [format "%s clock latency  registers mean %.1f ps (%.1f to %.1f, %d), SRAMs mean %.1f ps (%.1f to %.1f)" \
      $corner [expr {1e12 * [dict get $means $corner]}] \
      [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * [tcl::mathfunc::max {*}$values]}] \
      [llength $values] [expr {1e12 * [tcl::mathop::+ {*}$sram] / [llength $sram]}] \
      [expr {1e12 * [tcl::mathfunc::min {*}$sram]}] [expr {1e12 * [tcl::mathfunc::max {*}$sram]}]]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Clock tree balance
# ----------------------------------------------------------------------------
proc bank_name {text} {
  return [string map {\\ ""} $text]
}

# Mean SS latency of the register clock pins, and of each SRAM clock pin, by
# name
proc bank_sink_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set latencies {}
  dict for {pin times} $pins {
    dict set latencies [bank_name [get_full_name $pin]] [expr {1e12 * [dict get $times SS]}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    dict set latencies [bank_name [get_full_name $pin]] \
      [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]}]
  }
  return $latencies
}

# Sink pins below an instance's output, through tree buffers
proc bank_sinks_below {inst} {
  set sinks {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set load_master [$load getMaster]
      if {[regexp {^BUF} [$load_master getName]]} {
        lappend queue [[$load getFirstOutput] getNet]
      } elseif {[$load_master isSequential] || [$load_master isBlock]} {
        lappend sinks [bank_name "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc bank_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Chain of tree buffers between a clock input pin and its net, placed at the
# pin's instance for detailed placement to legalize
proc bank_delay_ahead {inst pin_name count master} {
  set block [ord::get_db_block]
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name "clkdelay_[incr ::bank_delay_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "clkdelay_[incr ::bank_delay_count]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $pin disconnect
  $pin connect $net
}
set ::bank_delay_count 0

# Leaf balance on the parasitics in force: every tree buffer that drives
# sinks and whose sinks' mean latency at SS lies more than window ps ahead of
# the latest leaf gets buffers ahead of it, one for each step ps. Returns
# report lines.
proc bank_balance_leaves {window step master} {
  set latencies [bank_sink_latencies]
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set values {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set key [bank_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $latencies $key]} { lappend values [dict get $latencies $key] }
    }
    if {[llength $values]} { lappend leaves [list $inst [bank_mean $values]] }
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set floor  [expr {$latest - $window}]
  set added 0
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst mean
    set count [expr {int(round(($floor - $mean) / $step))}]
    if {$count < 1} continue
    bank_delay_ahead $inst A $count $master
    incr added $count
    incr moved
  }
  set values [dict values $latencies]
  return [list [format "%d leaves, latest at %.1f ps; sinks from %.1f to %.1f ps at SS; %d buffers ahead of %d leaves" \
    [llength $leaves] $latest [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added $moved]]
}

# Extract the routed layout (unless spef exists already), write the SPEF and
# read it for each corner, then read the constraints on those parasitics
proc bank_extract {spef corners} {
  global platform_dir bank_sdc
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  bank_read_sdc $bank_sdc
  set_propagated_clock [all_clocks]
}
