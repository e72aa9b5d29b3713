==================================================================
llc_bank B16: closed on the port budgets revised from F7
==================================================================

1. Run
======

B16 builds the bank from an empty build folder on a replaced machine with
the revised budgets in the partition's SDC of both modes (commit 44cdcbb;
the figures are those of B15 and of the plan's section 12) and the ECO
rounds of commits 1ebddd1 and ff1ba8e, at the pinned thread counts (tree
and routes on 12 threads, the rest on 8). ``make llc_bank-views-early``
ran synthesis to the routed stage's views at commit 44cdcbb (00:11 to
01:06 UTC on 2026-12-24); ``make -j3 signoff`` at 1ebddd1 ran the ECO
rounds, and after the first trim round missed, ``make -j3 signoff`` at
ff1ba8e ran the trim round again and everything after it. No stage before
the trim round has an input that changed between those commits.

Stage times: global route 1,767 s and detailed route 1,060 s on 12
threads, clock ECO round 2,380 s (two clock pins over 60 ps of slew at SS
moved, and its route stopped once on DRT-1231 and ran again), repair round
1,192 s, trim round 1,223 s, final stage 138 s.

Up to the repair round B16 repeats B15 (its own record): global route
after repair -18.8 ps of setup at SS and -2.3 ps of hold at FF, the same
to the tenth, as the same inputs and thread counts give.

2. Repair round: hold margin at the output ports
================================================

On the extracted wires after the clock edits the round read -15.5 ps of
setup at SS and -0.5 ps of hold at FF. Its setup repair reached +5.1 ps.
Its hold repair (margin 12 ps) left the FF figure at -0.5 ps: the endpoint
is an output port (``rd_data[208]``), which B15's final stage also read
under its -60 ps budget (-0.4 ps), and the round's delay cells served
only register inputs. Commit 1ebddd1 gives every output port under 20 ps
of hold, at any corner, a delay cell ahead of it, where its setup at SS
has 30 ps of room, for up to three rounds:

