=================================================
llc_bank B9: the tree balanced on routed wires
=================================================

1. Run
======

B9 starts from B8's clock tree database (``4_cts.odb``, commit 9a499c9;
the scripts up to the tree are unchanged since) and runs the global route
stage of commit 5ca01dc on 8 threads, then the detailed route. The RTL is
the staged RTL of commit 4707a55.

2. Cause found on B8
====================

A diagnostic session (not part of the flow) read every clock pin's
arrival at SS on B8's tree, once on the placement estimate and once on a
global route of the same database, and compared them net by net. The
growth lay in two nets: the second level of each write-capture branch,
``clknet_1_0_0_u_data/g_beat[*].capture_clk``, which drive nine and eleven
leaf buffers from the beat channel out to the poison capture registers
beside the ports::

   net                          sinks  wire delay, estimate  global route  routed length
   g_beat[1] second level           9               30.9 ps      118.6 ps  295.8 um (M4 120, M5 112, M6 64)
   g_beat[0] second level          11               31.1 ps       82.2 ps  298.1 um

The placement estimate saw a Steiner tree of about 160 um (31.6 fF); the
router took about 296 um (49.6 fF) round the SRAM columns. Every leaf of
those nets, also the near ones in the beat channel, came out 72 to 97 ps
later.

A first trial (B9a, not kept) gave the tree a repeater every 45 um
(``repair_clock_nets -max_wire_length 45``) before the balance. On the
global route the spread grew to 156.5 ps: the router detoured even a 35 um
leaf net in the beat channel (6.6 ps estimated, 57.8 ps routed, by way of
x = 129 um), since the beat channels are full of capture and syndrome logic
and the SRAMs' pin connections. Long nets are therefore not the cause; the
router's detours are, and only a balance on the routed wires sees them.

A second trial balanced on the routed wires and then routed again from
scratch, because the resizer refused the incremental rounds' parasitics
(EST-0104). The new route took other detours: spread 55.1 ps on the
balanced route, 143.9 ps on the new one. The committed flow therefore keeps
the balanced route to the detailed route (a placement estimate, then the
routed estimate, clears EST-0104), and the route stage repairs nothing.

3. Figures at global route
==========================

From ``reports/5_1_global_route.txt``:

==========================================  ===============  ===============
figure                                      B8               B9
==========================================  ===============  ===============
register mean at SS                         440.5 ps         521.4 ps
register and SRAM spread at SS              127.0 ps         60.7 ps
register and SRAM spread at FF              120.5 ps         86.0 ps
port skew at SS / FF                        96.3 / 79.9 ps   34.3 / 52.2 ps
port registers over 47 ps at SS / FF        166 / 182        0 / 40
setup WNS at SS after repair                -127.9 ps        -168.9 ps
setup TNS at SS after repair                -5,001 ps        -5,107 ps
hold WNS at SS / FF after repair            -36.6 / -74.8    -2.1 / -29.8 ps
buffers and inverters                       11,191 of        11,605 of
                                            23,713           24,127
overflow                                    0                0
==========================================  ===============  ===============

The balance put 405 tree buffers ahead of 387 branches and leaves in two
rounds, aimed at 518.8 ps, the latency that 97 % of the registers reached;
the mean rose by 80 ps.

4. What is left
===============

- **Setup, ICG enables.** The worst paths run from ``wr_valid`` and
  ``wr_last`` into the write-capture gates' enables (-168.9 and -138.2 ps).
  The gate's clock pin stands at 158.2 ps, 363 ps ahead of the register
  mean (288 ps on B8 after its tree), because the balance put its delay
  below the gate, while the port's budget (530 ps outside) counts from the
  mean. The gate's enable therefore has about 75 ps less than on B8.
- **Setup, write data.** ``wr_data`` into the capture registers misses by
  93 to 125 ps, through up to six hold buffers: hold repair at FF padded the
  inputs against capture registers that run up to 52 ps behind the mean at
  FF although only 34 ps at SS.
- **FF against SS.** The balance adds cell delay at SS to match branches
  whose excess is routed wire. At FF a buffer is worth about 14 ps against
  24 ps at SS, while the wire stays, so the spread is 60.7 ps at SS and
  86.0 ps at FF, and 40 port registers stand over 47 ps at FF.

ROUTE_RESULT
