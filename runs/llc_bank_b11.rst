=========================================
llc_bank B11: a clock repeater in the ECO
=========================================

1. Run
======

B11 starts from B9's routed database (``5_2_route.odb``) and runs the ECO
of commit 536ae8f on 6 threads. The ECO now comes in two rounds. The first
(``eco_clock.tcl``, stage ``5_3_clock``) makes the clock edits, legalizes
the new cells, reroutes the touched nets and saves the database, which is
then extracted again. The second (``eco.tcl``) repairs slew, setup and hold
on those parasitics. On B9 the clock edits and the repair shared one
session, where a moved or new clock pin reads no wire from the routed
stage's SPEF.

The first round moved the same 40 port registers one tree level as B9's
ECO, and gave one repeater (``clkrep_0_eco``) to the second-level net of
the beat-1 capture branch, halfway between its driver and the five leaf
buffers whose inputs read over 300 ps of slew at SS (349.8, 328.6, 307.2,
303.4 and 301.2 ps). Its detailed route of 8 touched nets converged to 0
violations in 4,112 s for the whole stage.

2. Result
=========

The repeater cut the net's long resistive run, which the balance on the
global route had counted as delay. Extracted after the round, the beat-1
capture registers came up to 121 ps ahead of the mean::

   extracted, after the clock edits
     SS setup wns  -192.7 ps, tns -10753.9 ps; hold wns   -85.3 ps, tns   -697.9 ps
     FF setup wns    60.0 ps, tns      0.0 ps; hold wns   -81.7 ps, tns -10505.7 ps
   SS port skew -121.4 ps at u_data/g_beat[1].data[109]$_DFF_P_, 125 of 913 over 47 ps
     pins over the slew limit at SS: 0
     u_data/g_beat[1].u_gate         258   353.8 to  454.4 ps, -121.4 to  -20.7 from the mean

The table below compares the round with B9's routed figures.

==========================================  ===============  ===============
figure (extracted)                          B9, 5_2_route    B11, 5_3_clock
==========================================  ===============  ===============
pins over the slew limit at SS              2                0
port skew at SS                             37.0 ps          121.4 ps
register and SRAM spread at SS              67.4 ps          155.9 ps
hold at FF                                  -28.0 ps         -81.7 ps
==========================================  ===============  ===============

The repair round was stopped in its detailed route, since its hold repair
had padded the early registers. B11 is not kept. The repeater was taken
out of the committed flow (commit f7a25c4); a repeater on a clock net
needs a delay that matches the wire it replaces, measured on a routed round
of its own. The two-round structure and the delay cells after the hold
repair stay, and run as B12.
