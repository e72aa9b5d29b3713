# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap plain flip-flops for ASAP7 scan flip-flops
# ----------------------------------------------------------------------------
# Sourced by the floorplan stage of each level. OpenROAD's scan_replace finds
# no scan twin in the ASAP7 views, so the swap is done here in the database:
# each DFFHQNxN (DFFLQNxN) becomes SDFHxN (SDFLxN) of the same threshold
# flavour, under the same instance name. Both have only an inverted output, so
# the function is unchanged and every stage of a chain inverts.

# Instances that stay plain: the reset synchronizer stages, whose asynchronous
# set and clear no scan flop of the kit has
set ::scan_keep_patterns {*/u_sync_first */u_sync_second}

# ----------------------------------------------------------------------------
# Scan twin of a plain flop master
# ----------------------------------------------------------------------------
# Returns the twin's name, "keep" for a synchronizer master, "scan" for a
# master that is already a scan flop, or "" for a master that is no flop
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_$flavour
  }
  if {[regexp {^DFFASRHQN} $master_name]} {
    return keep
  }
  if {[regexp {^SDF[HL]x} $master_name]} {
    return scan
  }
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan_swap: $master_name has no scan twin in the kit"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Until the chains are stitched, each scan input takes its own flop's output:
# the netlist is legal, and every output already carries the one scan input
# load that the chain will add.
proc scan_swap {{scan_enable scan_en}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm $scan_enable]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_swap: no net on port $scan_enable"
  }
  set enable_net [$enable_port getNet]

  set swapped {}
  set kept    {}
  set placed  0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set twin [scan_twin [$old_master getName]]
    if {$twin eq "" || $twin eq "scan"} continue

    set name [$inst getName]
    if {$twin eq "keep"} {
      set listed 0
      foreach pattern $::scan_keep_patterns {
        if {[string match $pattern $name]} { set listed 1 }
      }
      if {!$listed} {
        error "scan_swap: $name ([$old_master getName]) is no reset synchronizer stage"
      }
      lappend kept $name
      continue
    }

    set new_master [$db findMaster $twin]
    if {$new_master eq "NULL"} {
      error "scan_swap: master $twin is not loaded"
    }

    # Old connections, by pin name
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      error "scan_swap: $name drives nothing"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {NONE UNPLACED}} { incr placed }

    # New instance in the same module and place
    set twin_inst [odb::dbInst_create $block $new_master scan_swap_new 0 [$inst getModule]]
    $twin_inst setOrient [$inst getOrient]
    $twin_inst setLocation {*}[$inst getLocation]
    $twin_inst setPlacementStatus $status
    $twin_inst setSourceType [$inst getSourceType]
    if {[$inst isDoNotTouch]} { $twin_inst setDoNotTouch 1 }
    set group [$inst getGroup]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst

    if {$group ne "NULL"} { $group addInst $twin_inst }
    if {$region ne "NULL"} { $region addInst $twin_inst }
    $twin_inst rename $name

    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin_inst findITerm $pin] connect $net
      }
    }
    [$twin_inst findITerm SE] connect $enable_net
    [$twin_inst findITerm SI] connect [dict get $nets QN]

    dict incr swapped "[$old_master getName] $twin"
  }

  # ----------------------------------------------------------------------------
  # Summary
  # ----------------------------------------------------------------------------
  set total 0
  foreach pair [lsort [dict keys $swapped]] {
    set count [dict get $swapped $pair]
    incr total $count
    puts [format "scan_swap: %-24s -> %-24s %6d" {*}$pair $count]
  }
  puts [format "scan_swap: %d flops swapped, %d synchronizer flops kept plain" $total [llength $kept]]
  foreach name $kept {
    puts "scan_swap:   kept $name"
  }
  if {$placed} {
    puts "scan_swap: $placed flops were placed; the wider scan masters need legalizing"
  }
  if {$total == 0} {
    error "scan_swap: no flop to swap"
  }
  return $total
}
