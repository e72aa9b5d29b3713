# ----------------------------------------------------------------------------
# 5_3_route.tcl  Detailed route of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_views
read_db $build/5_2_recover.odb
if {![grt::have_routes]} {
  error "5_2_recover.odb holds no global route"
}

# The clock trunk routes on its own rule (4_1_cts), which the router takes
# from each net's non-default rule
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { incr trunk_nets }
}
if {$trunk_nets == 0} {
  error "no net carries the clock trunk's rule"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Clock layers as from the global route on (5_1_grt.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter      64 \
  -output_drc           $build/reports/5_3_route_drc.rpt \
  -drc_report_iter_step 8 \
  -verbose              1

set violations [drt::detailed_route_num_drvs]
save_stage 5_3_route
report_stage 5_3_route [list [format "%-24s %d" router_violations $violations]]
