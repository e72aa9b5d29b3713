=====================================================================
llc_slice T16: mended port buffers and zone leads by zone, on B14
=====================================================================

1. Run
======

T16 builds the top of the staged RTL (commit 4707a55) from an empty
build folder on B14's early views, written from B14's detailed route
(``make llc_bank-views-early``, ``build/llc_bank/views_5_2_route``) while
the bank's ECO ran: ``make llc_slice-final
SLICE_BANK_VIEWS=build/llc_bank/views_5_2_route SLICE_THREADS=7``. The
scripts are those of commit f512f6b and after: the port buffers of commit
53af8e7, which keep each port on its own net, and zone leads by zone (80
ps for the register tree and the divider zone, 40 ps for the rows at
placement; 25 and 10 ps at global route). The final database is taken
from the ECO since commit 1706b61.

The early views give the bank's register mean as 394.2 ps at SS; the
final views of B14 give 394.4 ps. Their abstracts differ in a few
obstruction rectangles next to the port pins, where B14's ECO rerouted
port nets, so the top is to be built again on the final views before it
can be signed off with B14.

Floorplan to placement took 5 minutes, the tree stages 14, the global
route 27 and the detailed route 24 on 7 threads.

2. Figures
==========

==========================  ============================================
stage                       figures (SS unless marked)
==========================  ============================================
3_2_place                   1,268 ports buffered, 41,483 cells, setup
                            +17.6 ps
4_1_cts                     bank pins 253.7 to 255.2 ps; zones at their
                            aims after 38 delay buffers (rows 600.0 to
                            616.0 ps against 608.6, register tree 561.7
                            and divider zone 562.3 against 568.6; bank
                            registers 648.6 ps)
4_2_repair                  setup +20.8 ps, hold -46.1 -> +1.2 ps
4_3_hold                    hold at FF +5.8 ps, 47,270 cells
4_4_shift                   shift hold +20.1 ps at SS
5_1_grt                     0 overflow; setup +11.1 ps, hold -10.6 ps;
                            47,775 cells; 0 bare ports
5_3_route                   0 router violations
extracted (5_3_route)       setup -30.2 ps (TNS -31.7 ps), hold -14.2
                            ps at SS and -24.9 ps at FF (TNS -7,738 ps),
                            38 slew violations
==========================  ============================================

At global route, after repair, the bank pins agree within 1.6 ps (254.2
to 255.8 ps), the top's registers lie between 613.4 and 680.2 ps with a
mean of 630.2 ps against the banks' registers at 649.2 ps, and the
divider's registers at 653.8 ps. Against T15 (register tree 25.1 ps and
divider zone 29.7 ps after the banks' registers) the register tree now
comes 22.4 ps ahead of them and the divider zone 4.6 ps after.

The zone balance at global route measured all zones early and put one
or two delay buffers ahead of each head, but a buffer there cost 21 to
72 ps instead of the 20 ps it assumed (the divider zone 72 ps, the
register tree 61 ps), and its second measurement read every zone and
the bank pins about 78 ps later than the first, before the repair's
estimate brought them back. After repair the divider zone was 29.6 ps
and two rows 13.9 and 17.9 ps later than their aims; the stage only
adds delay, so they stayed. The per-buffer step at this stage is the
next thing to measure.

Extracted, the top reads setup -30.2 ps and hold -24.9 ps at FF before
its ECO (T15: -65.5 and -47.6 ps by sign-off).

3. ECO
======

The ECO on the extracted wires repaired 179 slew violations with 250
buffers and put in 2,454 hold buffers; 5,334 nets lost their wires. Its
detailed route stopped on a pin without access point (DRT-1231) four
times; each retry freed the named net and started again from more
violations (9,338, 9,979, 10,555, 11,108), and the stage stopped after
its fourth run. Commit 6b3102f then frees every signal net's wires after
the first stop, keeping the guides, and runs the router once more.

The second ECO run (commit 6b3102f, same repair: 250 repair and 2,454
hold buffers, 5,334 nets touched) stopped on the same first pin, then
freed all 40,915 wired signal nets, kept their guides and routed again.
That route went from 14,392 violations to 597 and stayed there for its
last 50 passes: shorts (284), end-of-line keep-outs (151), metal spacing
(80) and cut spacing (50), many of them at the south-edge port pins
(``wr_data``, ``fill_data``) and between the write and fill buffers'
registers, where the hold buffers crowd the rows. The stage saved the
database with those 597 router violations (50,479 cells), and the final
stage, its GDS and the sign-off run below are taken from it as they
stand; the top's DRC cannot pass on it.

4. Sign-off of the final database
=================================

``signoff run signoff/llc_slice.toml --only logic,layout,timing,lvs -j 8``
(1,930 s) on T16's final database, with B14's final views as the bank
(``-D bank`` left at ``build/llc_bank``):

=================  ========  =============================================
check              result    figure or first item
=================  ========  =============================================
slack              open      setup -10.1 ps at SS (1 endpoint, the core
                             reset's second stage into
                             ``u_scheduler/sweep_done``); hold -0.6 ps at
                             TT and -2.2 ps at FF (3 endpoints,
                             ``u_csr/write_error`` into the AXI port's scan
                             input); shift hold -84.1 ps at SS
                             (``scan_in[135]``), -66.8 ps at FF
                             (``axi_awaddr[10]``); shift removal -12.2 to
                             -35.7 ps on ``rst_axi_n``
macros             fail      the bank's abstract differs on M4 from the
                             one the layout was made with (early views)
routing            fail      one M6 short between ``bank[0].u_bank`` and
                             ``net28584`` on the bank's edge
electrical         fail      only on its stale pending row: no slew or
                             capacitance violation (T15: 32 slew pins)
structure, equiv,  pass      the port-buffer defect of T15 is gone
rtl, crossings,
placement, power,
lvs, grid, ir,
clocks, corners,
constrained,
exceptions, sdc,
parasitics
=================  ========  =============================================

The drc, the function checks and the levels check were not run. After
this run, a target of the README's picture was made without
``SLICE_BANK_VIEWS`` and began to rebuild the top on B14's final views; it
was stopped at the tree stage, and T16's later databases, on which every
figure above was taken, stayed as they were.
