============================================================
llc_slice: placement with scan, row chain and event register
============================================================

1. Change
=========

Three changes reached the top's placement together:

- The floorplan stage swaps every plain flop for its SDFH scan twin after
  the netlist is linked, and the global placement stage stitches the top's
  24 chains by place and checks that every bank chain runs straight to its
  ports. Design repair runs with the scan enable free.
- The RTL keeps the return OR chain as one instance per bank row and
  registers the banks' error events at the foot of the spine before the
  control registers.
- Design repair put buffers on the Steiner routes of nets that cross a bank
  (scan data from the die's corners to the banks' pins, mainly), where the
  top has no rows, and the legalizer then stopped with DPL-0036. Each movable
  cell that does not lie wholly over rows is now moved to the nearest point
  of the nearest row area (band or spine) before detailed placement.

The logs read::

   scan_swap: DFFHQNx1_ASAP7_75t_L     -> SDFHx1_ASAP7_75t_L         4715
   scan_swap: 4715 flops swapped, 4 synchronizer flops kept plain
   scan_stitch: 4715 flops in 24 chains of 196 to 197, 16060 um of scan wire
   scan_check_blocks: 128 block chains wired straight to their ports
   pull_into_rows: 1840 cells moved onto rows, farthest 153.2 um
   placement: legal

2. Result
=========

Placed figures at SS (ideal clocks, provisional bank views) before and after
are compared below. The global-route figures come from the congestion
estimate at the end of the stage.

============================  ================  ================
figure                        before (e6061cd)  after
============================  ================  ================
setup WNS, placement RC       +0.2 ps           +1.1 ps
setup TNS, placement RC       0.0 ps            0.0 ps
setup WNS, global-route RC    -20.1 ps          -48.2 ps
setup TNS, global-route RC    -179.8 ps         -212.1 ps
global-route overflow         21 (M4 17, M6 4)  19 (M4 13, M6 6)
cells (taps included)         29,301            29,450
cell area                     3,637 um2         4,039 um2
============================  ================  ================

The row chain did what it was for: the return flight's slack from the two
lowest rows rose from 11 to 20 ps to about 600 ps, and the farthest row
still closes with 3 to 5 ps at placement. The worst placed endpoints are
now the return register (return_data, +2.8 ps) and the control registers'
read data (+1.1 ps). The floorplan checker passes on the new placement.

3. Open
=======

The global-route estimate is worse than before (-48.2 ps against the -47 ps
placed target); its worst paths were not listed by this stage, and they are
judged again after the clock tree, where the clock latencies take over. The
overflow of the estimate (19 gcells) is read at the real global route.
Shift mode was not timed.
