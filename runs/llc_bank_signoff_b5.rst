=====================================
llc_bank: second sign-off run of B5
=====================================

1. Run
======

B5 stays the delivered layout of the bank (``runs/llc_bank_b6.rst`` gives
the reason), and ``signoff run signoff/llc_bank.toml -j 4 --out
build/llc_bank_signoff`` ran whole on its final database and GDS, the same
files as the first run, with the configuration's ``layout`` variable at its
default. It took 38 minutes on four cores. Its verdict::

   SIGNOFF OPEN llc_bank (not signed off): 23 passed; open: ir, slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Every failing item stands on the pending list. Function, layout and decks
passed, among them drc, lvs, routing, equiv, gatesim, coverage and mutants,
and the structure check now passes with ``test_mode`` listed as an unread
input.

2. Failing checks
=================

The figures of the failing items equal those of the first run, apart from
the supply drop (5.03 % against 5.04 %). Each stands in the pending list
with its cause, as listed below.

============  ===============================================================
check         figure
============  ===============================================================
slack         setup/func/SS -95.4 ps, ``wr_data[55]`` to
              ``u_data/g_beat[1].data[55]``; 115 of 6,508 endpoints, 2.704 ns
              in all. Hold passes at every corner (+0.6 ps worst).
clocks        port_skew/func at SS, TT, FF 87.4, 80.7, 76.8 ps against 47 ps,
              at ``u_data/g_beat[0].data[82]``
electrical    slew 11 pins over at SS, worst ``u_check_g1/place5451/A``
              525.7 ps against 320 ps, in both modes
ir            drop/VDD 5.03 % (35.2 mV) against 1 %, at ``hold11566``
record        no row for llc_bank in runs/signoff.csv
============  ===============================================================

The cause of the supply drop is now known: the VDD rail at y = 116.1 um
over the tag SRAM lay 4 nm inside the SRAM grid's halo and got no via
stacks over 36.7 um. The grid script is fixed, and B6 reads 0.47 %.

3. Not done
===========

The run was not recorded (``--record``), since its figures fail four
checks and will move with the next layout.
