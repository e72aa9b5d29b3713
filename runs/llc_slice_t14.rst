========================================================
llc_slice T14: the staged top on the routed bank's views
========================================================

1. Run
======

T14 builds the top of the staged RTL (commit 4707a55) on B9's views, the
first views of a routed bank of that RTL (register mean 445.8 ps at SS,
276.1 ps at FF, one session a corner). It runs from the floorplan, since
the bank's abstract changed, through global route on 8 threads and the
detailed route on 10, with two changes from T13:

- commit 55616d4: the functional SDC cuts the paths from the ``scan_in``
  ports to the top's registers (T13's two setup misses at global route,
  -72.8 and -51.0 ps, were ``scan_in[155]`` and ``scan_in[141]`` into
  chains that start far up the spine). The cut ends at the top's
  registers, since cut at the ports it left the banks' ``scan_in`` pins
  with no arrival (128 unconstrained endpoints in ``check_setup``).
  ``make llc_slice-scan-ports`` proves the structure behind it on the
  stitched netlist: 156 ports reach 128 bank ``scan_in`` pins and 28 scan
  data pins through 823 repeaters, and 6,604 scan enables and 8 bank
  ``scan_en`` pins come from ``scan_en`` (6,768 checks passed on
  ``3_2_place``).
- commit 5d4f50b: the global route stage takes a placement estimate ahead
  of the routed one after the clock leaves are strengthened and before the
  repair. Its first run stopped there with EST-0104 after one leaf was
  resized (``clk_row0_node_0``, 57.6 ps at its registers).

2. Figures
==========

The stage reports give the figures below (SS unless marked).

==========================  ============================================
stage                       figures
==========================  ============================================
3_2_place                   39,948 cells, setup +1.8 ps
4_1_cts                     bank clock pins 254.8 to 256.3 ps, bank
                            registers 701.3 ps, top registers 676.6 to
                            740.6 ps (mean 694.4), 66 delay buffers
4_2_repair                  setup +10.5 ps, hold +2.7 ps, 43,674 cells
4_3_hold                    hold at FF +5.4 ps, 47,071 cells
4_4_shift                   shift hold at SS +17.9 ps
5_1_grt                     0 overflow after both routes (10 and 10
                            rounds), setup +8.2 -> +13.5 ps, hold -20.4
                            -> -5.8 ps, 47,466 cells
==========================  ============================================

At global route the bank clock pins lie within 9.8 ps of each other (301.7
to 311.5 ps, against 17.8 ps on T13), which meets the aim of about 10 ps.
The global route moved the top's registers later than the banks': the bank
registers' mean is 751.3 ps and the top registers' 801.9 ps (744.3 to
827.2 ps). Every spine flight has slack at global route, the least 13.5 ps
on ``write`` into bank 3 (``5_1_grt_spine_flights.txt``).

3. Detailed route and final database
====================================

The detailed route of commit 5d4f50b ran on 10 threads and converged in
24 rounds to 0 violations in 41 minutes (peak 13.0 GB), against 1 h 54 min
on 7 threads for T9::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1113644 um.
   Total number of vias = 501862.

The final stage placed 1,032,577 fillers, wrote the DEF, netlist and SPEF,
and the GDS was streamed with B9's bank layout merged. The ECO stage
(``5_4_eco``) was not run: the flat run F4 showed a clock offset that an
ECO on this tree cannot mend (``flat_f4.rst``).

4. Sign-off without drc
=======================

``signoff run`` of the groups logic, layout and timing and the lvs check
ran on T14's final database with B9's views and layout (``-D bank``), 4
cores, from commit 5d4f50b's checkout; the function checks and drc were
left out, so its verdict is partial. Size, structure, equivalence, rtl,
placement, grid, macros, corners, parasitics, clocks, sdc, constrained,
exceptions, power and lvs passed; the other results are listed below.

============  ========  ===================================================
check         result    figure or first item
============  ========  ===================================================
ir            pass      0.96% on VDD, 0.59% on VSS (limit 2%), fed at the
                        bumps; the pending row from T9 was stale
crossings     fail      128 unlisted crossings from ``scan_in`` to the
                        banks' ``scan_in`` pins, which the new false path
                        left without a timed path; listed as scheme
                        ``other`` in commit e4ceca4, after which
                        ``--only crossings`` passed 5 of 5
slack         open      setup -151.8 ps at SS (103 endpoints); hold -122.0,
                        -119.6 and -118.0 ps at SS, TT and FF; shift hold
                        -123.3 ps; removal in shift -55.1 ps at FF
electrical    fail      slew 102 pins over at SS, worst 666 ps behind the
                        reset hold delay chain; 34 ports meet logic with no
                        buffer
============  ========  ===================================================

The setup and hold misses have the cause found flat (``flat_f4.rst``):
the top's own registers run about 145 ps behind the banks' once routed.
The worst setup path launches from the core reset's second stage into the
error register, and the worst hold paths run from a bank's error outputs
into the same register.

5. Where the late tree came from, and an ECO trial
==================================================

A diagnostic read of T14's databases (not committed; one session on the
global route's estimate of ``5_1_grt`` and one on the SPEF of ``6_final``,
B9's views, SS) gives the clock arrival at each zone head and the mean of
each zone's registers.

=======================================  ==========  ==========
point (SS)                               global      extracted
                                         route
=======================================  ==========  ==========
bank clock pins, mean                    306.6 ps    388.7 ps
``clk_regs_branch`` input                255.1 ps    326.4 ps
first delay buffer after the branch      331.1 ps    474.1 ps
``clk_regs_head`` input                  529.7 ps    693.0 ps
register tree zone (5,547 registers)     808.3 ps    989.5 ps
row zones (4 groups, 953 registers)      753.9 to    827.3 to
                                         770.6 ps    865.8 ps
=======================================  ==========  ==========

The bank pins grew 82 ps from global route to extraction, the row zones
73 to 105 ps, the register tree 181 ps. 72 ps of the register tree's
excess is one wire: the branch from the trunk beside the lowest row's tap
to the register tree's root, 222 um on the plain rule without a repeater
(76 ps at global route, 148 ps extracted). The rest of its excess over the
bank pins, about 26 ps, lies in its delay chain and tree. T15 repeats
that branch and balances the zones again on the global route.

The top ECO (``5_4_eco``) was tried on T14's routed database on 5
threads, its first run. On the extracted parasitics the hold repair put
in 5,184 buffers (hold -122.0 to +6.0 ps at SS), and 9,235 nets lost their
wires. The incremental global route took about 28 minutes on one thread,
and the detailed route's first pass reported 19,028 violations at half
way. The trial was stopped there to free the cores for T15 and B13. It shows
that the repair and the incremental global route run on the routed top;
whether the detailed route converges, and how long it takes, was not
seen. T15, whose tree should leave far fewer hold misses, is the next
test.
