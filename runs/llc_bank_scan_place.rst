======================================
llc_bank: placement with scan flops in
======================================

1. Change
=========

The floorplan stage now swaps every plain flop for its SDFH scan twin right
after the netlist is linked, before the starting utilization is counted, and
the global placement stage stitches 16 chains by place once the cells have
found their places. The scan enable and test mode are freed from case
analysis while the port buffers go in and during the electrical repair, so
the scan enable gets a port buffer and a repeater tree of its own.

The swap and stitch logs read::

   scan_swap: DFFHQNx1_ASAP7_75t_L     -> SDFHx1_ASAP7_75t_L         2461
   scan_swap: 2461 flops swapped, 0 synchronizer flops kept plain
   scan_stitch: 2461 flops in 16 chains of 153 to 154, 7191 um of scan wire

The floorplan checker traces every chain through the DEF's nets (scan input
port, repeaters, each flop's QN to the next SI, the last flop to its scan
output, and each scan enable back to ``scan_en``) and found no fault.
``make llc_bank-check-scan-bad`` shows it failing on miswired chains.

2. Result
=========

Placed figures at SS without and with scan are compared below. Both runs
repair setup only, with ideal clocks.

============================  ==========  ==========
figure                        plain       scan
============================  ==========  ==========
setup WNS before repair       -80.1 ps    -208.2 ps
setup WNS after repair        +7.8 ps     +1.7 ps
setup TNS after repair        0.0 ps      0.0 ps
cells (taps apart)            17,380      17,286
cell area with taps           2,466 um2   2,637 um2
utilization                   55.0 %      55.5 %
SLVT share                    0.1 %       0.2 %
global route estimate usage   16.0 %      16.1 %, no overflow
============================  ==========  ==========

The slack before repair is worse mainly because the scan flop is slower
from clock to QN and loads its D pin more. The repair recovers it with about
as many cells as before. The worst placed paths are still the SRAM read data
into the syndrome registers and the write data into the SRAM inputs, both at
a few ps of slack.

3. Open
=======

Global placement is not repeatable between thread counts: runs with 4 and 6
threads gave 17,286 and 17,677 cells. Shift mode was not timed here.
