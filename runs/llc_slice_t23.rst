======================================================================
llc_slice T23 to T26: the top's global route on the budget-bound views
======================================================================

1. Runs
=======

T22 (``llc_slice_t22.rst``), the first top held to the bank's port
budgets through B18's views, stopped at global route with a total overflow
of 528. This record finds the three causes on T22's database and carries
the fixes into T23 to T26, each built in ``build/llc_slice`` on B18's
routed-stage views from T22's synthesis and floorplan (``make
llc_slice-route``), at the pinned thread counts.

========  ======================  ============================================
run       flow, started from      change against the run before
========  ======================  ============================================
T23       part of 944cd0c,        4_2_repair and 4_3_hold leave the paths into
          3_2_place (22:37 UTC)   the bank pins to the global route
                                  (``placement_hold.tcl``); M4 keeps all its
                                  tracks at global route
T24       944cd0c without M7's    the clock nets between buffers take M4 to M7
          change, 5_1_grt         from the global route on (M6 and M7 before)
          (23:50)
T25       944cd0c, 5_1_grt        M7 keeps all its tracks at global route
          (00:16)
T26       f9f7dc7, 4_2_repair     4_4_shift leaves the paths into the bank pins
          (00:35)                 to the global route as well
========  ======================  ============================================

T23 and T24 were stopped once the probes below had shown that their
settings could not route; T25 was stopped at the 39th of its first 100
congestion rounds, still overflowing, once the probes showed the hold
buffers that its 4_4_shift had put in to be the remaining cause.

2. The three causes, found on T22's database
============================================

Each probe is a global route of T22's ``4_4_shift.odb`` at SS with
``flow/llc_slice/diag/route_probe.tcl`` (a diagnostic, not a stage), with
the flow's reserves (0.25 of M2 and M3, 0.15 of M5, 0.10 of M6) unless the
table says otherwise; "removed" takes out the 1,029 hold buffers whose
fan-out reaches a bank input pin first. Overflow is the router's total
after the rounds named; the rounds end early when the router drops the
clock root's rule (GRT-0273) and starts them again.

=====  ==========  ==========  ============  ==========  =======================
probe  M4 / M7     clock       hold          rounds      overflow (M3, M5, M6,
       reserve     layers      buffers                   M7)
=====  ==========  ==========  ============  ==========  =======================
a      0 / 0.10    M6-M7       as placed     30 + 30     418 (65, 33, 241, 78)
b      0 / 0.10    M6-M7       removed       30 + 30     314 (36, 25, 207, 44)
c      0 / 0.10    M6-M7       removed       20 + 20     331 (40, 12, 227, 51)
g      0 / 0.10    M6-M7, no   removed       20 + 20     354 (31, 24, 243, 55)
                   critical
                   nets
f      0 / 0.10    M4-M7       removed       20 + 20     77 (38, 20, 2, 17)
h      0 / 0       M4-M7       removed       20          0, no rule dropped
=====  ==========  ==========  ============  ==========  =======================

- **M4 at the banks' port edges.** Within the pins' depth the bank's
  abstract leaves M4 free only at each pin (B17 on). The router rounds a
  reserved edge's tracks down, so a gcell row with three pins had two
  tracks under the 0.25 reserve: 14 of T22's overflowing gcells lay in the
  gcell column x 167.01 to 167.58 um, each with capacity 2 and usage 3. No
  probe with M4 whole has one.
- **The clock's only horizontal layer.** The clock nets between buffers
  were held to M6 and M7, so the register tree's upper levels had M6 alone
  to run along the band. Read from the usage the router wrote to the gcell
  grid (probe e, five rounds, the settings of c), the M6 overflow lay in the
  band's middle, x 130 to 270 um and y 5 to 20 um, with no horizontal
  overflow of all layers together. With M4 to M7 for the clock nets it fell
  from 227 to 2 (c to f).
