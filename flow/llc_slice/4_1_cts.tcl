# ----------------------------------------------------------------------------
# 4_1_cts.tcl  Clock trunk, register tree and bank balance
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

load_stage 3_2_place
set_dont_use $asap7_dont_use

# Clock nets between buffers route on M6 and M7 (load.tcl), so their
# estimate takes M7's resistance and capacitance
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set trunk_master    BUFx24_ASAP7_75t_L
set tree_master     BUFx12_ASAP7_75t_L
set delay_master    BUFx4_ASAP7_75t_L
set repeater_length 250.0

# The branches to the top's register trees route on the plain rule (see the
# trunk below), whose wire has about five times the trunk rule's resistance
# a um. On T14 the register branch ran 222 um without a repeater: 76 ps at
# global route, 148 ps once routed at SS, which put the top's registers
# about 100 ps after the banks'. Plain-rule runs get a repeater every
# branch_repeater_length um, so that their delay lies in cells.
set branch_repeater_length 75.0

# Repeaters on a straight run from one point to another, at most spacing
# um apart (the trunk rule's repeater_length unless given); returns the net
# at the far end
proc clock_run {name master input_net from to {spacing ""}} {
  global repeater_length
  if {$spacing eq ""} { set spacing $repeater_length }
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set input_net [clock_buffer ${name}_$i $master \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $input_net]
  }
  return $input_net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The banks' clock pins leave the port net for the trunk. So do the
# registers that the placer put up the spine beside a bank row (error
# events, control registers, part of the return path): each row's group
# hangs on that row's tap. The rest, in the band and at the foot of the
# spine below the lowest tap, get the register tree.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
set rows {}
foreach iterm $bank_pins {
  lassign [pin_centre $iterm] x y
  dict lappend rows [format "%.3f" $y] $iterm
}
set rows [lsort -real -index 0 [lmap {y pins} $rows {list $y $pins}]]
set tap_heights [lmap row $rows {lindex $row 0}]

set row_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  lassign [inst_centre $inst] x y
  if {$y <= [lindex $tap_heights 0]} continue
  set nearest 0
  foreach height $tap_heights index [lsearch -all $tap_heights *] {
    if {abs($y - $height) < abs($y - [lindex $tap_heights $nearest])} { set nearest $index }
  }
  dict lappend row_sinks $nearest $iterm
}
foreach iterm $bank_pins {
  $iterm disconnect
}
dict for {row iterms} $row_sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
  puts [format "clock sinks: %d registers beside bank row %d" [llength $iterms] $row]
}
puts [format "clock sinks: %d bank pins, %d sinks for the register tree" \
  [llength $bank_pins] [llength [$clock_net getITerms]]]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# With the banks off the net, the stock builder sees only the top's
# registers and clock gates, and balances the gated branches against the
# free ones. Its root is driven from the trunk afterwards.
#
# The builder's own rule on its root nets (double spacing) stays off: where
# those nets met the trunk's rule at the spine base, the global router
# stopped with an edge usage underflow (GRT-0228, T11). Only the trunk
# carries a rule.
clock_tree_synthesis \
  -root_buf                 $tree_master \
  -buf_list                 $tree_master \
  -distance_between_buffers 50 \
  -sink_clustering_enable \
  -apply_ndr                none \
  -dont_use_dummy_load

# Long runs of the register tree get repeaters, so that its delay stays in
# its cells and scales with the corner as the bank's own tree does. The
# trunk comes after, since repair would split its runs too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100

