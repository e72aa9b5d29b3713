# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced by the global placement stage of each level, after scan_swap.tcl
# has made every flop but the reset synchronizers a scan flop. The level's
# scan flops are shared out between its chains by place, each chain is
# ordered as a serpentine between its own two pins, and the chain order is
# written for the shift simulation and the floorplan checker.

# Repeater at each scan pin, as buffer_ports places at the other ports
set ::scan_buffer_master BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Netlist procedures
# ----------------------------------------------------------------------------
proc scan_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_is_tie {inst} {
  return [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc scan_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Remove a tie cell or repeater that drives nothing any more, then its
# drivers in turn, back to the first cell that still has a load
proc scan_sweep {inst} {
  while {$inst ne "NULL" && ([scan_is_tie $inst] || [scan_is_repeater $inst])} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} return
      $output disconnect
      odb::dbNet_destroy $net
    }
    set input_net [scan_input_net $inst]
    odb::dbInst_destroy $inst
    set inst NULL
    if {$input_net ne "NULL" && [llength [scan_loads $input_net]] == 0
        && [llength [$input_net getBTerms]] == 0} {
      set driver [scan_driver $input_net]
      if {$driver ne "NULL"} { set inst [$driver getInst] }
    }
  }
}

# A port's pin centre, in database units
proc scan_pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new repeater at a pin, held inside the core; detailed placement
# legalizes it later
proc scan_add_buffer {name point} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  set core   [$block getCoreArea]
  set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Chain regions
# ----------------------------------------------------------------------------
# Flops are shared out by recursive bisection. Each cut splits the chains in
# two along the axis on which their pins spread, and the flops along the same
# axis in proportion, so each chain gets an equal share nearest its pins.
# Where the pins stand together the cut follows the flops' longer side.
# Chains are {index x y} with the midpoint of their pins; flops {inst x y}.
proc scan_regions {chains flops} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0 0] $flops]
  }
  set spread {}
  foreach {group axis} [list $chains 1 $chains 2 $flops 1 $flops 2] {
    set values [lmap item $group {lindex $item $axis}]
    lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  lassign $spread chain_x chain_y flop_x flop_y
  if {max($chain_x, $chain_y) > 0.1 * max($flop_x, $flop_y)} {
    set axis [expr {$chain_x >= $chain_y ? 1 : 2}]
  } else {
    set axis [expr {$flop_x >= $flop_y ? 1 : 2}]
  }
  set other [expr {3 - $axis}]

  set chains [lsort -integer -index 0 $chains]
  set chains [lsort -real -index $axis $chains]
  set flops  [lsort -real -index $other $flops]
  set flops  [lsort -real -index $axis $flops]
  set lower  [expr {[llength $chains] / 2}]
  set cut    [expr {int(round(double([llength $flops]) * $lower / [llength $chains]))}]
  return [concat \
    [scan_regions [lrange $chains 0 $lower-1] [lrange $flops 0 $cut-1]] \
    [scan_regions [lrange $chains $lower end] [lrange $flops $cut end]]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc scan_length {points} {
  set length 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $point 1] - [lindex $previous 1])
                               + abs([lindex $point 2] - [lindex $previous 2])}]
    set previous $point
  }
  return $length
}

