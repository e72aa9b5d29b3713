# ----------------------------------------------------------------------------
# 5_5_flat.tcl  The flat ECO's netlist and swaps on the top's database
# ----------------------------------------------------------------------------
# FLAT_ECO_PHASE netlist writes the flavour ECO's netlist (5_4_swap) for
# flow/flat/eco.tcl; apply gives the cells in FLAT_ECO_DIR/swaps.tsv their
# new flavour and saves 5_5_flat. A swap keeps the footprint and the pins,
# so the routed wires stay as they are.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

set phase $::env(FLAT_ECO_PHASE)
set dir   $::env(FLAT_ECO_DIR)
read_views
read_db $build/5_4_swap.odb
set block [ord::get_db_block]

if {$phase eq "netlist"} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $dir/llc_slice.v
  exit
}
if {$phase ne "apply"} { error "FLAT_ECO_PHASE is netlist or apply, not $phase" }

set stream [open $dir/swaps.tsv]
set count 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 2} { error "$dir/swaps.tsv: unparsed line: $line" }
  lassign $line name master_name
  # The database keeps a bus bit's brackets escaped in a flattened name,
  # and a slash that is part of a name, not a level of the hierarchy
  # (a clock buffer named after the net 'u_write_buffer/slot_clk[0]'), as
  # well; the netlist that sta reads drops both. Failing the direct
  # lookups, the name is matched with every escape removed.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
  if {$inst eq "NULL"} {
    if {![info exists plain_names]} {
      array set plain_names {}
      foreach candidate [$block getInsts] {
        set plain [string map {"\\" ""} [$candidate getName]]
        if {[info exists plain_names($plain)]} { set plain_names($plain) AMBIGUOUS } \
        else { set plain_names($plain) $candidate }
      }
    }
    if {[info exists plain_names($name)]} {
      if {$plain_names($name) eq "AMBIGUOUS"} { error "instance $name matches more than one cell" }
      set inst $plain_names($name)
    }
  }
  if {$inst eq "NULL"} { error "no instance $name" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set old [[$inst getMaster] getName]
  if {[regsub {_(L|R|SL)$} $old ""] ne [regsub {_(L|R|SL)$} $master_name ""]} {
    error "$name: $old and $master_name are not flavours of one cell"
  }
  $inst swapMaster $master
  incr count
}
close $stream
check_legal
save_stage 5_5_flat
report_stage 5_5_flat [list [format "%-24s %d" flat_swaps $count]]
