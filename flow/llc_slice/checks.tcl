# ----------------------------------------------------------------------------
# checks.tcl  Stage checks of the slice top
# ----------------------------------------------------------------------------
# Each check stops the stage with an error, so that make fails on it.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# check_setup prints one warning block per kind of fault, and nothing when
# every endpoint is constrained, every input and output has its delay, every
# register has one clock and no loop is cut.
proc check_constraints {} {
  set found [capture {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
      -no_input_delay -loops -generated_clocks
  }]
  if {[string trim $found] ne ""} {
    puts $found
    error "check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank is placed and fixed inside the core, overlaps no other, faces the
# spine (MY in the west column, R0 in the east) and has every signal pin on a
# track of its layer.
proc check_banks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "bank $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "bank $name lies outside the core"
    }
    foreach other $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
          [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        error "bank $name overlaps another bank"
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [expr {[$box xMax] <= $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      error "bank $name is placed [$inst getOrient], not $wanted"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      lassign [$iterm getAvgXY] found x y
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set on [expr {[lsearch -exact -integer -sorted [$grid getGridY] $y] >= 0}]
      } else {
        set on [expr {[lsearch -exact -integer -sorted [$grid getGridX] $x] >= 0}]
      }
      if {!$on} {
        error "bank $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
  }
  if {$count == 0} {
    error "no bank is placed"
  }
  puts "banks: $count placed, fixed, facing the spine, pins on track"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on its net. Once cells are legal, the grid is also
# traced from its pins down to every cell rail.
proc check_supplies {{traced 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  if {!$traced} {
    puts "supplies: every supply pin on its net"
    return
  }
  foreach net {VDD VSS} {
    set found [capture { check_power_grid -net $net }]
    if {[regexp {WARNING|ERROR} $found]} {
      puts $found
      error "power grid of $net does not reach every cell"
    }
  }
  puts "supplies: every supply pin on its net, grids reach every cell"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc check_legal {} {
  set found [capture { check_placement -verbose }]
  puts $found
  if {[regexp {ERROR|WARNING|[Vv]iolation} $found]} {
    error "placement is not legal"
  }
  puts "placement: legal"
}
