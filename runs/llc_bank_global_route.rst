===============================================
llc_bank: global route and the clock wire model
===============================================

1. Route
========

Global route holds back a quarter of every layer's tracks (adjustment 0.25
on M2 to M6) and routes clock nets on M4 to M6. The first pass left
overflow, which eleven extra iterations removed::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   Total          2517928        644874           25.61%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:58

The busiest layer is M3 at 37.7 %. The table below gives each layer's use
after the route.

=====  ========  ========  ========
layer  resource  demand    usage
=====  ========  ========  ========
M2     441,444   109,060   24.7 %
M3     553,992   208,931   37.7 %
M4     432,107   71,361    16.5 %
M5     564,743   138,642   24.5 %
M6     525,642   116,880   22.2 %
=====  ========  ========  ========

2. Clock latencies on routed wires
==================================

The tree was built and balanced on placement parasitics, with clock wire
estimated on M5 (19 ohm/um). On the global route's wires the same tree
spreads twice as wide. The table below compares the register latencies.

==================  ======================  ======================
corner              placement (M5 model)    global route
==================  ======================  ======================
SS mean (range)     392.3 (356.1 to 433.9)  425.1 (372.6 to 538.1)
FF mean (range)     227.6 (205.9 to 260.5)  252.7 (212.7 to 346.4)
==================  ======================  ======================

The late end is the write capture branch of beat 0. One of its nets
(``clknet_2_0_0`` under ``u_data/g_beat[0].u_gate``) drives seven leaf
buffers spread over 80 x 60 um around the port-side SRAMs, and its global
route runs on M4 to M6 around them::

   clkbuf_2_0_0_u_data/g_beat[0].capture_clk/Y   51.4 fF   slew 47.0   32.4
   clkbuf_leaf_25_u_data/g_beat[0].capture_clk/A            slew 258.8  77.7

A tree built with buffers every 50 um and leaf clusters of 40 um at most
showed the same spread on the global route (364.0 to 529.6 ps at SS), and
``-obstruction_aware`` changed nothing, so the spread comes from the routes
around the SRAMs, which the placement estimate does not see.

3. Repair
=========

The stage repairs on global route parasitics. The hold buffers put in after
the tree on placement parasitics padded some write data inputs with up to
eight BUFx2, which turned into setup misses once the capture branch came
out late.

==================  =============  ============
figure              before repair  after repair
==================  =============  ============
setup WNS at SS     -226.5 ps      -78.5 ps
setup TNS at SS                    -944.6 ps
hold WNS at SS      -48.2 ps       +28.6 ps
hold WNS at FF      -66.8 ps       -8.1 ps
cells (taps apart)  21,191         22,893
SLVT share          0.2 %          0.6 %
==================  =============  ============

4. Open
=======

Detailed routing was started from this database with the setup miss
standing, to measure the tree on extracted wires. On them the spread came
out at 127 ps at SS (runs/llc_bank_route.rst), between the placement and
global route figures. The clock spread is the main open item of the bank.
