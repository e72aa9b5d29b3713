===================================================================
llc_bank B17: output delay cells behind the buffer, stable abstract
===================================================================

1. Run
======

B17 is B16 (``llc_bank_b16.rst``) with the two bank-side fixes that the
top T21 asked for (``llc_slice_t21.rst``, section 3), commit c9f0055:

- the repair round's delay cell for an output port under 20 ps of hold
  goes ahead of the port's output buffer, so the buffer keeps driving the
  port and the top's wire;
- the abstract obstructs M4 within the pins' depth everywhere but at each
  pin and one M4 spacing round it, so that it depends on the pins alone.

It ran in a clone of commit c9f0055 whose build folder held a copy of
B16's stages up to the clock ECO round (the content stamps of every stage
before the repair round matched, so make reran only from there), with
``make llc_bank-gds llc_bank-views llc_bank-views-early`` at the pinned
thread counts, from 04:38 to 05:34 UTC on 2026-12-24. Stage times: repair round 1,627 s, trim round 1,404 s,
final stage 144 s.

2. Figures
==========

===========================================  ===============================
figure                                       B17 (B16)
===========================================  ===============================
output ports given delay cells               203 (203), with 227 cells
                                             (205), each ahead of the
                                             port's output buffer
repair round, after the cells, SS setup      +5.1 ps (-0.2 ps)
trim round, extracted, SS setup              -32.9 ps (-33.6 ps)
trim round, after six delay-cell swaps       -7.2 ps (-7.2 ps)
threshold flavours                           1, ``u_data/load_slew7838``
                                             to SL (6)
final stage, SS / TT / FF setup              +5.1 / +106.2 / +158.2 ps
final stage, SS / TT / FF hold               +12.4 / +13.0 / +6.6 ps
cells with taps                              24,040 (24,018)
register clock mean in the views, SS         369.8 ps (369.8 ps)
===========================================  ===============================

The abstract of the final stage and that of the routed stage's early
views are the same file byte for byte (``cmp``); B16's differed on M4.
The view check passes, every one of the 681 signal pins open at the west
edge.

3. Sign-off
===========

``make signoff-llc_bank SIGNOFF_FLAGS=--record`` (scan ports, then
``signoff run signoff/llc_bank.toml -j 8 --record``) read::

   SIGNOFF PASS llc_bank: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

``lock`` was not applicable in that clone, which has no locked limits
beside it to compare with. ``signoff run signoff/llc_bank.toml --only lock``
in the project's own checkout, whose ``signoff/llc_bank.limits.toml`` is
the same file, passed (2 of 2 items).

======================  ================================================
check                   figure
======================  ================================================
setup, func and shift   +5.2 ps at SS (``wr_data[146]`` into its beat-1
                        capture register), +108.5 ps at TT, +159.0 ps at
                        FF; outputs +9.7 ps at SS (``rd_data[143]``)
hold, func and shift    +12.4 / +13.0 / +7.2 ps at SS / TT / FF
                        (``wr_data[21]`` into its beat-0 capture
                        register); outputs +19.2 ps at FF
                        (``rd_data[137]``) on their -60 ps budget
port skew               25.5 ps (limit 47)
clock slew at TT        53.5 ps (limit 60)
IR drop                 0.61% on VDD, 0.67% on VSS (limit 1%)
drc, lvs, routing       0 violations; pass; 0 router violations
placed cells, power     24,040; 59.7 mW at TT
======================  ================================================

The run wrote the bank's row of ``runs/signoff.csv``; B17 is the bank of
record. No top has been built on it yet.
