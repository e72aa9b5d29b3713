=========================================================
llc_bank B18: B17 rebuilt, views bounded by the budgets
=========================================================

1. Run
======

B18 is the bank of B17 (``llc_bank_b17.rst``) rebuilt from an empty build
folder on a new machine, with two changes in its views only:

- each input's setup and hold constraints in the Liberty views are raised
  to the latest and earliest arrival at the pin that its port budget allows,
  counted from the registers' mean clock arrival at that corner (commit
  7cee180), so that the top is closed against the budgets;
- the abstract's M4 bands between the pins start one M4 spacing in from the
  west edge (commit 239a6b7). With bands reaching the edge, the top's
  global route stopped at pin access: ``[ERROR DRT-0073] No access point for
  bank[0].u_bank/cfg_inject_arm`` (and ``bank[1]``), the macro's first
  pin, in both orientations. A one-macro design reproduced it and showed
  that only the bands' contact with the edge mattered; the routed bank has
  no M4 in that strip but its pins' own wires.

The layout stages ran in ``make -j3 signoff`` at commit 1066077 and then
``make llc_bank-gds llc_bank-views`` (16:39 to 19:37 UTC, 2026-12-24;
the early views were written again at 239a6b7, the final ones ran on it),
at the pinned thread counts. Stage times: global route 2,010 s, detailed
route 1,525 s, clock ECO 2,927 s, repair round 1,448 s, trim round
1,286 s, final stage 119 s.

2. Figures
==========

Every figure of the layout repeats B17's: 227 output delay cells ahead of
the ports' buffers, one SL swap (``u_data/load_slew7838``), final stage
setup +5.1 / +106.2 / +158.2 ps and hold +12.4 / +13.0 / +6.6 ps at SS /
TT / FF, 24,040 cells with taps, register clock mean 369.8 ps at SS in the
views. The routed stage's abstract and the final one are the same file
(``cmp``). ``make llc_bank-check-access`` reached all 1,362 pins of the
final abstract in R0 and MY.

The final views raise the constraints to the floors below (ps, from the
views' ``budgets_SS.tsv`` and ``budgets_FF.tsv``; every input pin with a
check was raised). The hold floors at FF are what the top must meet at the
banks' inputs. ``scan_in`` carries the func budget of 530 / 0.

=================  ===========  =================  ================
Group              Budget       Setup floor SS/FF  Hold floor SS/FF
=================  ===========  =================  ================
``req_``           480 / 50     60.2 / 201.4       409.8 / 268.6
``rst_n``          420 / 70     120.2 / 261.4      429.8 / 288.6
``wr_data``        530 / 0      10.2 / 151.4       359.8 / 218.6
``wr_`` controls   430 / 40     110.2 / 251.4      399.8 / 258.6
``cfg_``           510 / 60     30.2 / 171.4       419.8 / 278.6
=================  ===========  =================  ================

3. Sign-off
===========

``make signoff-llc_bank SIGNOFF_FLAGS=--record`` (scan ports, pin access,
then ``signoff run signoff/llc_bank.toml -j 8 --record``)::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

======================  ================================================
check                   figure
======================  ================================================
setup, func and shift   +5.2 / +108.5 / +159.0 ps at SS / TT / FF
hold, func and shift    +12.4 / +13.0 / +7.2 ps at SS / TT / FF
port skew               25.5 ps (limit 47)
clock slew              53.5 ps (limit 60)
IR drop                 0.67% (limit 1%)
placed cells, power     24,040; 59.7 mW
======================  ================================================

The figures written to ``runs/signoff.csv`` equal B17's, so the file did
not change.
