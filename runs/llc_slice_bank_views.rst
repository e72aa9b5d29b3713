======================================
llc_slice: the bank's views at the top
======================================

1. Views tried
==============

The top was linked against the bank views in build/llc_bank/views (written
at 15:47 from the placed bank, before its clock tree) in place of the
provisional ones. Both faults seen there were traced to how the views are
written, and the top stays on its provisional views until they are
rewritten.

2. Timing model
===============

The view's output arcs hold only the clock-to-output of an ideal clock, and
its clock pin states the unbuffered clock net as its clock tree path::

   pin("clk")       capacitance : 787.8081
                    max_clock_tree_path   859.90 rise, 655.63 fall
                    min_clock_tree_path     0.00
   pin("rd_data[0]") rising_edge           109.3 to 341.1 ps (1.4 to 92 fF)

A two-register test netlist timed in OpenSTA with that view shows how the top
reads it. With an ideal clock the timer treats the bank's own tree as ideal
too and takes the clock tree path off every clock-to-output arc; with a
propagated clock it adds nothing::

   ideal clock        u_bank/clk 0.00   u_bank/rd_data[0]  -753.19
   propagated clock   u_bank/clk 0.00   u_bank/rd_data[0]   106.72

So the -709 ps seen at the top's placement (ideal clocks) is the 142 ps arc
of another bit less the 860 ps tree path. After the top's tree is built the
same view gives 107 ps, which leaves out the bank's 392 ps of insertion
delay, and the tree builder (which balances a macro's clock pin against its
max_clock_tree_path) would clock the bank 860 ps early.

A view that is right at the top has every arc relative to the bank's clock
pin with the bank's tree in it (output arcs near 392 + 110 ps at SS, setup
and hold near -392 and +392 ps) and a clock tree path equal to the mean
register latency. The provisional views now carry exactly that, with the
insertion delays the bank reported (392, 286 and 228 ps at SS, TT and FF).
The same test with the provisional SS view gives 482.9 ps propagated and
90.9 ps ideal, as intended.

3. Abstract
===========

The abstract was written with ``write_abstract_lef -bloat_occupied_layers``,
which obstructs every layer the bank uses over its whole outline::

   OBS  LAYER M1 ... M6 ;  RECT 0 0.247 167.616 181.193 ;

That covers the M6 VDD and VSS straps, which are the bank's supply pins, and
the M4 signal pins on its port edge. pdngen still drops its M6 to M7 vias on
the straps (4,216 of them with this LEF, 8,308 with the provisional one,
whose straps are four times as dense), but each via's M6 landing then lies
inside the bank's M6 obstruction, which sign-off's routing check counts as a
short (a supply wire in the obstruction of the design's own macro). A top
signal wire that reaches an M4 pin overlaps the M4 obstruction in the same
way.

4. What the bank's views.tcl must do
====================================

- Write the timing views from the routed database with the tree built: set
  ``::clock_tree_built 1`` before the SDC is read, ``set_propagated_clock
  [all_clocks]``, and read the routed SPEF for the corner, one corner a
  session, with no driving cell on the clock port (as the working copy of
  views.tcl already does). Check each view before it is handed over: the SS
  view's max and min clock_tree_path near 392 ps (not 860 and 0), its
  rd_data arcs near 500 ps, and the clock pin's capacitance a few fF (the
  tree's first buffer, not 788 fF).
- Keep ``-bloat_occupied_layers`` for M1 to M5, then rewrite the M4 and M6
  obstructions before the LEF is handed over: on M6, one rectangle between
  each pair of neighbouring straps, so that every VDD and VSS strap is left
  open; on M4, start the obstruction just past the pins' depth (0.5 um plus
  the M4 spacing), so that the pins stay reachable from the spine. The
  provisional abstract in build/llc_slice/bank_provisional shows that form.
- Mark the clock pin ``USE CLOCK`` (it is ``USE SIGNAL`` now).

5. Open
=======

The obstruction fault is shown by the abstract's geometry and by sign-off's
stated rule; the detailed router was not run on the top with these views,
since they were not usable for timing either. The real views have not been
used for any figure in the other records.
