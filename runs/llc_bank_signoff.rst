============================
llc_bank: first sign-off run
============================

1. Run
======

``signoff run signoff/llc_bank.toml`` ran whole on the first routed bank
(``6_final.odb`` and ``6_final.gds`` from the routed database without the
repair stage) in 16 minutes. Its verdict::

   SIGNOFF FAIL llc_bank (not signed off): 22 passed; failed: structure, ir,
   slack, clocks, electrical, record

Layout, decks and function passed: placement, grid, routing (no marker, no
open or short), drc, lvs, equiv, rtl, bench, gatesim, coverage, mutants,
crossings, macros, corners, sdc, constrained and exceptions. The three SRAM
masters have no layout in the kit and are black boxes in lvs.

2. Failing checks
=================

Each failing check is listed below with its figure.

============  =================================================================
check         figure
============  =================================================================
slack         setup/func/SS -95.4 ps, ``wr_data[55]`` to
              ``u_data/g_beat[1].data[55]``; 115 of 6,508 endpoints miss,
              2.704 ns in all. Hold passes at every corner (+0.6 ps worst).
clocks        port_skew/func at SS 87.4 ps, TT 80.7 ps, FF 76.8 ps against
              47 ps, at ``u_data/g_beat[0].data[82]`` (465.2 ps against a
              mean of 377.8 ps at SS); 258 of 913 port registers over at SS
electrical    slew at SS 11 pins over, worst ``u_check_g1/place5451/A``
              525.7 ps against 320 ps (the same in shift mode); 4 pins over at
              TT and at FF
ir            drop/VDD 5.04 % (35.2 mV) against 1 %, at ``hold11566``
              (65.9, 116.1 um)
structure     unread_input: ``test_mode`` is read by nothing in the bank
record        runs/signoff.csv has no row for llc_bank
============  =================================================================

3. Causes
=========

The setup misses are write data inputs into the capture registers, padded
with chains of up to eight hold buffers by the repair after the tree, which
was done on placement parasitics. The capture branch of beat 0 came out late
on the routed clock wires, which is also the port skew.

The slew misses are two repair buffers behind the check SRAMs' read data
and a few long nets in the beat 0 channel, left from repair on global route
parasitics.

All 196 supply nodes below the 1 % line are M1 rail pins in the rows just
above the tag SRAM (x 30 to 70 um, y 110 to 120 um). The rest of the bank
stays under 1 % (power 57.0 mW at TT in the bench's workload). The M5 and M6
straps run through that band, so the cause is local and not yet found.

``test_mode`` is a bank port that the RTL does not read. Either the RTL
reads it or the configuration lists it under ``[[allow]]``. The record row
is written by a run with ``--record``.

4. After the run
================

The final database was written again from the same routed database, with
the SDC now read after the extracted parasitics, and its timing agrees with
this run: setup -93.3 ps at SS against sign-off's -95.4 ps, hold +0.6 ps at
FF against +0.6 ps. The GDS and the views were written again from it. The
sign-off run was not repeated on these files, whose layout is unchanged.
