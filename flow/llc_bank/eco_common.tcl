# ----------------------------------------------------------------------------
# eco_common.tcl  Measures, legalization and reroute of the ECO rounds
# ----------------------------------------------------------------------------
proc bank_figures {title} {
  set lines [list $title]
  foreach corner {SS TT FF} {
    lappend lines [format "  %s setup wns %7.1f ps, tns %8.1f ps; hold wns %7.1f ps, tns %8.1f ps" $corner \
      [bank_slack $corner max] [bank_tns $corner max] [bank_slack $corner min] [bank_tns $corner min]]
  }
  return $lines
}

proc bank_slew_count {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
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

# Each net's pins and their places, to find the nets that an ECO touches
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

proc bank_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [bank_location $inst]]
  }
  return $masters
}

# Cells that kept their master and place are locked around the legalizer,
# so that only new and resized cells move and the rest keeps the place it
# was timed in
proc bank_legalize_new {masters_before} {
  set block [ord::get_db_block]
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
}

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

# Only the nets whose pins changed or moved lose their wires, and the global
# route, opened before the first edit, takes new guides for them alone.
# Removing every wire made the reroute take about 75 minutes on 4 threads.
# The detailed router can stop on a pin of an untouched net that finds no
# access point next to a new cell (DRT-1231): that net loses its wires too
# and the router runs again, up to three times. Returns report lines.
proc bank_reroute {shapes_before stage} {
  global bank_dir
  set block [ord::get_db_block]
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
  global_route -end_incremental -congestion_report_file $bank_dir/reports/${stage}_congestion.rpt

  set freed {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc      $bank_dir/reports/${stage}_drc.rpt \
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
  check_placement -verbose
  bank_check_macros
  bank_check_supplies
  return [list \
    "nets touched: [llength $touched]; wires removed from $unwired nets" \
    "detailed route runs: $attempt; nets freed after DRT-1231: [lsort -unique $freed]"]
}
