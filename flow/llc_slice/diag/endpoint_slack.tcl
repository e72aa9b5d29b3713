# ----------------------------------------------------------------------------
# endpoint_slack.tcl  Hold slack of every endpoint under 40 ps, one session
# ----------------------------------------------------------------------------
# Diagnostic, not a stage. DIAG_STAGE names a database in LLC_SLICE_BUILD,
# DIAG_SPEF a SPEF file or "grt" for the global route's estimate,
# DIAG_CORNER one corner, DIAG_MODE func or shift, DIAG_OUT the list to
# write ("endpoint slack_ps" a line). The session loads the corner as the
# flow's repair sessions do (load_parasitics.tcl), so the reference
# register of the ports is chosen on the same wires. hold_move.py compares
# two such lists. Run with the slice's environment, e.g.
#   DIAG_STAGE=5_2_hold DIAG_SPEF=grt DIAG_CORNER=FF DIAG_MODE=shift \
#   DIAG_OUT=grt.txt openroad -exit -no_init flow/llc_slice/diag/endpoint_slack.tcl
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../load_parasitics.tcl
set ::clock_tree_built 1
set stage  $::env(DIAG_STAGE)
set corner $::env(DIAG_CORNER)
set sdc [expr {$::env(DIAG_MODE) eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
load_corners_with_parasitics $stage [list $corner] $sdc {
  if {$::env(DIAG_SPEF) eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    read_spef -corner $corner $::env(DIAG_SPEF)
  }
}
set_propagated_clock [all_clocks]
puts [join [corner_lines [list $corner]] "\n"]
set out [open $::env(DIAG_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max 40 \
                    -group_path_count 200000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  puts $out "[get_full_name $pin] [format %.2f [get_property $path_end slack]]"
  incr count
}
close $out
puts "endpoints under 40 ps: $count"