set register_roots {}
foreach iterm [$clock_net getITerms] {
  lappend register_roots $iterm
}
puts "register tree: [llength $register_roots] roots on the port net"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# One root buffer at the port drives a trunk of strong buffers up the middle
# of the spine, routed on M6 and M7 (the clock layers of the later stages).
# The trunk splits in two at the middle of each group of bank rows, down to
# one tap a row that drives that row's two banks, so every bank pin sees the
# same wire and the same buffers.
#
# The trunk and its branches route under a rule of their own, five times
# the width and three times the spacing of a plain wire: with a fifth of the
# resistance a run can be 250 um long, and the spacing keeps the buses that
# share M7 off its capacitance. The clock wires are estimated with that
# rule's figures from here on (derived from the kit's extraction table for
# M7: 2.5 ohm and 0.16 fF a um), since the estimator takes every wire at its
# layer's plain width.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.096 M7 0.096}
set_wire_rc -clock -resistance 2.5e-03 -capacitance 0.16

foreach iterm $register_roots {
  $iterm disconnect
}
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set spine_x   [expr {$die_width / 2}]
set root_y    6.0
set root_net  [clock_buffer clk_root $trunk_master $spine_x $root_y $clock_net]

# Returns the net that feeds the lowest row's tap
proc trunk_branch {name input_net rows from_y} {
  global trunk_master spine_x
  set ys [lmap row $rows {lindex $row 0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set input_net [clock_run ${name}_repeater $trunk_master $input_net [list $spine_x $from_y] [list $spine_x $y]]
  set output_net [clock_buffer $name $trunk_master $spine_x $y $input_net]
  if {[llength $rows] == 1} {
    foreach iterm [lindex $rows 0 1] {
      $iterm connect $output_net
    }
    puts [format "trunk: tap %s at %.1f um drives %d bank pins" $name $y [llength [lindex $rows 0 1]]]
    return $input_net
  }
  set half [expr {[llength $rows] / 2}]
  set lowest [trunk_branch ${name}_0 $output_net [lrange $rows 0 $half-1] $y]
  trunk_branch ${name}_1 $output_net [lrange $rows $half end] $y
  return $lowest
}

if {[llength $rows] % 2 && [llength $rows] > 1} {
  puts "trunk: [llength $rows] bank rows do not split evenly, so the taps are not balanced"
}
set lowest_net [trunk_branch clk_trunk $root_net $rows $root_y]

# ----------------------------------------------------------------------------
# Register branch
# ----------------------------------------------------------------------------
# The register tree leaves the trunk beside the lowest row's tap, so that
# the return and request paths of the nearest banks, the shortest and the
# first to miss hold, share all of the trunk but its last stage. The branch
# runs from there to the register tree's root.
set lowest_driver [[$lowest_net getFirstOutput] getInst]
lassign [inst_centre $lowest_driver] branch_x branch_y
set branch_x [expr {$branch_x + 3.0}]
set branch_net [clock_buffer clk_regs_branch $trunk_master $branch_x $branch_y $lowest_net]

set root_points {}
foreach iterm $register_roots {
  lappend root_points [inst_centre [$iterm getInst]]
}
set target_x [mean [lmap point $root_points {lindex $point 0}]]
set target_y [mean [lmap point $root_points {lindex $point 1}]]
set branch_net [clock_run clk_regs_run $trunk_master $branch_net \
  [list $branch_x $branch_y] [list $target_x $target_y] $branch_repeater_length]
set register_head [clock_buffer clk_regs_head $tree_master $target_x $target_y $branch_net]
foreach iterm $register_roots {
  $iterm connect $register_head
}
puts [format "register branch: from %.1f %.1f to the tree root at %.1f %.1f" \
  $branch_x $branch_y $target_x $target_y]

# ----------------------------------------------------------------------------
# Row groups
# ----------------------------------------------------------------------------
# Each row's group takes the clock beside that row's tap, from the net that
# feeds the tap. Its tree is a bisection of the group, along its longer
# side, to the same depth everywhere, with a buffer at the middle of each
# part and at most leaf_size registers on a leaf buffer. (A second run of
# the stock builder on these nets stops in its characterization, CTS-0065.)
set leaf_size 16

# sinks: {iterm x y} each
proc group_tree {name sinks input_net depth} {
  global tree_master
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set net [clock_buffer $name $tree_master [mean $xs] [mean $ys] $input_net]
  if {$depth == 0} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  group_tree ${name}_0 [lrange $sorted 0 $half-1] $net [expr {$depth - 1}]
  group_tree ${name}_1 [lrange $sorted $half end] $net [expr {$depth - 1}]
}

set zones [list base [list [$block findInst clk_regs_head] A]]
set zone_sinks {}
dict for {row iterms} $row_sinks {
  set tap [[[[lindex $rows $row 1 0] getNet] getFirstOutput] getInst]
  set feed [[$tap findITerm A] getNet]
  lassign [inst_centre $tap] tap_x tap_y
  set sinks [lmap iterm $iterms {concat [list $iterm] [inst_centre [$iterm getInst]]}]
  set x [mean [lmap sink $sinks {lindex $sink 1}]]
  set y [mean [lmap sink $sinks {lindex $sink 2}]]
  set net [clock_buffer clk_row${row}_branch $trunk_master [expr {$tap_x - 3.0}] $tap_y $feed]
  set net [clock_run clk_row${row}_run $trunk_master $net [list [expr {$tap_x - 3.0}] $tap_y] [list $x $y] \
    $branch_repeater_length]
  set head_net [clock_buffer clk_row${row}_head $tree_master $x $y $net]
  set depth [expr {max(0, int(ceil(log(double([llength $sinks]) / $leaf_size) / log(2))))}]
  group_tree clk_row${row}_node $sinks $head_net $depth

  lappend zones row$row [list [$block findInst clk_row${row}_head] A]
  dict set zone_sinks row$row [lmap iterm $iterms {
    format "%s/%s" [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
  }]
  puts [format "row group %d: %d registers, head at %.1f %.1f, %d levels" \
    $row [llength $iterms] $x $y [expr {$depth + 1}]]
}

# ----------------------------------------------------------------------------
# Divided clock
# ----------------------------------------------------------------------------
# The builder balances the divider's clock gate as a leaf of clk, since the
# registers behind it are clk_axi's, and the delay buffers it puts ahead of
# the gate made clk_axi 240 ps later than clk. They are taken out, and the
# gate's registers are balanced as a zone of their own.
set divider_gate [$block findInst u_clock_divider/u_gate/u_cell]
set gate_clock [$divider_gate findITerm CLK]
set removed 0
while {1} {
  set driver [[$gate_clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match u_clock_divider/u_gate/delaybuf* [[$driver getInst] getName]]} break
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $input_net
  if {[llength [[$driver getNet] getITerms]] == 1} {
    set output_net [$driver getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
  }
}
puts "divider gate: $removed delay buffers ahead of it removed"
lappend zones axi [list $divider_gate CLK]

global_connect
pull_into_rows
detailed_placement

# ----------------------------------------------------------------------------
# Row taps
# ----------------------------------------------------------------------------
# The feed nets of the taps carry different loads (each row group's branch,
# and the register branch at the lowest row), so the rows' bank pins drift
# apart. A tap whose pins are more than tap_window ps ahead of the latest
# row's takes the next weaker buffer, until every row lies within the window.
set_propagated_clock [all_clocks]
set tap_window 4.0
set tap_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L}

proc tap_arrivals {} {
  global bank_pins
  set arrivals {}
  foreach iterm $bank_pins {
    set tap [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend arrivals $tap [clock_pin_arrival [get_pins [[$iterm getInst] getName]/clk]]
  }
  return [dict map {tap values} $arrivals {mean $values}]
}

for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set changed 0
  dict for {tap arrival} $arrivals {
    puts [format "tap round %d: %s %.1f ps, %s" $round [$tap getName] $arrival [[$tap getMaster] getName]]
    if {$latest - $arrival <= $tap_window} continue
    set index [lsearch -exact $tap_masters [[$tap getMaster] getName]]
    if {$index < 0 || $index == [llength $tap_masters] - 1} continue
    replace_cell [get_cells [$tap getName]] [lindex $tap_masters [expr {$index + 1}]]
    incr changed
  }
  if {!$changed} break
  pull_into_rows
  detailed_placement
}

# ----------------------------------------------------------------------------
# Balance against the bank
# ----------------------------------------------------------------------------
# Each bank clocks its registers its insertion delay (the view's clock tree
# path) after its pin, so the top's registers must see the clock that much
# after the bank pins. Delay buffers go in ahead of the register head until
# the mean of the top's registers lies within half a buffer of the banks'.
# When the top is late instead, each tap gets them, which keeps the taps
# equal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [bank_insertion]

proc bank_pin_mean {} {
  global bank_pins
  set values {}
  foreach iterm $bank_pins {
    lappend values [clock_pin_arrival [get_pins [[$iterm getInst] getName]/clk]]
  }
  return [mean $values]
}

set taps {}
foreach iterm $bank_pins {
  set tap [[[$iterm getNet] getFirstOutput] getInst]
  if {$tap ni $taps} { lappend taps $tap }
}

# Mean latency of each zone: the row groups by their registers, the base
# by every other register of clk
proc zone_means {} {
  global zone_sinks zones
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set named {}
  dict for {pin corners} $latencies {
    dict set named [sta::get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set means {}
  set base {}
  set grouped {}
  dict for {zone sinks} $zone_sinks {
    set values {}
    foreach name $sinks {
      if {[dict exists $named $name]} {
        lappend values [dict get $named $name]
        dict set grouped $name 1
      }
    }
    dict set means $zone [mean $values]
  }
  dict for {name value} $named {
    if {![dict exists $grouped $name]} { lappend base $value }
  }
  dict set means base [mean $base]

  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_axi] {
    lappend values [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  dict set means axi [mean $values]
  return $means
}

# Each zone learns the delay of one of its buffers from its own first
# padding: ahead of a clock gate it is larger than ahead of a buffer
set padded 0
set steps {}
set balance {}
# The zones aim their lead (zone_lead) ahead of the banks' registers, since
# global route adds more to the top's tree wires than to the trunk's: on T14
# the row zones grew 5 to 20 ps more than the bank pins from here to global
# route, the register tree 65 ps with its unrepeated branch. 5_1_grt then
# brings each zone to its aim on the routed estimate, by adding delay only.
# A zone can only be slowed there, so each must reach the global route early.
# On T15 (lead 25 ps for all) the register tree and the divider zone grew
# about 50 ps more than the bank pins from here to global route and came
# out 25.1 and 29.7 ps late; the row groups grew 4 to 23 ps and came out
# 2 to 21 ps early. The leads below put each zone at or ahead of 5_1_grt's
# aim there on the same growth (25 ps early for the register tree and the
# divider zone, 10 ps for the rows), so that it only adds delay.
set placement_leads {base 80.0 axi 80.0}
set row_lead 40.0
proc zone_lead {zone} {
  global placement_leads row_lead
  if {[dict exists $placement_leads $zone]} { return [dict get $placement_leads $zone] }
  return $row_lead
}
for {set round 1} {$round <= 8} {incr round} {
  set target [expr {[bank_pin_mean] + $insertion}]
  set means [zone_means]
  lassign [register_latency_range clk] low high top_mean
  set line [format "round %d: bank registers %.1f ps, top registers %.1f to %.1f ps, zone (aim):" $round $target $low $high]
  set gaps {}
  dict for {zone value} $means {
    set aim [expr {$target - [zone_lead $zone]}]
    append line [format " %s %.1f (%.1f)" $zone $value $aim]
    dict set gaps $zone [expr {$aim - $value}]
  }
  lappend balance "$line, $padded delay buffers"
  puts [lindex $balance end]

  set moved {}
  set late 0
  dict for {zone gap} $gaps {
    set step [expr {[dict exists $steps $zone] ? [dict get $steps $zone] : 25.0}]
    set count [expr {int(round($gap / $step))}]
    if {$count > 0} {
      pad_ahead {*}[dict get $zones $zone] $count
      dict set moved $zone [list $count [dict get $means $zone]]
    } elseif {$count < 0} {
      set removed [unpad_ahead {*}[dict get $zones $zone] [expr {-$count}]]
      if {$removed > 0} {
        dict set moved $zone [list [expr {-$removed}] [dict get $means $zone]]
      }
      set late [expr {max($late, -$count - $removed)}]
    }
  }

  # A zone later than the banks without buffers to give back: every tap waits
  if {$late > 0} {
    foreach tap $taps {
      pad_ahead $tap A $late
    }
  }
  if {![dict size $moved] && $late == 0} break

  global_connect
  pull_into_rows
  detailed_placement
  estimate_parasitics -placement

  set after [zone_means]
  dict for {zone change} $moved {
    lassign $change count before
    if {![dict exists $steps $zone]} {
      dict set steps $zone [expr {max(8.0, ([dict get $after $zone] - $before) / $count)}]
      puts [format "delay buffer ahead of %s: %.1f ps each" $zone [dict get $steps $zone]]
    }
  }
}

check_legal
global_connect
check_supplies 1

# Later repair keeps off the trunk and the branch: earlier runs put their
# own buffers into the trunk. Supplies are connected first, since
# global_connect skips an instance that is dont_touch.
#
# A tap's net to its two bank pins, 20 um across the spine where the bank
# pins crowd M4 to M6, stays on the plain rule: on it the global router
# dropped the trunk rule of the top row's tap to clear congestion
# (GRT-0273).
set trunk_insts {}
set ruled 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|trunk|regs_branch|regs_run|row[0-9]+_branch|row[0-9]+_run)} [$inst getName]]} {
    lappend trunk_insts $inst
    set output_net [[$inst findITerm Y] getNet]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$output_net getName]]
    set tap 0
    foreach iterm [$output_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set tap 1 }
    }
    # The branches to the top's own register trees (clk_regs_*, clk_row*_*)
    # stay on the plain rule too. They end in the band and in the stage
    # boxes, where the buses take every track, and the global router
    # dropped their rule there (GRT-0273: clk_regs_branch on T11,
    # clk_row2_branch on T12 after 64 rounds, at 518 overflowing edges on
    # M6 and M7 after ten rounds). Without any rule T12's database routed
    # with no overflow in ten rounds. Their runs are short, and the row
    # groups are balanced on their own delay below.
    set register_branch [regexp {^clk_(regs|row[0-9]+)_} [$inst getName]]
    if {!$tap && !$register_branch} {
      assign_ndr -ndr clock_trunk -net [$output_net getName]
      incr ruled
    }
  }
}
set_dont_touch [get_nets [$clock_net getName]]
puts "trunk and branch: [llength $trunk_insts] buffers kept from repair, $ruled nets on the trunk rule"

save_stage 4_1_cts
report_stage 4_1_cts

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set report [open $build/reports/4_1_cts_clock.txt w]
puts $report "clock tree at SS, placement parasitics"
puts $report [format "%-28s %.1f ps" "bank insertion (view)" $insertion]
foreach line $balance {
  puts $report $line
}
foreach iterm $bank_pins {
  set name [[$iterm getInst] getName]
  puts $report [format "%-28s %.1f ps" "[string map {\\ ""} $name]/clk" \
    [clock_pin_arrival [get_pins $name/clk]]]
}
foreach clock {clk clk_axi} {
  lassign [register_latency_range $clock] low high mean
  puts $report [format "%-28s %.1f to %.1f ps, mean %.1f" "top registers ($clock)" $low $high $mean]
}
close $report
