===============================================
llc_slice: global and detailed route, first GDS
===============================================

1. Run
======

The database of the new tree (runs/llc_slice_clock_tree.rst) was routed
globally, repaired at SS, routed again from scratch, repaired for hold at
FF and routed again, then routed in detail on M2 to M7 with the grid on
M8 and M9. The incremental route after repair, which had run 13 minutes
without output on the first tree's database, is replaced by a whole new
global route (2 to 3 minutes each). The nets between clock buffers route
on M6 and M7: the trunk took 992 um of M7 and 16 um of M6.

The detailed router converged in seven iterations, 1 h 50 min on 6
threads, with a peak of 21 GB::

   [INFO DRT-0199]   Number of violations = 10417.    (iteration 0, 37 min)
   [INFO DRT-0199]   Number of violations = 1568.     (iteration 1, 42 min)
   [INFO DRT-0199]   Number of violations = 1020.     (iteration 2, 18 min)
   [INFO DRT-0199]   Number of violations = 20.       (iteration 3, 9 min)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 936946 um.
   Total number of vias = 340873.

The final stage first stopped on the fillers (``DPL-0050 No fillers found
for LVTN``): every threshold flavour needs its own filler, and only the
RVT ones were listed. With all three it placed 1,076,386 fillers. The GDS
merge reads the technology's LEF paths relative to the DEF's folder; the
merged layout holds 428,595 via instances and eight ``llc_bank`` cells,
with the bank's SRAMs left as empty cells as in the bank's own stream.

2. Timing
=========

Figures of each stage are compared below, at SS unless marked; the routed
ones come from a session of the views stage on the extracted SPEF.

=========================  ============  ============  ============  ============
figure                     4_3 (tree)    5_1 (route)   5_2 (FF)      6_final
=========================  ============  ============  ============  ============
setup WNS                  -13.9 ps      -103.5 ps     -             -214.3 ps
setup TNS                  -38.4 ps      -5,136 ps     -             -47,315 ps
setup WNS at TT            -             -             -             +11.0 ps
hold WNS at SS             +3.3 ps       -10.6 ps      -             -15.7 ps
hold WNS at FF             +5.7 ps       -             -8.4 ps       -18.0 ps
overflow                   -             0             0             -
router markers             -             -             -             0
cells (no fill)            38,843        39,224        40,083        40,083
=========================  ============  ============  ============  ============

Every setup miss at SS is the write bus from the merge register into the
banks of the top row::

   u_merge_xbar/bus_data[55]$_DFF_P_/CLK (SDFHx1)         827.5
   place17600/Y (BUFx12f_ASAP7_75t_SL)           147.4   1119.2
   rebuffer22258/Y (BUFx12f_ASAP7_75t_SL)         93.0   1446.1
   bank[7].u_bank/wr_data[55] (llc_bank)                 1451.7
   bank[7].u_bank/clk (llc_bank)                         1291.6
   library setup time                            -52.9   1237.4
   slack (VIOLATED)                                      -214.3

Two causes add up. The 650 um flight has repeaters up to 200 um apart on
M3 and M5, and the routed wires between them take up to 147 ps. The
merge register's clock branch also came out late: with routed parasitics
the top's registers sit at 732 to 812 ps against the bank registers at 719
(top rows) to 744 ps (bottom rows), where the tree had balanced them to
within 12 ps on the placement estimate. The routed trunk stages take 66 to
76 ps against 51 to 58 estimated, and the lower branch, which carries the
register branches, reaches its banks 25 ps after the upper one.

3. Open
=======

- The write-bus flight to the top row misses setup by 214 ps at SS. Its
  repeaters need to stand closer (100 um) and the merge register's branch
  should be balanced on routed clock parasitics, or clocked early on
  purpose; the bank's own long write-data setup (53 ps at the pin, the
  bank's open item) takes part of the cycle too.
- Hold misses by 15.7 to 18.0 ps at every corner after routing; no hold
  repair runs on routed parasitics.
- One tie cell drives the 286 gates at the head of the top row's return
  chain (2 ns of slew). ``repair_tie_fanout`` is now in the placement stage,
  but this database predates it.
- The later bank views (re-closed bank) were not used.
