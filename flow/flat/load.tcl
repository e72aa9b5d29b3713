# ----------------------------------------------------------------------------
# load.tcl  The flat design in sta: netlists, parasitics and constraints
# ----------------------------------------------------------------------------
# Sourced by timing.tcl (flat timing) and eco.tcl (the top's flat ECO). Runs
# in sta from the project root. The top's netlist is linked with the
# partition's own netlist, so every copy is timed through its real cells,
# and each copy gets the partition's SPEF under its instance path.
source flow/common/asap7.tcl

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set out_dir      $::env(FLAT_OUT)
set platform_dir $::env(PLATFORM_DIR)
set top          $::env(FLAT_TOP_MODULE)
set block        $::env(FLAT_BLOCK_MODULE)
file mkdir $out_dir

# Printed output of a command; a warning or error in it stops the session,
# since a constraint or parasitic that does not land leaves paths untimed
proc quiet {what body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    puts $text
    return -options $options $result
  }
  if {[regexp -line {^(Warning|Error)[^\n]*} $text line]} {
    puts $text
    error "$what: $line"
  }
  return $text
}

# Each file is written whole once its lines are known
proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# The partition a pin belongs to: a copy's instance path, or the top
proc partition {pin} {
  global copies
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return top
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# ASAP7's clock gate gives its falling arc a condition that disables the
# default arc, so a gate held open (shift mode) passes no rising edge and
# leaves its registers unclocked. Each Liberty that has the arc is read from
# a copy without that condition.
proc mended_liberty {file folder} {
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $file
  }
  file mkdir $folder
  set copy $folder/[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach file [asap7_libs $platform_dir $corner $srams] {
  read_liberty [mended_liberty $file $out_dir/liberty]
}
read_verilog $::env(FLAT_BLOCK_V)
read_verilog $::env(FLAT_TOP_V)
link_design $top

set copies {}
foreach cell [get_cells -filter "ref_name == $block" *] {
  lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
  error "$top holds no instance of $block"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
quiet "top parasitics" { read_spef $::env(FLAT_TOP_SPEF) }
foreach copy $copies {
  quiet "parasitics of $copy" { read_spef -path $copy $::env(FLAT_BLOCK_SPEF) }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC of the mode, read once the parasitics are in, so that its
# port budgets count from the flat design's mean clock arrival
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch { read_sdc $::env(FLAT_SDC) } result options]
set text [sta::redirect_string_end]
if {$code == 1} {
  puts $text
  return -options $options $result
}

# The top's SDC sees each copy as a macro, so a false path may end at a
# copy's input pin. Flat, that pin is hierarchical, and sta drops it as an
# endpoint (STA-1551). Each such false path is applied again through the
# pin, which cuts the same paths; any other warning stops the session.
set dropped {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning 1551: (\S+) line (\d+), '(.+)' is not a valid endpoint\.$} $line -> file number pin]} {
    dict lappend dropped "$file $number" $pin
  } elseif {[regexp {^(Warning|Error)} $line]} {
    puts $text
    error "constraints: $line"
  }
}

# The whole command that ends on a line of an SDC file
proc sdc_command {file number} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set first [expr {$number - 1}]
  while {$first > 0 && [string match {*\\} [lindex $lines [expr {$first - 1}]]]} {
    incr first -1
  }
  return [string map {"\\\n" " "} [join [lrange $lines $first [expr {$number - 1}]] "\n"]]
}

set through_pins 0
set false_sides {}
dict for {place pins} $dropped {
  set command [sdc_command {*}$place]
  if {![regexp {^set_false_path((?:\s+-(?:setup|hold))?)\s+-to\s} $command -> flags]} {
    error "constraints: $place ends on a copy's pin, but is no false path: $command"
  }
  foreach pin $pins {
    if {[partition [get_pins $pin]] eq "top"} {
      error "constraints: $place names $pin, which is not a copy's pin"
    }
  }
  set flags [string trim $flags]
  set_false_path {*}$flags -through [get_pins $pins]
  incr through_pins [llength $pins]
  foreach pin $pins {
    dict set false_sides $pin [dict get {"" {max min} -setup max -hold min} $flags]
  }
}
set_propagated_clock [all_clocks]

# The partition's SDC derates its SRAMs, which have typical views only. The
# top's SDC holds no SRAM, so the derate is repeated here.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