- **The rows above the base stage box.** The rest lay in the gcell rows at
  y 44.5 to 47.3 um across the spine, one to three vertical tracks a gcell
  over on M3, M5 and M7 (the bus crossing of T11 and T12, which the clock
  root's rule crosses too). With M7 whole, probe h ended without overflow
  within its twenty rounds and kept every rule.
- **Hold buffers at the bank inputs.** Removing the 1,029 buffers took the
  overflow from 418 to 314 (a to b). 299 of them stood in the top rows of
  the base stage box (y 40 to 52 um).

3. Figures through the flow
===========================

=========================  ====================  ====================  ====================
stage                      T22                   T23                   T26
=========================  ====================  ====================  ====================
4_2_repair, SS             1,055 endpoints,      949 endpoints,        as T23
                           2,038 hold buffers    1,919 hold buffers
4_3_hold, FF               3,294 endpoints,      2,826 endpoints,      as T23
                           3,752 hold buffers    3,308 hold buffers;
                                                 bank inputs left at
                                                 -57.6 ps
4_4_shift                  84 hold buffers       1,005 hold buffers    81 hold buffers
cells after 4_4_shift      48,998                48,957                48,033
=========================  ====================  ====================  ====================

T23's shift-mode repair in 4_4_shift put 1,005 hold buffers on the paths
that 4_2 and 4_3 had left: the bank's views carry one hold check for both
modes. T23 therefore reached the global route with as many cells as T22,
and T25, on T23's 4_4_shift, was still overflowing after 39 rounds where
probe h had none after 20. T26 leaves the bank inputs in 4_4_shift too.

4. T26 at global route
======================

T26's 5_1_grt routed without overflow on its first route (13 rounds) and
again after its repair (14 rounds), with no rule dropped; the clock
trunk's five nets lie on M7 (1,127 um of guides) and M6 (43 um), the other
clock nets between buffers take 6,060 um of M4 beside M6 and M7. After
the zone balance the hold repair at SS found 53 endpoints (53 hold
buffers), against the 1,055 of T22's placement-stage repair at SS: with
the zones at their routed aim the bank inputs' hold floors cost a few
buffers. Figures of ``5_1_grt.txt``:

===========================  ==============================================
setup at SS                  -21.2 ps after the zone balance, -5.7 ps (one
                             endpoint) after repair
hold at SS                   -9.3 ps, +12.2 ps after repair
cells                        48,447
zones (repaired round)       bank registers 654.7 ps; base 636.1 (aim
                             629.7), rows 638.9 to 658.4 (aim 644.7), the
                             divider zone 653.2 (aim 629.7): row 3 13.6 ps
                             and the divider zone 23.4 ps late
final congestion report      0 overflow on every layer; M3 54.6%, M5
                             32.3%, M7 14.8% used
===========================  ==============================================

The hold sessions on the global route (5_2_hold, one mode and corner a
session, at 8 threads, 20 minutes):

=====================  ====================================================
session                figures
=====================  ====================================================
slew, SS, 45%          pins over the margin 1,362 (worst 315.0 ps) to 22
                       (193.8 ps); setup -5.7 to +21.6 ps; hold at SS
                       +12.2 to -14.6 ps
func, SS+FF, 12 ps,    FF hold -34.3 ps (2,604 endpoints, -2,032 ps) to
delay cells            +10.3 ps, SS hold +19.5 ps; 2,573 cells in (51,588);
                       setup at SS +21.6 to **-36.2 ps** (u_fill_buffer's
                       ``in_data[39]``, ``[34]`` and ``[37]`` registers,
                       five endpoints below 0, -88.4 ps in all)
func, FF, 8 ps         hold +5.2 to +9.6 ps
shift, SS, 20 ps       hold -40.4 to +20.0 ps
shift, FF, 12 ps       hold -4.7 to +9.4 ps; 52,085 cells
=====================  ====================================================

The setup loss in the functional session lies on the fill buffer's input
registers, whose hold the session repaired with the setup margin of 20 ps
in force; why it fell 58 ps there was not analysed. The detailed route
(5_3_route) started at 02:10 UTC; its passes left 33,095, 12,044 and 9,154 violations (T19 routed in 7
passes from a first pass of the same order; T18, which did not converge,
left 1,964 at its eighth). It was still running, in its fourth pass, when
this record was written, and ends with the session, unfinished.

4. Not run
==========

The detailed route did not finish. The ECO stages on B18's final views, T26's final
database, its sign-off and the flat run F12 (which would judge every bank
port against its budget and regenerate ``doc/port_budgets.rst``) were not
run. The placement stages of T26 (T23's 3_2_place) made their congestion
estimate with the reserves of 944cd0c's first state (M7 0.10) and the
clock on M6 and M7; 3_2_place now estimates with 5_1_grt's settings.
