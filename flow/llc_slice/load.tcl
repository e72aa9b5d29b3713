# ----------------------------------------------------------------------------
# load.tcl  Libraries, database and constraints for the top stages
# ----------------------------------------------------------------------------
set build        $::env(LLC_SLICE_BUILD)
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_CORES)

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
  set_routing_layers -signal M2-M7 -clock M2-M7
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A few lines per stage for build/llc_slice/reports/
proc report_stage {name} {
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
  close $report
}
