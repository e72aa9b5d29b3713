# ----------------------------------------------------------------------------
# 4_1_cts.tcl  Clock trunk, register tree and bank balance
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

load_stage 3_2_place
set_dont_use $asap7_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set trunk_master    BUFx12f_ASAP7_75t_L
set tree_master     BUFx12_ASAP7_75t_L
set delay_master    BUFx4_ASAP7_75t_L
set repeater_length 100.0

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

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The port net loses every sink. The banks' clock pins go to the trunk, all
# other sinks (the top's registers and the divider's clock gate) to the
# register branch.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y

set bank_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $bank_pins $register_pins] {
  $iterm disconnect
}
puts [format "clock sinks: %d bank pins, %d other sinks" [llength $bank_pins] [llength $register_pins]]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# One buffer at the port, in the band at the foot of the spine, drives the
# trunk and the register branch.
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set spine_x   [expr {$die_width / 2}]
set root_y    6.0
set root_net  [clock_buffer clk_root $trunk_master $spine_x $root_y $clock_net]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Bank rows by the height of their clock pins, which sit at the middle of
# each bank's port edge, facing the spine
set rows {}
foreach iterm $bank_pins {
  lassign [pin_centre $iterm] x y
  dict lappend rows [format "%.3f" $y] $iterm
}
set rows [lsort -real -index 0 [lmap {y pins} $rows {list $y $pins}]]

