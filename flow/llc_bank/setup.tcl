# ----------------------------------------------------------------------------
# setup.tcl  Paths and settings of the bank stages
# ----------------------------------------------------------------------------
# BANK_DIR moves a trial run's databases out of the way of the main one
set bank_dir     [expr {[info exists ::env(BANK_DIR)] ? $::env(BANK_DIR) : "build/llc_bank"}]
set platform_dir build/platform/asap7
set bank_srams   {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set bank_sdc     constraints/llc_bank_func.sdc

source flow/common/asap7.tcl
source $platform_dir/liberty_suppressions.tcl

set_thread_count $::env(BANK_THREADS)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Derived in the integration notes, section 2. Width is a multiple of 1.728 um
# (site, M1, M3, M5 and M7 pitches), height of 8.64 um (row, M4 and M6
# pitches), so both orientations of the bank land on the slice's tracks.
set bank_width      167.616
set bank_height     181.440
set bank_row_margin 0.27

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set bank_signal_layers M2-M6
set bank_clock_layers  M4-M6
set bank_pin_layer     M4

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
# Read the SDC; a warning while reading it (an object that matches nothing)
# stops the stage
proc bank_read_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+[^\n]*} $text line]} {
    error "constraints in $file: $line"
  }
}

# Open a saved stage with the slow corner's views and the functional SDC
proc bank_open {stage} {
  global bank_dir platform_dir bank_srams bank_sdc
  global bank_signal_layers bank_clock_layers asap7_dont_use
  read_db $bank_dir/$stage.odb
  asap7_read_libs $platform_dir SS $bank_srams
  bank_read_sdc $bank_sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $bank_signal_layers -clock $bank_clock_layers
  set_dont_use $asap7_dont_use
}

# Save a stage's database
proc bank_save {stage} {
  global bank_dir
  write_db $bank_dir/$stage.odb
}

# Write a few report lines, also to the log
proc bank_report {file lines} {
  set handle [open $file w]
  foreach line $lines {
    puts $handle $line
    puts $line
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
# Every endpoint constrained, every input and output delayed, no loop
proc bank_check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "check_setup is not clean"
  }
}

# Each SRAM fixed inside the core, R0 or MY, on the M4 grid and apart from
# the others
proc bank_check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set pitch  [ord::microns_to_dbu 0.048]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name stands [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box yMin] % $pitch != 0} {
      lappend faults "$name is off the M4 grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] != 22} {
    lappend faults "[expr {[llength $boxes] / 2}] SRAMs, not 11"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Every supply pin of every instance on its net, and each net's grid whole.
# Before detailed placement the cells sit off the rails, so the grid alone is
# checked (-floorplanning).
proc bank_check_supplies {{legal 1}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$options
  check_power_grid -net VSS {*}$options
}
