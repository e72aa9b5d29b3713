# ----------------------------------------------------------------------------
# timing.tcl  Flat timing across both levels, one mode and corner
# ----------------------------------------------------------------------------
# Runs in sta from the project root; load.tcl reads the design.
source flow/flat/load.tcl

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set annotation [quiet "annotation" { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "annotation report not understood: $annotation"
}

# A driver whose net has no load (an unused register bit) gets no
# parasitics from extraction and counts apart
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section ne "unannotated" || [string trim $line] eq ""} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects [sta::Pin_net [get_pins [string trim $line]]]] {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  if {$loads} { incr unannotated } else { incr unloaded }
}
if {$unannotated + $unloaded != $listed} {
  error "annotation report: $listed drivers listed, [expr {$unannotated + $unloaded}] read"
}

set figures [list "# Flat timing figures, mode $mode, corner $corner, ps"]
lappend figures [format "%-28s %s" mode $mode]
lappend figures [format "%-28s %s" corner $corner]
lappend figures [format "%-28s %d" copies [llength $copies]]
lappend figures [format "%-28s %d" unannotated_drivers $unannotated]
lappend figures [format "%-28s %d" unannotated_unloaded $unloaded]
lappend figures [format "%-28s %d" copy_pin_false_paths $through_pins]
foreach side {max min} kind {setup hold} {
  lappend figures [format "%-28s %s" ${kind}_wns_ps [ps [sta::worst_slack_cmd $side]]]
  lappend figures [format "%-28s %s" ${kind}_tns_ps [ps [sta::total_negative_slack_cmd $side]]]
  lappend figures [format "%-28s %d" ${kind}_violations [sta::endpoint_violation_count $side]]
}
write_lines $out_dir/unannotated.txt [list $annotation]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach side {max min} kind {setup hold} {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_$kind.txt

  set lines [list "slack_ps\tfrom\tto\tstartpoint\tendpoint"]
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
              -sort_by_slack]
  foreach path_end [lrange $ends 0 19] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    lappend lines [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
      [partition $start] [partition $end] [get_full_name $start] [get_full_name $end]]
  }
  write_lines $out_dir/worst_$kind.tsv $lines
}

# ----------------------------------------------------------------------------
# Slack at each port of each copy
# ----------------------------------------------------------------------------
# An input's worst path ends at a load inside the copy, an output's at a
# load outside it, so the worst slack of those loads is the worst slack of
# every path through the port.
proc port_loads {copy pin} {
  set loads {}
  if {[get_property $pin direction] eq "input"} {
    set net [sta::Term_net [sta::Pin_term $pin]]
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    return $loads
  }
  set net [sta::Pin_net $pin]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set iterator [sta::Net_connected_pin_iterator $net]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {![sta::Pin_is_leaf $load]} continue
    if {[get_property $load direction] ne "input"} continue
    if {[string first "$copy/" [get_full_name $load]] == 0} continue
    lappend loads $load
  }
  $iterator finish
  return $loads
}

proc worst_property {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set lines [list "copy\tport\tdirection\tsetup_ps\thold_ps\tstate"]
set port_pins {}
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set port [string range [get_full_name $pin] [string length "$copy/"] end]
    set direction [get_property $pin direction]
    set loads [port_loads $copy $pin]
    set setup [worst_property $loads slack_max]
    set hold  [worst_property $loads slack_min]

    # A load's slack does not see a false path through the port, so a
    # side that the SDC cuts there is left out
    set cut [expr {[dict exists $false_sides "$copy/$port"] ? [dict get $false_sides "$copy/$port"] : {}}]
    if {"max" in $cut} { set setup "" }
    if {"min" in $cut} { set hold "" }
    set state timed
    if {![llength $loads]} {
      set state unloaded
    } elseif {[sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      set state constant
    } elseif {[llength $cut] == 2} {
      set state false_path
    } elseif {$setup eq "" && $hold eq ""} {
      set state untimed
    }
    lappend lines [format "%s\t%s\t%s\t%s\t%s\t%s" $copy $port $direction \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $state]
    if {$setup ne ""} { lappend port_pins [list $setup max $pin] }
    if {$hold ne ""}  { lappend port_pins [list $hold min $pin] }
  }
}
write_lines $out_dir/ports.tsv $lines