# The trunk splits in two at the middle of each group of rows, down to one
# buffer a row that drives that row's two banks. Repeaters break every
# segment longer than repeater_length. Every bank pin then sees the same
# wire length and the same number of buffers from the root.
proc trunk_branch {name input_net rows from_y} {
  global trunk_master spine_x repeater_length
  set ys [lmap row $rows {lindex $row 0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set repeaters [expr {max(0, int(ceil(abs($y - $from_y) / $repeater_length)) - 1)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set repeater_y [expr {$from_y + $i * ($y - $from_y) / ($repeaters + 1)}]
    set input_net [clock_buffer ${name}_repeater_$i $trunk_master $spine_x $repeater_y $input_net]
  }
  set output_net [clock_buffer $name $trunk_master $spine_x $y $input_net]
  if {[llength $rows] == 1} {
    foreach iterm [lindex $rows 0 1] {
      $iterm connect $output_net
    }
    puts [format "trunk: tap %s at %.1f um drives %d bank pins" $name $y [llength [lindex $rows 0 1]]]
    return
  }
  set half [expr {[llength $rows] / 2}]
  trunk_branch ${name}_0 $output_net [lrange $rows 0 $half-1] $y
  trunk_branch ${name}_1 $output_net [lrange $rows $half end] $y
}

if {[llength $rows] % 2 && [llength $rows] > 1} {
  puts "trunk: [llength $rows] bank rows do not split evenly, so the taps are not balanced"
}
trunk_branch clk_trunk $root_net $rows $root_y

# ----------------------------------------------------------------------------
# Register branches
# ----------------------------------------------------------------------------
# A head buffer feeds the free-running registers and a second one the clock
# gates, so that each gate is clocked ahead of its own branch and every
# branch can be padded on its own.
set top_net   [clock_buffer clk_top_head $tree_master $spine_x [expr {$root_y + 4.0}] $root_net]
set free_net  [clock_buffer clk_regs_head $tree_master [expr {$spine_x - 4.0}] [expr {$root_y + 8.0}] $top_net]
set gates_net [clock_buffer clk_gates_head $tree_master [expr {$spine_x + 4.0}] [expr {$root_y + 8.0}] $top_net]

set gates {}
foreach iterm $register_pins {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $gates_net
    lappend gates [$iterm getInst]
  } else {
    $iterm connect $free_net
  }
}

set tree_nets [list [$free_net getName] [$gates_net getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
global_connect
pull_into_rows
detailed_placement

# The builder would move each head to the middle of its sinks, 330 um up the
# spine, behind one unbuffered wire: the heads stay at the root.
foreach name {clk_root clk_top_head clk_regs_head clk_gates_head} {
  [$block findInst $name] setPlacementStatus FIRM
}

# The trunk is placed and kept; only the register branches, the gates' net
# and the nets behind the gates get a tree. Dummy loads stop the builder on
# ASAP7 (CTS-0118), so it balances without them. Names go in raw, with the
# database's escaped brackets. Registers stand up to 700 um up the spine:
# buffers every 50 um keep the tree's delay in its cells rather than its
# wires, so that it tracks the bank's tree from corner to corner.
clock_tree_synthesis \
  -clk_nets                 [join $tree_nets " "] \
  -root_buf                 $tree_master \
  -buf_list                 $tree_master \
  -distance_between_buffers 50 \
  -sink_clustering_enable \
  -dont_use_dummy_load

# The builder still leaves branches of up to 320 um unbuffered (207 ps at FF
# on one leaf, where the bank's tree scales from 392 ps at SS to 228). Wire
# delay barely changes between corners, so those branches kept the top's
# registers 250 ps behind the bank's at FF although balanced at SS.
# Repeaters every 60 um keep the tree's delay in its cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

global_connect
pull_into_rows
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the bank
# ----------------------------------------------------------------------------
# Each bank clocks its registers a fixed insertion delay after its pin, so
# every branch of the top's registers must see the clock that much after the
# bank pins. A delay chain ahead of clk_top_head brings the latest branch to
# that time, and a short chain ahead of each earlier branch's head (the free
# branch's buffer or a gate's clock pin) the others. Rounds repeat until
# every branch lies within half a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [bank_insertion]

proc bank_pin_mean {} {
  global bank_pins
  set values {}
  foreach iterm $bank_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    lappend values [clock_pin_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins below an instance, through clock buffers
proc branch_sinks {inst} {
  set sinks {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$load getFirstOutput] getNet]
      } elseif {![string match ICG* $master]} {
        lappend sinks "[string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Latency of every register clock pin by name, clk and clk_axi alike
proc sink_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [sta::get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc branch_mean {latencies sinks} {
  set values {}
  foreach name $sinks {
    if {[dict exists $latencies $name]} { lappend values [dict get $latencies $name] }
  }
  return [mean $values]
}

# Buffers in series ahead of pin input of inst, next to it
proc pad_ahead {inst input count} {
  global delay_master padded
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set i 0} {$i < $count} {incr i} {
    incr padded
    set pin [$inst findITerm $input]
    set old_net [$pin getNet]
    $pin disconnect
    set new_net [clock_buffer clk_delay_$padded $delay_master $x $y $old_net]
    $pin connect $new_net
  }
}

set padded 0
set block [ord::get_db_block]
set branches [list [list [$block findInst clk_regs_head] A [branch_sinks [$block findInst clk_regs_head]]]]
foreach gate $gates {
  lappend branches [list $gate CLK [branch_sinks $gate]]
}
set common_head [$block findInst clk_top_head]
set trunk_head NULL
foreach iterm [[[[$block findInst clk_root] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_top_head"} {
    set trunk_head [$iterm getInst]
  }
}

set step 30.0
set balance {}
for {set round 1} {$round <= 5} {incr round} {
  set bank_mean [bank_pin_mean]
  set target [expr {$bank_mean + $insertion}]
  set latencies [sink_latencies]
  set means [lmap branch $branches {branch_mean $latencies [lindex $branch 2]}]
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  lappend balance [format "round %d: bank pins %.1f ps, bank registers %.1f ps, top branches %.1f to %.1f ps, %d delay buffers" \
    $round $bank_mean $target $earliest $latest $padded]
  puts [lindex $balance end]
  if {abs($target - $earliest) < $step / 2 && abs($target - $latest) < $step / 2} break

  # The bank side late: the top's branches wait; early: the trunk does
  set common [expr {max(0, int(round(($target - $latest) / $step)))}]
  if {$common > 0} {
    pad_ahead $common_head A $common
  }
  set trunk_pad [expr {max(0, int(round(($latest - $target) / $step)))}]
  if {$trunk_pad > 0} {
    pad_ahead $trunk_head A $trunk_pad
  }
  set free_added $common
  foreach branch $branches branch_mean $means {
    set extra [expr {int(round(($latest - $branch_mean) / $step))}]
    if {$extra > 0} {
      pad_ahead [lindex $branch 0] [lindex $branch 1] $extra
      if {[lindex $branch 0] eq [lindex $branches 0 0]} { incr free_added $extra }
    }
  }

  global_connect
  pull_into_rows
  detailed_placement
  estimate_parasitics -placement

  # Delay of one buffer as the free branch saw it
  if {$free_added > 0} {
    set moved [expr {[branch_mean [sink_latencies] [lindex $branches 0 2]] - [lindex $means 0]}]
    set step [expr {max(5.0, $moved / $free_added)}]
    puts [format "delay buffer: %.1f ps each" $step]
  }
}

set latencies [sink_latencies]
set branch_lines {}
foreach branch $branches {
  lappend branch_lines [format "%-40s %4d sinks, mean %.1f ps" \
    [string map {\\ ""} [[lindex $branch 0] getName]] [llength [lindex $branch 2]] \
    [branch_mean $latencies [lindex $branch 2]]]
}

check_legal
global_connect
check_supplies 1

save_stage 4_1_cts
report_stage 4_1_cts

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set report [open $build/reports/4_1_cts_clock.txt w]
puts $report "clock tree at SS, placement parasitics"
puts $report [format "%-28s %.1f ps" "bank insertion (view)" $insertion]
foreach line [concat $balance $branch_lines] {
  puts $report $line
}
foreach iterm $bank_pins {
  set name [[$iterm getInst] getName]
  puts $report [format "%-28s %.1f ps" "[string map {\\ ""} $name]/clk" \
    [clock_pin_arrival [get_pins $name/clk]]]
}
lassign [register_latency_range clk] low high mean
puts $report [format "%-28s %.1f to %.1f ps, mean %.1f" "top registers (clk)" $low $high $mean]
lassign [register_latency_range clk_axi] low high mean
puts $report [format "%-28s %.1f to %.1f ps, mean %.1f" "top registers (clk_axi)" $low $high $mean]
close $report
report_clock_skew >> $build/reports/4_1_cts_clock.txt