# Serpentine through the region from the scan input pin to the scan output
# pin. Stripe direction, stripe count and starting corner are tried in turn
# and the shortest wire, pin hops included, is kept.
proc scan_serpentine {flops in_point out_point} {
  set start  [list in {*}$in_point]
  set finish [list out {*}$out_point]
  set best_length Inf
  set best_order  {}
  set count [llength $flops]
  foreach axis {1 2} {
    set other  [expr {3 - $axis}]
    set values [lmap flop $flops {lindex $flop $other}]
    set low    [tcl::mathfunc::min {*}$values]
    set height [expr {[tcl::mathfunc::max {*}$values] - $low + 1.0}]
    for {set stripes 1} {$stripes <= min(32, $count)} {incr stripes} {
      foreach from_low {1 0} {
        foreach forward {1 0} {
          set keyed {}
          foreach flop $flops {
            set stripe [expr {min($stripes - 1, int(([lindex $flop $other] - $low) * $stripes / $height))}]
            set rank   [expr {$from_low ? $stripe : $stripes - 1 - $stripe}]
            set along  [lindex $flop $axis]
            if {($rank % 2 == 0) != $forward} { set along [expr {-$along}] }
            lappend keyed [list [expr {$rank * 1.0e8 + $along}] $flop]
          }
          set order  [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
          set length [scan_length [list $start {*}$order $finish]]
          if {$length < $best_length} {
            set best_length $length
            set best_order  $order
          }
        }
      }
    }
  }
  return [list $best_order $best_length]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Scan input: the port drives a buffer at its pin, whose output feeds the
# first flop
proc scan_connect_input {port_name first_flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $port_name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  if {[llength [scan_loads $net]]} {
    error "scan_stitch: $port_name already has loads"
  }
  set index  [regsub -all {[^0-9]} $port_name ""]
  set buffer [scan_add_buffer scan_in_buffer_$index [scan_pin_point $bterm]]
  set output [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set si [$first_flop findITerm SI]
  $si disconnect
  $si connect $output
}

# Scan output: the tie that held the port low goes, and a buffer at the pin
# carries the last flop's output. The old driver must trace back through
# repeaters to a tie cell, or the port is no spare scan output.
proc scan_connect_output {port_name last_flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $port_name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "scan_stitch: $port_name has no net" }

  set driver [scan_driver $net]
  set source $driver
  while {$source ne "NULL" && [scan_is_repeater [$source getInst]]} {
    set source [scan_driver [scan_input_net [$source getInst]]]
  }
  if {$source eq "NULL" || ![scan_is_tie [$source getInst]]} {
    error "scan_stitch: $port_name is not tied off, so it is no spare scan output"
  }

  # A tie net shared by several ports keeps the others, and goes with the
  # last of them
  if {[llength [$net getBTerms]] > 1} {
    $bterm disconnect
    if {[$net getName] eq $port_name} {
      $net rename "[$net getName]_tie"
    }
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  } else {
    $driver disconnect
  }
  set old_net [$driver getNet]
  if {$old_net eq "NULL"
      || ([llength [scan_loads $old_net]] == 0 && [llength [$old_net getBTerms]] == 0)} {
    scan_sweep [$driver getInst]
  }

  set index  [regsub -all {[^0-9]} $port_name ""]
  set buffer [scan_add_buffer scan_out_buffer_$index [scan_pin_point $bterm]]
  [$buffer findITerm A] connect [[$last_flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chains first to first+count-1 run from scan_in[c] to scan_out[c]. Every
# scan flop of the level goes on exactly one of them.
proc scan_stitch {first count file {max_length 250}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Scan flops and their places
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master]} {
      error "scan_stitch: [$inst getName] is still a plain flop ($master)"
    }
    if {![regexp {^SDF[HL]x} $master]} continue
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set total [llength $flops]
  if {$total > $count * $max_length} {
    error "scan_stitch: $total flops do not fit $count chains of $max_length"
  }
  if {$total < $count} {
    error "scan_stitch: $total flops for $count chains"
  }

  # Pins of each chain
  set chains {}
  set pins {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set in_point  [scan_pin_point [$block findBTerm "scan_in\[$chain\]"]]
    set out_point [scan_pin_point [$block findBTerm "scan_out\[$chain\]"]]
    dict set pins $chain [list $in_point $out_point]
    lappend chains [list $chain \
      [expr {([lindex $in_point 0] + [lindex $out_point 0]) / 2.0}] \
      [expr {([lindex $in_point 1] + [lindex $out_point 1]) / 2.0}]]
  }

  # Regions and order
  set old_inputs {}
  set handle [open $file w]
  puts $handle "# [file tail $file]  Scan chain order of [$block getName], written by scan_stitch.tcl"
  puts $handle "# chain  position  instance  inverting"
  puts $handle "# Chain c runs from scan_in\[c\] (position 0) to scan_out\[c\]."
  set lengths {}
  foreach {chain region} [scan_regions $chains $flops] {
    lassign [dict get $pins $chain] in_point out_point
    lassign [scan_serpentine $region $in_point $out_point] order wire
    set insts [lmap flop $order {lindex $flop 0}]
    if {[llength $insts] > $max_length} {
      error "scan_stitch: chain $chain has [llength $insts] flops"
    }

    # Stitch: scan input of each flop from the output of the one before
    set previous NULL
    foreach inst $insts {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { lappend old_inputs [$si getNet] }
      if {$previous ne "NULL"} {
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
      }
      set previous $inst
    }
    scan_connect_input  "scan_in\[$chain\]"  [lindex $insts 0]
    scan_connect_output "scan_out\[$chain\]" [lindex $insts end]

    set position 0
    foreach inst $insts {
      set polarity [expr {[$inst findITerm QN] ne "NULL" ? "inverting" : "plain"}]
      puts $handle [format "%-4d %-4d %s %s" $chain $position [$inst getName] $polarity]
      incr position
    }
    lappend lengths [list $chain [llength $insts] [expr {$wire / $micron}]]
  }
  close $handle

  # Repeaters that only fed the temporary scan inputs
  foreach net [lsort -unique $old_inputs] {
    if {[llength [scan_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [scan_driver $net]
      if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
        scan_sweep [$driver getInst]
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Summary
  # ----------------------------------------------------------------------------
  set sizes [lmap item $lengths {lindex $item 1}]
  set wires [lmap item $lengths {lindex $item 2}]
  foreach item [lsort -integer -index 0 $lengths] {
    puts [format "scan_stitch: chain %3d  %4d flops  %7.1f um" {*}$item]
  }
  puts [format "scan_stitch: %d flops in %d chains of %d to %d, %.0f um of scan wire" \
    $total $count [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [tcl::mathop::+ {*}$wires]]
  return $total
}

# ----------------------------------------------------------------------------
# Chains of hardened blocks
# ----------------------------------------------------------------------------
# Each block instance of master_name with index b (the number in its name)
# must have its scan_in[j] and scan_out[j] pins wired to the level's
# scan_in[per_block*b+j] and scan_out[per_block*b+j], through repeaters only
# and with no net inversion.
proc scan_check_blocks {master_name per_block} {
  set block [ord::get_db_block]
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "scan_check_blocks: no index in [$inst getName]"
    }
    for {set j 0} {$j < $per_block} {incr j} {
      set port [expr {$per_block * $index + $j}]

      # Scan input, traced back to a port
      set net [[$inst findITerm "scan_in\[$j\]"] getNet]
      set inversions 0
      while {1} {
        if {$net eq "NULL"} { error "scan_check_blocks: [$inst getName]/scan_in\[$j\] is open" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { break }
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} {
          error "scan_check_blocks: [$inst getName]/scan_in\[$j\] is driven by logic"
        }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { incr inversions }
        set net [scan_input_net [$driver getInst]]
      }
      if {[[lindex $bterms 0] getName] ne "scan_in\[$port\]" || $inversions % 2} {
        error "scan_check_blocks: [$inst getName]/scan_in\[$j\] comes from [[lindex $bterms 0] getName]"
      }

      # Scan output, traced forward to a port
      set net [[$inst findITerm "scan_out\[$j\]"] getNet]
      set inversions 0
      while {1} {
        if {$net eq "NULL"} { error "scan_check_blocks: [$inst getName]/scan_out\[$j\] is open" }
        set bterms [$net getBTerms]
        set loads  [scan_loads $net]
        if {[llength $bterms] && [llength $loads] == 0} { break }
        if {[llength $bterms] || [llength $loads] != 1
            || ![scan_is_repeater [[lindex $loads 0] getInst]]} {
          error "scan_check_blocks: [$inst getName]/scan_out\[$j\] does not run through repeaters alone"
        }
        set load_inst [[lindex $loads 0] getInst]
        if {[string match INV* [[$load_inst getMaster] getName]]} { incr inversions }
        set net [[$load_inst getFirstOutput] getNet]
      }
      if {[[lindex $bterms 0] getName] ne "scan_out\[$port\]" || $inversions % 2} {
        error "scan_check_blocks: [$inst getName]/scan_out\[$j\] reaches [[lindex $bterms 0] getName]"
      }
      incr checked
    }
  }
  if {$checked == 0} {
    error "scan_check_blocks: no instance of $master_name"
  }
  puts "scan_check_blocks: $checked block chains wired straight to their ports"
  return $checked
}