# ----------------------------------------------------------------------------
# Paths across a copy's boundary
# ----------------------------------------------------------------------------
# The worst path through the worst bit of each port group (a bus, or a
# single port), over all copies, for the twelve worst groups. The clock
# port is left to the arrivals below.
set clock_port [expr {[info exists ::env(FLAT_BLOCK_CLOCK)] ? $::env(FLAT_BLOCK_CLOCK) : "clk"}]
set mismatches 0
foreach side {max min} kind {setup hold} {
  set worst_of_group {}
  foreach entry [lsort -real -index 0 [lsearch -all -inline -index 1 $port_pins $side]] {
    set name [get_full_name [lindex $entry 2]]
    set group [regsub {\[\d+\]$} [string range $name [string last / $name]+1 end] ""]
    if {$group eq $clock_port || [dict exists $worst_of_group $group]} continue
    dict set worst_of_group $group $entry
  }
  set report $out_dir/crossing_$kind.txt
  file delete $report
  set lines [list "slack_ps\tport\tfrom\tto\tstartpoint\tendpoint"]
  foreach entry [lrange [dict values $worst_of_group] 0 11] {
    set pin [lindex $entry 2]
    set path_end [lindex [find_timing_paths -path_delay $side -through $pin \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      incr mismatches
      puts "port slack [lindex $entry 0] ps at [get_full_name $pin], but no path through it"
      continue
    }
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set path_slack [get_property $path_end slack]
    lappend lines [format "%.1f\t%s\t%s\t%s\t%s\t%s" $path_slack \
      [get_full_name $pin] [partition $start] [partition $end] \
      [get_full_name $start] [get_full_name $end]]

    # The port table takes the loads' slack; the worst path through the
    # port must agree with it
    if {abs($path_slack - [lindex $entry 0]) > 0.5} {
      incr mismatches
      puts "port slack [lindex $entry 0] ps at [get_full_name $pin] against $path_slack ps on its worst path"
    }
    report_checks -path_delay $side -through $pin -digits 1 -fields {slew cap fanout} >> $report
  }
  write_lines $out_dir/crossing_$kind.tsv $lines
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The latency of each register's and SRAM's active clock edge, midway
# between early and late, by partition
set lines [list "partition\tkind\tclock\tlatency_ps\tpin"]
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set master [[[$pin instance] cell] name]
    set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
    foreach {name seconds} $corners {
      lappend lines [format "%s\t%s\t%s\t%s\t%s" [partition $pin] $kind $clock [ps $seconds] \
        [get_full_name $pin]]
    }
  }
}
write_lines $out_dir/clock_pins.tsv $lines

# ----------------------------------------------------------------------------
# Outside delays at each copy's ports
# ----------------------------------------------------------------------------
# What the top leaves each port, in the terms of the partition's SDC: an
# input's arrival and an output's external delay at the pin, both counted
# from the mean clock arrival of the copy's registers. An input is read at
# its loads inside the copy and an output at its driver there, so the
# copy's own wire between those and the pin, from the partition's views at
# this corner (FLAT_BLOCK_WIRES), is taken off. An output's required time is
# its driver's arrival plus slack, which the top's clock uncertainty has
# already reduced, so that is added back.
set wires {}
set handle [open $::env(FLAT_BLOCK_WIRES)]
set wire_lines [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex $wire_lines 0] ne "port\twire_max_ps\twire_min_ps"} {
  error "outside delays: $::env(FLAT_BLOCK_WIRES) has no wire table"
}
foreach line [lrange $wire_lines 1 end] {
  lassign [split $line "\t"] port late early
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "outside delays: $::env(FLAT_BLOCK_WIRES): line not understood: $line"
  }
  dict set wires $port [list $late $early]
}

