# ----------------------------------------------------------------------------
# placement_hold.tcl  Hold at the banks' inputs left to the global route
# ----------------------------------------------------------------------------
# Sourced by 4_2_repair, 4_3_hold and 4_4_shift. Their hold repair leaves the
# paths into the banks' input pins alone; 5_1_grt repairs them at SS once it
# has balanced the clock zones on the routed estimate, and 5_2_hold at FF
# and in shift mode.
#
# At placement the top's zones stand at their placement aims, 40 ps (row
# zones) and 80 ps (register tree) ahead of the banks' registers, so that
# 5_1_grt only has to add delay (4_1_cts.tcl); 5_1_grt brings them to 10
# and 25 ps. The banks' views raise each input's hold check to the earliest
# arrival that its port budget allows, counted from the banks' registers
# (budget_views.py), so a repair here pads every input path for the 30 to
# 55 ps by which its launching register still stands early. On T22, which
# repaired them here, 1,029 hold buffers lay on paths into bank pins, 299
# of them in the top rows of the base stage box (y 40 to 52 um), and its
# global route overflowed in the gcell rows at y 44.5 to 47.3 um, across
# the spine (runs/llc_slice_t23.rst). T23 left them alone in 4_2 and 4_3
# only, and the shift-mode repair in 4_4 then put 1,005 in (T22: 84).
#
# The exception lives in the session only: the saved database carries no
# constraint, and the stage reports read after restore_bank_input_hold.

# The inputs that carry a port budget into the views' hold checks
proc bank_input_pins {} {
  set pins {}
  foreach pattern {req_* rst_n wr_* cfg_*} {
    lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == llc_bank" *] \
                       -filter "direction == input && name =~ $pattern"]
  }
  return $pins
}

proc defer_bank_input_hold {} {
  set pins [bank_input_pins]
  if {![llength $pins]} { error "no bank input pins found" }
  set_false_path -hold -to $pins
  puts "bank input pins left to the global route's hold repair: [llength $pins]"
}

proc restore_bank_input_hold {} {
  unset_path_exceptions -hold -to [bank_input_pins]
}
