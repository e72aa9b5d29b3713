=============================================================
llc_slice: registered channels and the bank's own views
=============================================================

1. Change
=========

The top was synthesized again from the RTL that registers the fill and
write channels on entry, and placed for the first time on the bank's own
views (abstract with the M6 straps open and the M4 pins reachable, USE
CLOCK on the clock pin, one timing model a corner with the bank's tree in
its arcs). The provisional views and their generator are gone from the
flow.

Synthesis now reads the bank's RTL and takes ``llc_bank`` as a black box
(``SYNTH_BLACKBOXES``), so the top's synthesis needs none of the bank's
views and stays quick from a clean build. The SRAM wrappers resolve against
the SRAMs' Liberty, as in the bank's own synthesis. Only Yosys's netlist is
taken from the stock flow; its own database step would need the bank's
abstract.

The view checks written with the bank's views give these clock figures::

   SS clock latency  registers mean 345.8 ps (303.7 to 434.3, 2461)
   FF clock latency  registers mean 216.0 ps (184.4 to 293.2, 2461)
   TT clock latency  registers mean 263.1 ps (227.7 to 344.6, 2461)

2. Scan inputs of the banks
===========================

The first placement on the bank's views read -454.8 ps at SS, on the
banks' scan inputs::

   bank[7].u_bank/scan_in[9] (llc_bank)  735.55 1190.35 -454.80 (VIOLATED)

The bank's models carry setup and hold arcs from ``scan_in`` to its clock,
which the provisional views left out, and the top wires each bank chain
straight from its port at the south edge, up to 700 um. A bank's scan
inputs reach only the scan data pins of its scan flops, whose scan enable
is the bank's ``scan_en`` pin, wired to the ``scan_en`` port that the
functional constraints hold low. The functional SDC now has a false path to
those 128 pins with that reason; shift mode still times them, at 10 ns.

3. Result
=========

Synthesis and placement figures before (provisional views, commit e1f0cac
RTL) and after (the bank's views) are compared below, at SS with the
placement's parasitics and ideal clocks.

============================  ==================  ==================
figure                        provisional views   bank's views
============================  ==================  ==================
synthesized cells (top)       17,338              17,338
scan flops, chains            5,267 in 24         5,267 in 24
cells (taps included)         30,841              31,223
setup WNS, placement RC       -16.8 ps            -40.3 ps
setup TNS, placement RC       -26.1 ps            -169.1 ps
setup WNS, global-route RC    not taken           -62.2 ps
global-route overflow         not taken           7 (M4 5, M6 2)
============================  ==================  ==================

The worst placed paths are now the write bus into the banks of the top
row, where the bank's own write-data setup is long (its open setup miss on
``wr_data`` into the beat-1 write capture)::

   bank[7].u_bank/wr_data[68] (llc_bank)  595.24  635.56  -40.32 (VIOLATED)

The one-cycle flights read as follows (worst slack, ps, ideal clocks)::

   bank             col  row     issue_ps  return_ps   write_ps
   bank[0].u_bank   west 0          471.0      592.7      359.3
   bank[6].u_bank   west 3           37.7        4.9      -37.3
   bank[7].u_bank   east 3           34.2        1.4      -40.3

The die stays 375.246 x 761.670 um (285,813.6 um2) with the bank's
outline of 167.616 x 181.440 um. The picture in
``doc/images/llc_slice_placed.png`` was drawn from this placement.

4. Open
=======

The fill and write clock-gate enables no longer appear among the worst
paths. The row-3 write bus (-40 ps) lies within the placed target of -47 ps
but has no margin for routing; it follows the bank's write-data setup,
which is the bank's open item. Shift mode was not timed at placement.
