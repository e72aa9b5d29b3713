=============================
llc_slice: first global route
=============================

1. Run
======

The database after the tree and its repairs (4_3_hold, 42,470 cells with
12,047 hold buffers) was routed globally on M2 to M7, with the stock 0.25
adjustment on every layer. The bank abstract blocks M1 to M6 over the banks,
so only M7 crosses them. The router needed eleven extra rounds to clear its
overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   Total          6797175       1655332           24.35%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:26

2. Timing on global-route parasitics
====================================

Figures at SS before and after the repair at global route are listed below.

=====================  ===============  ===============
figure                 before repair    after setup repair
=====================  ===============  ===============
setup WNS at SS        -202.9 ps        -180.9 ps
setup TNS at SS        -14,795 ps       -3,734 ps (14 endpoints)
hold WNS at SS         -76.0 ps         -76.0 ps (385 endpoints)
overflow               0                0
=====================  ===============  ===============

Every endpoint that still misses setup is a clock gate's enable or a
register beside it in the fill and write buffers::

   u_fill_buffer/slot[1].u_gate/u_cell/ENA   -180.9 ps

The gate's clock pin lies about 100 ps ahead of its own registers (the gate
and its subtree), and its enable is formed in the same cycle from the fill
or write valid input, whose budget is 420 or 380 ps of the 940. The repair
can only resize that short path. The cause is in the RTL (an enable taken
from an input port in the cycle it is used), or in a tree whose gates sit
closer to their registers; it is reported, not worked around.

The hold misses at SS are on the bank return paths into the return
register (return_tag, return_data), which routed parasitics shortened by up
to 76 ps against the placement estimate.

3. Decision
===========

Detailed routing was not started: setup misses by 181 ps and hold by 76 ps
at SS, which is not near enough to close in a routed database.

4. Open
=======

- The stage was stopped after 38 minutes. Hold repair at SS found 385
  endpoints and then gave no figures; the incremental global route that
  follows it ran 13 minutes without output and was ended as not converging.
  5_1_grt.odb was therefore not written, and the FF hold stage on
  global-route parasitics (5_2_hold) did not run. The figures above are the
  tool's own lines from the stopped run.
- Detailed route, fill, the final database and GDS have not been run. Their
  scripts (5_3_route.tcl, 6_final.tcl, stream.py) exist and have not been
  exercised.
