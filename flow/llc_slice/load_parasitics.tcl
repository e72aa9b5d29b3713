# ----------------------------------------------------------------------------
# load_parasitics.tcl  Corners loaded with their parasitics ahead of the SDC
# ----------------------------------------------------------------------------
# The constraints time the ports from the register nearest the clock's mean
# arrival (at_mean_arrival), which is chosen when the SDC is read. load.tcl's
# load_corners reads the SDC before any parasitics, so the flow chose that
# register on wireless arrivals while sign-off, which reads its SPEF first,
# chose it on extracted wires. On T16 the two differed enough that shift
# hold read +20.1 ps in the flow at placement and -84.1 ps by sign-off on the
# same scan input. Here the parasitics come first: the script 'parasitics'
# runs in the caller's scope after the database and the wire figures are
# loaded, and the SDC after it.
#
# The sequential libraries come from flow/common/timing_liberty.sh (in
# TIMING_LIB_DIR), whose clock gates pass the clock in scan shift mode as
# sign-off's timing does; the others from the platform copy.
proc timing_liberty {lib} {
  set name [file tail $lib]
  if {![regexp {^asap7sc7p5t_SEQ_} $name]} { return $lib }
  set derived $::env(TIMING_LIB_DIR)/$name
  if {![file exists $derived]} { error "no timing library $derived" }
  return $derived
}

proc load_corners_with_parasitics {name corners sdc parasitics} {
  global build platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(BANK_LEF)
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {L R SL} {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
        read_liberty -corner $corner [timing_liberty $lib]
      }
    }
    read_liberty -corner $corner $::env(BANK_LIB_$corner)
  }
  read_db $build/$name.odb

  source $platform_dir/setRC.tcl
  # Clock wires at the trunk rule's figures (4_1_cts.tcl)
  set_wire_rc -clock -resistance 2.5e-03 -capacitance 0.16
  set_routing_layers -signal M2-M7 -clock M6-M7

  uplevel 1 $parasitics

  set messages [capture { read_sdc $sdc }]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    error "$sdc gives warnings"
  }
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port reference: $key"
  }
}
