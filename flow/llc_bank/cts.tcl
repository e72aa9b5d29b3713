# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, post-tree repair and placement of the bank
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
source flow/llc_bank/closing.tcl
set ::clock_tree_built 0
bank_open_corners 3_place {SS TT FF}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Write capture registers
# ----------------------------------------------------------------------------
# The placer leaves a few dozen capture registers of each beat west of the
# data SRAMs, near the port pins and in the gaps between the tag and check
# SRAMs. Their gated branch then spans the port-side SRAM column, its
# branch buffer lands west of it, and the routes around the SRAMs made those
# branches the latest of the bank. Each such register is moved to the mean
# place of its loads, which lie in the beat channels.
set data_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [[$inst getBBox] xMin] : 1e12}
}]]
set moved_capture 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {![string match u_data/* [$gate getName]]} continue
  foreach clock_pin [[[$gate findITerm GCLK] getNet] getITerms] {
    set register [$clock_pin getInst]
    if {![[$register getMaster] isSequential]} continue
    if {[lindex [$register getLocation] 0] >= $data_west} continue
    set xs {}
    set ys {}
    foreach iterm [$register getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT" || [$load getInst] eq $register} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    if {$x < $data_west} continue
    $register setLocation $x [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved_capture
  }
}
puts "capture registers moved east of the SRAM column: $moved_capture"
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, and their clock pins sit at the far end of each
# macro's pin edge. Each SRAM clock pin is taken off the clock net and given
# a tree buffer of its own in front of it, which the builder then balances
# as it does the clock gates.
set clock_buffer BUFx12_ASAP7_75t_L
set master [[ord::get_db] findMaster $clock_buffer]
set core   [$block getCoreArea]
set offset [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  if {$clock_net eq "NULL"} { error "[$inst getName]/clk is open" }

  # Buffer in the logic in front of the pin edge (west in R0, east in MY)
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {$x + $side * $offset - ($side < 0 ? [$master getWidth] : 0)}]
  set buffer_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name  "clkbuf_sram_[string map {/ _} [file dirname [$inst getName]]]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock gate split
# ----------------------------------------------------------------------------
# A clock gate's enable must arrive before the gate's own clock, which runs
# ahead of its registers by the depth of the tree below the gate. The write
# capture gates take their enables from the wr_valid and wr_last ports,
# whose budget leaves about 300 ps inside the bank. On B9 and B12 each of
# them drove 258 registers spread 125 um up the beat channel: the tree below
# the gate was five levels deep, its clock pin came 371 ps ahead of the
# register mean, and the enables missed setup by 147.5 ps at SS. A gate with
# more than split_size registers is split by place, as the row groups of
# the top are: the registers are bisected along the longer side of their
# box until each part holds at most split_size, and each part gets a copy
# of the gate at its centre, on the same clock, enable and test enable. The
# tree below each copy is then one or two levels deep, and the balance below
# puts the delay the registers need ahead of the gate's clock pin.
set split_size 64

proc bank_split_parts {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bank_split_parts [lrange $sorted 0 $half-1] $size] \
                 [bank_split_parts [lrange $sorted $half end] $size]]
}

set split_lines {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $split_size} continue
  set parts [bank_split_parts $sinks $split_size]
  set index 0
  foreach part $parts {
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  lappend split_lines [format "%s: %d registers in %d parts" [$gate getName] [llength $sinks] [llength $parts]]
}
puts [join $split_lines "\n"]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT BUFx12 throughout: clock wire on M5, few levels and low insertion
# delay. The builder's dummy loads stop it (CTS-0118: no master found for its
# inverter in a session with several corners), so it balances without them.
#
# Clusters are held to 30 um and 16 sinks, the clock gates and SRAM buffers
# to groups of 4 within 40 um, and long tree wires get a buffer every 30 um.
# By default the builder sizes register clusters by the buffer's capacitance
# limit and groups the gates within 168 um, and the leaves of the wide
# capture branches then spanned the port-side SRAM column, whose routes made
# them the latest registers of the bank. On global route parasitics these
# settings took the register latencies from 373.5 to 567.7 ps down to 338.5
# to 497.1 ps at SS.
clock_tree_synthesis \
  -root_buf                      $clock_buffer \
  -buf_list                      $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_max_diameter  30 \
  -sink_clustering_size          16 \
  -macro_clustering_max_diameter 40 \
  -macro_clustering_size         4 \
  -distance_between_buffers      30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Tree buffers across the SRAMs
# ----------------------------------------------------------------------------
# The builder leaves a branch buffer on the near side of an SRAM when the
# leaves it drives lie beyond it: the beat 1 capture branch drove ten leaves
# in the channel east of a data SRAM from a buffer west of it. Only M5 and M6
# cross an SRAM, so the global route took that net around it, and those
# leaves came out up to 80 ps later than the placement estimate. Each tree
# buffer whose loads lie clear of the SRAMs, but whose box with them
# overlaps one, goes to the median of its loads, so that only its own input
# net has to find a way round.
proc bank_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set xs {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[bank_overlaps $srams [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]} continue
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] x0 y0
  if {[bank_overlaps $srams [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]} {
    $inst setLocation $x $y
    incr moved_buffers
  }
}
puts "tree buffers moved across an SRAM: $moved_buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only now
set ::clock_tree_built 1
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch and leaf balance
# ----------------------------------------------------------------------------
# The builder balances the clock gates' branches against the free-running
# registers coarsely. On this bank it put the write and read capture
# branches up to 84 ps ahead of the register mean at SS and the PLRU rows
# 56 ps behind it, hung each PLRU row gate's seven registers two buffers
# deep, and left 35 ps between the leaves of one wide branch. Every branch
# and leaf is aimed at one latency instead, the one that 85 % of the
# registers reach: early ones get tree buffers ahead of them, late ones move
# a level up. Raising is coarse, so the last two rounds only add buffers.
set buffer_step 24.0
set port_registers [bank_port_registers]
bank_balance_aims

set tree_before [bank_branch_lines $port_registers]
lappend tree_before {*}[bank_port_skew_lines $port_registers]
set target [bank_latency_share 0.85]

set balance_lines {}
foreach raise {1 1 0 0} {
  lappend balance_lines [format "aim %.1f ps: %s" $target [bank_balance_tree $target $buffer_step $master $raise]]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# The port budgets' reference register was picked before the balance; it
# is picked again at the new mean
bank_read_sdc $bank_sdc
set_propagated_clock [all_clocks]

set before {}
foreach corner {SS FF} {
  dict set before $corner setup [bank_slack $corner max]
  dict set before $corner hold  [bank_slack $corner min]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup only. Hold is repaired after global route, once the clock wires are
# routed: hold buffers put in on placement parasitics padded the write data
# inputs with up to ten buffers, which missed setup once the capture branches
# came out late on routed wires. The slew and capacitance margins cover the
# longer routed nets, on which the check SRAMs' write data broke the slew
# limit by 205 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
bank_check_constraints
bank_check_macros
bank_check_supplies

bank_save 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines {}
foreach corner {SS FF} {
  lappend lines [format "%s setup wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" $corner \
    [dict get $before $corner setup] [bank_slack $corner max] [bank_tns $corner max]]
  lappend lines [format "%s hold  wns %7.1f ps before repair, %7.1f ps after, tns %8.1f ps" $corner \
    [dict get $before $corner hold] [bank_slack $corner min] [bank_tns $corner min]]
}
lappend lines {*}[bank_clock_lines {SS TT FF}]
lappend lines {*}[bank_cell_lines]
lappend lines "clock gates split" {*}$split_lines
lappend lines "clock tree before the balance" {*}$tree_before
lappend lines "balance" {*}$balance_lines
lappend lines "clock tree after the balance and repair" {*}[bank_branch_lines $port_registers]
lappend lines {*}[bank_port_skew_lines $port_registers]
bank_report $bank_dir/reports/4_cts.txt $lines

report_clock_skew -setup -corner SS > $bank_dir/reports/4_cts_skew.txt
report_clock_skew -hold -corner FF >> $bank_dir/reports/4_cts_skew.txt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/4_cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $bank_dir/reports/4_cts_hold_paths.txt
