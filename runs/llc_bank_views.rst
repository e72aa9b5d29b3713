==============================
llc_bank: views for the slice
==============================

1. Change
=========

The views are written by ``flow/llc_bank/views.tcl`` from the routed bank,
one corner a session, with the routed SPEF read for that corner, the clock
propagated through the built tree and no driving cell on the clock port.
``make llc_bank-views`` writes the three corners into
``build/llc_bank/views.new``, checks the set with
``flow/llc_bank/check_views.py``, which writes ``READY`` only when every check
passes, and then exchanges the folder with ``build/llc_bank/views`` in one
rename (``mv --exchange``), so that the slice never reads half a set.

The timing model states the earliest and the latest register as the clock
tree path. The slice's tree balances the bank's clock pin against that
figure, and the port budgets count from the registers' mean, so the script
sets both clock tree paths to the mean register latency of the corner.

The abstract keeps the bloated obstruction of M1, M2, M3 and M5 and rewrites
two layers:

- M6 is obstructed between the supply straps, each rectangle stopping twice
  the M6 spacing (0.064 um) short of a strap, so all 34 VDD and VSS straps
  stay open for the slice's M7 vias.
- M4 is obstructed from 0.524 um (the pins' depth of 0.5 um plus the M4
  spacing), so the slice reaches every port pin from the west. The bank's
  own M4 wire pieces that lie within that depth and off the pins (114 of
  them) are obstructed one by one, taken from a plain abstract of the same
  layout.

The clock pin is marked ``USE CLOCK``.

2. Checks
=========

The checker reads each corner's model and the abstract. It was first run on
the views written at 20:20 from the same routed bank by the previous script,
and failed on them as expected::

   FAIL  SS clock_tree_path 300.2, 330.0, 441.1, 466.5 ps against the register mean 345.8 ps (303.7 to 434.3)
   FAIL  abstract clock pin USE SIGNAL
   FAIL  abstract M4 obstruction from 0.000 um, pins 0.500 um deep, 0 of 681 pins open at the edge
   FAIL  abstract M6: 34 supply straps, 34 under an obstruction, straps and obstruction span 105.3 % of the height

The new set of the routed bank B5 (``6_final``) passed all 21 checks. Its
main figures are listed below.

======  ==================  ==================  ===================
corner  clock tree path     rd_data[0] arc      clock pin capacity
======  ==================  ==================  ===================
SS      345.8 ps            433.9 ps            12.36 fF
TT      263.1 ps            320.1 ps            12.54 fF
FF      216.0 ps            254.1 ps            12.82 fF
======  ==================  ==================  ===================

The rd_data arc is given at the least load of the table (1.44 fF) and holds
the insertion delay. The clock pin's capacitance is the wire from the pin to
the first tree buffer and that buffer's input.

3. Open
=======

The slice has not yet been placed or routed against these views, so the
abstract's M4 and M6 openings are checked only by geometry here, not by the
slice's router or by sign-off's routing check at the slice.