======================================  ===============================
figure (repair round's own timing)      value
======================================  ===============================
output ports given a delay cell         203 (205 cells): 178 ``rd_data``,
                                        13 ``rd_tag``, 2 ``rd_poison``,
                                        ``rd_victim``, 10 ``err_`` and
                                        ``req_ready``
ports left for want of setup room       0
after the cells, SS / TT / FF           setup -0.2 / +101.1 / +153.0 ps;
                                        hold +12.2 / +12.8 / +6.7 ps
nets touched and rerouted               641 (320 unwired); one route run
cells                                   24,018 with taps
======================================  ===============================

3. Trim round
=============

On the repair round's extracted wires, setup read -33.6 ps at SS: the
write data input ``wr_data[38]`` through ``hold12583``, an HB4xp67 at the
port, as on B15. The delay-cell swaps (six cells, every one given a
buffer that kept hold at FF above 12 ps) took that path to +142.5 ps and
setup to -7.2 ps. The split of commit 1ebddd1 (a delay cell that no
buffer frees from a failing path) did not fire: no delay cell was left on
a failing path.

What remained is a register-to-SRAM path of the writer context,
``u_ctrl/writer_flags[17]`` to ``u_check_g1/u_macro/wd_in[20]`` through an
AND4x1, AND2x4, XNOR2x1 and L and R buffers, one of them
(``u_data/load_slew7838``, a BUFx16f_R) 109.5 ps driving 30.6 fF; no delay
cell lies on it. The first trim round (commit 1ebddd1) ended there, and
the final stage read -7.3 ps at SS. A sign-off run on that database
(section 6) failed on that path alone among its timing items.

Commit ff1ba8e adds threshold flavours to the round: each cell of a path
still under 3 ps of setup at SS takes the SL flavour of its footprint,
slowest first, where hold through it keeps 12 ps at SS, TT and FF. The
flavour keeps the pin shapes, so no wire changes.

=====================================  ==================================
cell                                   swap (setup through it, hold)
=====================================  ==================================
``u_data/load_slew7838``               BUFx16f R to SL: -7.2 to +25.9 ps,
                                       hold 163.6 to 155.8 ps
``hold10725``                          BUFx2 R to SL: +1.0 to +32.9 ps
``hold9293``                           BUFx2 R to SL: +1.3 to +31.7 ps
``hold8326``                           BUFx2 R to SL: +1.5 to +13.6 ps
``u_ctrl/hold10106``                   BUFx2 R to SL: +1.7 to +14.1 ps
``output425``                          BUFx2 L to SL: +2.6 to +10.8 ps
=====================================  ==================================

The nets of the six swapped delay cells lost their wires and were routed
again; the route ended with no violation in five passes.

4. Final stage
==============

==========================================  =============================
figure (final stage's own report)           B16
==========================================  =============================
setup at SS / TT / FF                       +3.8 / +98.3 / +150.2 ps
hold at SS / TT / FF                        +12.5 / +13.1 / +6.3 ps
                                            (``wr_data[21]`` into its
                                            beat-0 capture register)
register clock mean at SS                   400.8 ps (375.4 to 447.5)
cells with taps                             24,018 (B14: 23,126)
SLVT share                                  1.6%
==========================================  =============================

The views (one session a corner) give the register mean as the clock tree
path: 369.8 ps at SS, 279.7 ps at TT and 228.6 ps at FF, within 1.5 ps at
SS of the routed stage's early views (371.3 ps), which the top T21 was
placed and routed on.

5. Correction to B15's record
=============================

B15's record put its final setup miss (-7.3 ps) on the beat-1 write
capture behind ``hold12583``. B16 repeats B15 to the repair round and its
trim round times that path at +142.5 ps once the cell is swapped; the
-7.2 ps left after the swaps, and the -7.3 ps of the final stage, are the
writer-context path of section 3. B15's trim report was not kept, so this
rests on B16 alone. The split of commit 1ebddd1 was written for the
mechanism that B15's record named; it stays in the trim round as a guard
for that case (B13 and B14 met it at global route) and did not fire on
B16.

6. Sign-off
===========

Before the flavours, a sign-off run on the first trim round's database
(``signoff run signoff/llc_bank.toml -j 6`` into a folder of its own)
read::

   SIGNOFF FAIL llc_bank (not signed off): 26 passed; failed: slack, sdc,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` failed on the writer-context path of section 3 (-7.27 ps,
3 of 6,685 endpoints). ``sdc`` failed because the sign-off configuration
still stated the budgets from the floorplan (every input -max at least
0.52 ns and -min at most 0): commit 35b31b9 writes the revised budgets
into it as well (``sdc`` alone then passed, 20 of 20). ``record`` fails on
any run without ``--record`` once the bank has changed.

``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit ff1ba8e then ran
``signoff run signoff/llc_bank.toml -j 8 --record`` on the final database
of section 4 (554 s; the sign-off command refuses ``--record`` together
with ``--release``, so the release bars were not applied in this run)::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

======================  ================================================
check                   figure
======================  ================================================
setup, func and shift   +2.2 ps at SS (``wr_data[201]`` into its beat-1
                        capture register), +100.7 ps at TT, +151.8 ps at
                        FF; outputs +6.2 ps at SS (``rd_data[186]``)
hold, func and shift    +12.5 ps at SS, +13.1 ps at TT, +6.3 ps at FF
                        (``wr_data[21]`` into its beat-0 capture
                        register); outputs +20.0 ps at FF
                        (``rd_data[137]``) on their -60 ps budget
port skew               25.4 ps (limit 47)
clock slew at TT        53.5 ps (limit 60)
IR drop                 0.61% on VDD, 0.62% on VSS (limit 1%)
drc, lvs, routing       0 violations; pass; 0 router violations
placed cells, power     24,018; 59.7 mW at TT
======================  ================================================

The run wrote the bank's row of ``runs/signoff.csv``; B16 is the bank of
record from here on.
