===============================================
llc_slice: faster trunk and a tree by bank row
===============================================

1. Why the first tree needed 12,000 hold buffers
================================================

The first tree (runs/llc_slice_cts.rst) put the top's registers near 880 ps
at SS: a trunk of 470 to 520 ps to the bank pins, the bank's insertion
delay, and a register branch that left the clock at the root and made up
the rest with twelve BUFx4 in series. Three things followed from it.

- The bank's paths to and from the top's registers shared only the root
  buffer, so the 5% derates bore on about 1,800 ps of unshared latency,
  about 90 ps of pessimism on every return, request and write-bus bit.
- Input ports count from a register near the mean arrival (a reference
  pin), and the timer takes no reconvergence credit there, so every input
  bit paid 10% of the whole latency, about 88 ps.
- The registers that the placer had drawn up the spine (error events,
  control registers, part of the return path, up to 660 um) stretched the
  tree over the whole spine: nine levels and 174 ps of spread.

2. Structure
============

The stock builder now builds the tree of the registers in the band and at
the foot of the spine only (2,106 sinks), with the banks' pins and the
registers up the spine taken off the clock net first. A trunk of BUFx24
buffers, placed by script at most 140 um apart, then runs from a root
buffer at the clock pin up the middle of the spine and splits in two at
the middle of each group of bank rows, down to one tap a row. The nets
between clock buffers route on M6 and M7 (``set_routing_layers -clock``),
and their estimate takes M7's resistance and capacitance.

- The base tree is driven from the trunk beside the lowest row's tap, so
  the nearest banks' paths, the shortest ones and the first to miss hold,
  share the whole trunk but its last stage.
- The registers beside each bank row (350, 134, 87 and 43 of them) hang on
  that row's tap through a small tree of their own: a bisection of the
  group to the same depth everywhere, with at most 16 registers a leaf.
- The builder had balanced the divider's clock gate as a leaf of clk and
  put 13 delay buffers ahead of it, which made clk_axi 240 ps later than
  clk; they are taken out.
- Each zone (base, each row group, clk_axi) then gets BUFx4 delay buffers
  ahead of its head until its mean lies within half a buffer of the bank
  registers' mean (pin plus the view's insertion delay). Each zone learns
  its buffer's delay from its first padding (24.6 ps ahead of a buffer,
  37.6 ps ahead of the gate).
- The trunk, the branches and the port net are set dont_touch once placed,
  since repair had put its own buffers into the first trunk.

The stage log reads::

   clock sinks: 350 registers beside bank row 0
   clock sinks: 8 bank pins, 2106 sinks for the register tree
   register branch: from 190.6 212.4 to the tree root at 200.4 44.7
   divider gate: 13 delay buffers ahead of it removed
   round 1: bank registers 705.1 ps, top registers 447.3 to 663.6 ps, ...
   round 4: bank registers 705.1 ps, top registers 659.8 to 718.1 ps, row1 705.7
            row0 701.1 row3 698.7 row2 706.5 base 693.2 axi 704.8, 40 delay buffers

3. Result
=========

Clock arrivals and repair figures of the first tree (provisional views)
and of this one (the bank's views, SS repair then FF hold repair, placement
parasitics) are compared below.

==============================  ======================  ======================
figure                          first tree              this tree
==============================  ======================  ======================
bank pins, SS                   466.5 to 519.5 ps       356.9 to 359.0 ps
bank registers, SS (mean)       884.9 ps                703.8 ps
top registers (clk), SS         835.2 to 1008.8 ps      658.5 to 716.4 ps
clk_axi registers, SS           868.4 to 896.4 ps       699.1 to 709.3 ps
bank pins, FF                   290.7 to 319.1 ps       249.2 to 250.8 ps
bank registers, FF (mean)       532.9 ps                466.0 ps
top registers (clk), FF         495.6 to 618.1 ps       433.2 to 464.4 ps
hold misses at SS after tree    4,010, -158.0 ps        710, -116.7 ps
hold buffers, SS repair         5,946                   2,906
hold buffers, FF repair         6,101                   4,035
setup WNS / TNS at SS           -87.5 / -667.0 ps       -13.9 / -38.4 ps
hold WNS at SS / FF             -0.4 / +4.6 ps          +3.3 / +5.7 ps
cells (taps included)           42,470                  38,843
==============================  ======================  ======================

Every hold miss at SS after the tree is an input port (710 endpoints, 4 to
5 buffers each); no bank path and no path between registers misses there.
At FF, after the SS repair, 2,093 endpoints miss, worst -32.7 ps: about
1,450 are scan chain hops into a scan data pin where the chain crosses from
one clock gate's branch to another's (703 into the write slots, 483 into
the fill slots), and 560 are input ports again. The hold margin is 6 ps in
every repair, for flat timing.

Skew across both levels at SS runs from 658.5 ps (top) to 793.3 ps (the
bank's latest register, pin plus 434.3 ps), 134.8 ps in all, of which the
bank's own spread is 130.6 ps. At FF it is 110.8 ps, with 108.8 ps inside
the bank. The top's registers lie within 35 ps of their own mean at both
corners.

4. Open
=======

- The chains were stitched by place before the tree existed, so they cross
  gated branches at every few flops; ordering each chain by clock branch
  would take most of the 4,035 FF hold buffers away. It needs the chain
  order rewritten after the tree, with the shift simulation's chain file.
- Input hold costs 10% of the register latency, which the bank's insertion
  delay (345.8 ps at SS) keeps above 600 ps; a faster trunk (BUFx24 stages
  take 51 to 58 ps at SS, 360 ps to the pins) would take little of it.
- The 100 ps skew across both levels is missed by the bank's own spread.
- The balance was made on placement parasitics at SS; FF was only
  measured (top 19 ps earlier than the banks).