proc sdc_uncertainty {file side} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set_clock_uncertainty\\s+-$side\\s+(\\S+)\\s" $text -> value]} {
    error "no $side uncertainty in $file"
  }
  return $value
}
set setup_uncertainty [sdc_uncertainty $::env(FLAT_SDC) setup]
set hold_uncertainty  [sdc_uncertainty $::env(FLAT_SDC) hold]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]

set register_sum {}
set register_count {}
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] part kind clock latency
  if {$kind ne "register" || $clock ne "clk" || $part eq "top"} continue
  dict incr register_count $part
  if {![dict exists $register_sum $part]} { dict set register_sum $part 0.0 }
  dict set register_sum $part [expr {[dict get $register_sum $part] + $latency}]
}

proc worst_arrival {pins side} {
  set worst ""
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || $path eq ""} continue
    set value [get_property $path arrival]
    if {abs($value) > 1e20} continue
    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set lines [list "copy\tport\tdirection\tmean_ps\toutside_max_ps\toutside_min_ps"]
foreach copy $copies {
  if {![dict exists $register_count $copy]} {
    error "outside delays: $copy has no clocked register"
  }
  set mean [expr {[dict get $register_sum $copy] / [dict get $register_count $copy]}]
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set port [string range [get_full_name $pin] [string length "$copy/"] end]
    if {$port eq $clock_port} continue
    set direction [get_property $pin direction]
    set outside_max ""
    set outside_min ""
    if {$direction eq "input"} {
      set loads [port_loads $copy $pin]
      set late  [worst_arrival $loads max]
      set early [worst_arrival $loads min]
      if {$late ne ""}  { set outside_max [expr {$late - $mean}] }
      if {$early ne ""} { set outside_min [expr {$early - $mean}] }
    } else {
      set net [sta::Term_net [sta::Pin_term $pin]]
      set drivers {}
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output" && [partition $other] eq $copy} {
          lappend drivers $other
        }
      }
      foreach driver $drivers {
        set late  [worst_arrival [list $driver] max]
        set early [worst_arrival [list $driver] min]
        set setup [get_property $driver slack_max]
        set hold  [get_property $driver slack_min]
        if {$late ne "" && [string is double -strict $setup] && abs($setup) < 1e20} {
          set value [expr {$period + $mean - $setup_uncertainty - ($late + $setup)}]
          if {$outside_max eq "" || $value > $outside_max} { set outside_max $value }
        }
        if {$early ne "" && [string is double -strict $hold] && abs($hold) < 1e20} {
          set value [expr {$mean + $hold_uncertainty - ($early - $hold)}]
          if {$outside_min eq "" || $value < $outside_min} { set outside_min $value }
        }
      }
    }
    if {$outside_max ne "" || $outside_min ne ""} {
      if {![dict exists $wires $port]} {
        error "outside delays: $::env(FLAT_BLOCK_WIRES) has no wire of $port"
      }
      lassign [dict get $wires $port] late early
      if {$outside_max ne ""} { set outside_max [expr {$outside_max - $late}] }
      if {$outside_min ne ""} { set outside_min [expr {$outside_min - $early}] }
    }
    lappend lines [format "%s\t%s\t%s\t%.1f\t%s\t%s" $copy $port $direction $mean \
      [expr {$outside_max eq "" ? "-" : [format %.1f $outside_max]}] \
      [expr {$outside_min eq "" ? "-" : [format %.1f $outside_min]}]]
  }
}
write_lines $out_dir/outside.tsv $lines

# The figures come last, so that a session that stops leaves none
lappend figures [format "%-28s %d" port_slack_mismatches $mismatches]
write_lines $out_dir/figures.txt $figures
puts "flat timing $mode $corner: [exec cat $out_dir/figures.txt]"
