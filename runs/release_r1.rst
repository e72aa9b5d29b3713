=====================================================================
Release run R1: both levels rebuilt from an empty build folder
=====================================================================

1. Run
======

A clean clone of commit e69e515 with an empty build folder (a link to an
empty folder under ``/var/cache``, an empty ``HOME``) ran

    make -j3 signoff SIGNOFF_FLAGS=--release

from 17:28:50 UTC on 2026-12-23. The stage thread counts were the pinned
ones (commit 12a88f8). The bank's sign-off ran beside the top's flow, the
flat sessions beside the top's sign-off.

The run stopped after 14,386 s in the top's flat ECO (``5_5_flat``): one
of its eight swaps named the clock buffer
``clkbuf_leaf_4_u_write_buffer/slot_clk[0]``, whose slash the database
keeps escaped as part of the name, and the apply phase found no such cell.
Commit 7bbeb30 mends the lookup (``flow/llc_slice/5_5_flat.tcl`` only). The
same build folder was brought to 7bbeb30 and ``make -j3 signoff
SIGNOFF_FLAGS=--release`` continued from 21:37:15 for 4,784 s, to 22:56:59.
No stage before ``5_5_flat`` depends on the changed file, so make redid
only ``5_5_flat`` and what follows it, and the bank's sign-off once more.
The run is therefore not a single clean run of one commit; that is the one
departure from the release rule. Compute time: 19,170 s (5 h 20 min).

2. Verdicts
===========

::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/flat/report.rst: 0 failures

Both sign-off runs applied the release bars (``--release``); ``lock``
compared the project with the locked limits, and ``record`` found every
main figure within 2% of ``runs/signoff.csv`` (B14's and T19's rows).

3. Bank
=======

The bank repeated B14 exactly: every stage log matched B14's apart from
times, and the final DEF is byte for byte B14's. Stage times: global route
1,294 s and detailed route 1,353 s on 12 threads, ECO 2,500 s, trim round
1,234 s; 1 h 56 min to the views. Sign-off figures equal B14's: setup
+2.4 ps at SS, +90.3 at TT, +133.0 at FF; hold +6.8, +9.2 and +7.5 ps;
port skew 32.8 ps; IR drop 0.64%; 23,126 cells; drc and lvs clean.

4. Top (T20)
============

The top did not repeat T19. Its global placement matched T19's to the
byte (DEF compared), but the detailed placement's mirroring step flipped
14,847 cells against T19's 14,848, and from there the layout differs: a
non-determinism of ``optimize_mirroring`` in the installed OpenROAD (its
pull request "dpl: make optimize_mirroring deterministic" came after this
build). The layout of this run is called T20.

==================================  =====================================  ====================================
figure                              T20 (R1)                               T19
==================================  =====================================  ====================================
global route, before repair (SS)    setup -63.4 ps, hold -48.3 ps          setup -5.3 ps, hold -21.7 ps (T17's)
zone balance, divider / row 1       659.2 / 629.4 ps (aims 623.9 / 638.9)  658.4 / 654.1 ps
detailed route                      0 violations in 9 passes               0 violations in 7 passes
flavour ECO swaps                   3 (setup)                              0
flat ECO swaps                      8                                      21
setup by sign-off, SS / TT / FF     +6.7 / +167.7 / +220.0 ps              +11.9 / +171.0 / +255.5 ps
hold, func and shift, SS / TT / FF  +20.5 / +12.0 / +1.6 ps                +19.9 / +10.4 / +3.6 ps
removal, shift, FF                  +22.8 ps                               +11.4 ps
worst slew (SS)                     300.5 ps (limit 320)                   289.7 ps
IR drop, VDD / VSS                  0.94% / 0.98%                          1.14% / 0.98%
placed cells (sign-off)             43,724                                 43,523
drc, lvs, routing                   clean, pass, pass                      clean, pass, pass
==================================  =====================================  ====================================

5. Flat (T20 with the bank)
===========================

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +3.1       +10.3
func   FF      +223.0     +1.6
shift  SS      +6,189.3   +10.3
shift  FF      +6,631.4   +1.6
=====  ======  =========  ========

Clock skew across both levels 80.6 ps at SS and 63.0 ps at FF (26,992
pins); SLVT 1.22% of 228,732 cells; IR 0.64% + 0.98% = 1.62%; 156 chains
of 158 to 236 flops, none across a partition; latency 12 cycles, interval
2.0; every bank port group passes in every placement (worst setup
``wr_data[201]``, +4.0 ps at bank 3). ``build/flat/report.rst`` reads 0
failures.
