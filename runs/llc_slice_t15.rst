=================================================================
llc_slice T15: port buffers, repeated branches and zone balance
=================================================================

1. Run
======

T15 builds the top of the staged RTL (commit 4707a55) on B12's views
(register mean 445.6 ps at SS) from the floorplan, with the scripts of
commit 079b0f4: a buffer on every port that meets logic, ``test_mode``
freed for the design repair with slew and capacitance margins, a repeater
every 75 um on the plain-rule branches to the top's register trees, and
the zones aimed 25 ps ahead of the banks' registers at placement and again
on the global route's wires (plan, section 10). The reasons are T14's
(``llc_slice_t14.rst``, section 5). Floorplan to global route took 6,065 s
on 8 threads, the detailed route 2,965 s on 8, the final stage 579 s.

2. Figures
==========

==========================  ============================================
stage                       figures (SS unless marked)
==========================  ============================================
3_2_place                   1,265 ports buffered, 41,177 cells, setup
                            +64.0 ps (T14 +1.8 ps); congestion estimate
                            5 overflowing edges, setup +52.7 ps
4_1_cts                     bank pins 254.8 to 256.3 ps, aim 676.2 ps,
                            zones 666.5 to 688.1 ps, 58 delay buffers
4_2_repair                  setup +26.4 ps, hold +2.7 ps
4_3_hold                    hold at FF +5.7 ps, 47,543 cells
4_4_shift                   shift hold +12.2 ps at SS, +6.0 ps at FF
5_1_grt                     0 overflow; setup -5.1 -> +9.3 ps, hold -8.2
                            -> +2.9 ps; 48,047 cells; 0 bare ports
5_3_route                   0 router violations
==========================  ============================================

Zones on the global route after repair, against the banks' registers
(701.6 ps): register tree 726.7 ps (+25.1), divider zone 731.3 ps
(+29.7), row groups 680.4 to 699.4 ps (-21.2 to -2.2). The bank pins agree
within 1.6 ps (255.2 to 256.8 ps). The stage only adds delay, and no zone
was early by half a buffer, so it added none; the register tree stayed
late. The placement lead of 25 ps was too small for the register tree,
whose 5,548 registers grew 41 ps more than the bank pins from placement to
global route even with its branch repeated.

3. Sign-off of the routed database, without the ECO
===================================================

``signoff run --only logic,layout,timing,lvs`` (-D bank on B12, 3 cores,
3,673 s) on the final database written from the detailed route.

============  ========  ===================================================
check         result    figure or first item
============  ========  ===================================================
slack         open      setup -65.5 ps at SS (50 endpoints; T14 -151.8);
                        hold -27.5, -39.0, -47.6 ps at SS, TT, FF (T14
                        -122.0, -119.6, -118.0); shift hold -87.0 ps at
                        SS; shift removal -2.0 to -29.9 ps
electrical    fail      slew 32 pins over at SS (T14 102), none at TT and
                        FF; port buffers pass (T14: 34 bare ports)
structure     fail      1,264 ports driven twice, 662 undriven buffer
                        inputs, 602 loops: the port-buffer defect below
equiv, rtl    fail      602 outputs differ, the same defect
lvs, grid,    pass
macros,
clocks, sdc,
constrained,
exceptions,
routing,
crossings
============  ========  ===================================================

The port buffers of commit 079b0f4 moved each port to a new net and left
the logic on the port's own net. The database's connections are as meant,
so the timing above stands, but the written netlist names a net after its
port, and so reads each input buffer's output as a second driver of the
port and each output buffer as a loop. ``make llc_slice-scan-ports``
failed on it for the same reason (156 of 6,768 checks passed), and the
flat run F5 stopped on the SPEF (``fill_data[100] not connected``).
Commit 53af8e7 keeps the port on its net and moves the logic behind the
buffer; on T15's placed database it buffered 1,267 ports and wrote the
netlist as meant. No routed run has used it yet.

4. ECO
======

The ECO (``5_4_eco``) ran on the extracted parasitics of the detailed
route (setup -65.5 ps, hold -27.5 ps at SS and -47.6 ps at FF, 32 slew
violations). It put in 279 repair and 1,595 hold buffers, and 3,648 nets
lost their wires. The detailed route went from 8,733 to 443 violations in
two passes and then met a pin with no access point, which its retry could
not look up, since the router prints the escaped name
(``u_fill_buffer/byte_lane\[2\].slot\[1\].data\[1\]$_DFF_P_/SE``); the
stage stopped after 2,442 s. Commit 53af8e7 mends the lookup. A second
run with the mended lookup was stopped unfinished at the end of the
session, and the final database was written from the detailed route.
