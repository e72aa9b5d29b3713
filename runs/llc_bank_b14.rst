=====================================================================
llc_bank B14: rebuilt from scratch, setup repaired after hold buffers
=====================================================================

1. Run
======

B14 builds the bank of the staged RTL (commit 4707a55) from an empty
build folder on a replaced machine, with the committed scripts of commit
8a3a525 and the global route stage of commit ef43c5a. Synthesis to
placement ran on 8 threads, the tree, global route and detailed route on
12, the ECO rounds and the final stage on 8.

The tree stage and the first part of the global route gave B13's figures
to the tenth of a picosecond (register mean 456.3 ps at SS, spread 67.2
ps, setup -48.9 ps after the repair, hold +18.2 ps at SS and -3.5 ps at
FF, 23,027 cells), although B13 ran them on 3 and 4 threads: those stages
repeat across thread counts.

2. Global route: setup once more after the hold buffers
=======================================================

B13's global route ended its setup repair at -1.1 ps; the hold repair
that followed, its legalization and incremental route took setup to
-48.9 ps. The worst path then ran from ``wr_data[123]`` through two hold
buffers at the port and a BUFx2 hold buffer that drove the 26 fF wire to
the beat-0 capture register (154.5 ps on that stage alone). Commit ef43c5a
runs the setup repair once more after the hold buffers' route, with buffer
removal off so that the hold buffers stay.

===============================  ==================  ==================
figure at global route (SS)      B13                 B14
===============================  ==================  ==================
setup after repair               -48.9 ps            -22.7 ps
setup TNS                        -279.9 ps           -55.5 ps
hold SS / FF                     +18.2 / -3.5 ps     +18.2 / -3.5 ps
register mean, range             456.3 ps,           456.3 ps,
                                 417.3 to 484.5      417.3 to 484.5
cells                            23,027              23,021
run time                         3,034 s (4 thr.)    1,435 s (12 thr.)
===============================  ==================  ==================

The four paths left below zero are the enables of three beat-1 write
capture gate copies from ``wr_last`` and ``wr_valid`` (-22.7 to -3.6 ps):
the enable crosses the beat channel to six copies, and each copy's clock
pin stands 105 to 135 ps ahead of its registers.

3. Detailed route and extraction
================================

The detailed route took 1,240 s on 12 threads (B13: 4,733 s on 7) and
ended with no violation. The clock ECO round found no port register more
than 42 ps off the mean and no clock pin over 60 ps of slew, and since
commit 8a3a525 wrote the routed database forward without a route (51 s;
B13's round took 8,626 s for the same outcome). On the extracted wires,
before the repair round:

==============================  ===================  ===================
figure (extracted)              B13                  B14
==============================  ===================  ===================
setup SS                        -24.2 ps             -6.3 ps (TNS -20.7)
hold SS / FF                    -                    +0.1 / -7.8 ps
port skew SS / TT / FF          -                    33.5 / 27.3 / 26.8
pins over the slew limit, SS    -                    67
register mean, range (SS)       -                    425.1 ps, 391.6 to
                                                     448.3
==============================  ===================  ===================

4. Trials not taken into the flow
=================================

Two changes aimed at the gate enables were tried on B14's global-route
database and left out:

* Delay buffers ahead of the clock pin of each gate copy whose enable
  misses setup (one BUFx2, about 25 ps at SS, with its registers kept
  within 35 ps of the mean). On the global route's parasitics, after the
  incremental route of the changed clock nets, the worst setup went from
  -24.2 to -30.8 ps: the copies that shared a parent net with a changed
  one came out up to 30 ps earlier, so their enables and data inputs got
  worse. A clock edit needs a routed round of its own to be judged, as the
  clock ECO round does.
* Write-capture copies of at most 32 registers, each driving its
  registers directly as an ICGx4 with the tree buffers below it removed
  (84 buffers), so that the balance puts the delay ahead of the gate. At
  the tree stage the gate clock pins stood 95 to 107 ps ahead of the
  register mean (the ICG's own delay is most of it), against 105 to 135
  ps with the tree, the enables read +0.6 ps (B14's tree stage: the
  worst path +0.4 ps elsewhere), and the register range widened from
  342.9-393.4 ps (50.5 ps) to 319.1-403.4 ps (84.3 ps). It was stopped at
  the tree stage.

5. ECO round
============

The repair round (``5_3_eco``, 2,295 s on 8 threads) repaired 67 slew
pins, setup (-6.3 to -4.8 ps) and hold at FF (-7.8 to +7.2 ps, two delay
cells ahead of endpoints the repair left), and rerouted 207 touched nets.
Its first detailed route stopped on a pin without access point
(DRT-1231, ``u_read/g_beat[0].g_word[3].u_encoder/_138_/A``); the retry
freed that pin's net and ended with 551 router violations that stayed
for all 64 passes, metal spacing between the split gates' root clock nets
and the supply rails on M1 and M2, inside the cells' own pin shapes. The
sign-off deck read none of them (``signoff run --only drc`` on the final
stage of this round: pass, 65 of 323 windows), and the next round's route
cleared them.

Extracted again at the final stage, setup read -25.9 ps at SS (TNS -82.8
ps): the hold repair had put an HB4xp67 delay cell halfway along the
51 um net from ``wr_data[27]`` to its input buffer, where the repair saw
no wire, and routed it drove 13.9 fF in 230 ps at SS, while hold on the
same paths kept 95.3 ps at FF. ``wr_data[43]`` had the same.

6. Trim round
=============

The trim round (``5_4_trim``, commit 254a109, 1,360 s on 8
threads) reads the repair round's extracted wires, and gives each delay
or hold cell on a path that misses setup at SS the fastest buffer that
keeps the paths through it 12 ps inside hold at FF, timed on the same
wires before anything moves:

=====================  ====================  ==========================
cell                   before                BUFx4 in its place
=====================  ====================  ==========================
``hold11801``          setup -25.9 ps,       setup +157.2 ps,
(``wr_data[27]``)      hold +95.3 ps at FF   hold +20.4 ps at FF
``hold11859``          setup -13.1 ps,       setup +158.7 ps,
(``wr_data[43]``)      hold +94.9 ps at FF   hold +24.1 ps at FF
=====================  ====================  ==========================

Only the two cells' four nets were routed again, with no violation left.

7. Final stage after the trim round
===================================

==========================================  ============  =============
figure (final stage's own report)           B13           B14
==========================================  ============  =============
setup at SS / TT / FF                       -22.9 /       +2.6 / +90.8
                                            +102.1 /      / +133.5 ps
                                            +150.6 ps
setup TNS at SS                             -70.7 ps      0 ps
hold at SS / TT / FF                        +7.8 / +11.1  +6.7 / +10.1
                                            / +8.7 ps     / +7.6 ps
register mean at SS                         425.3 ps      425.3 ps
cells                                       23,136        23,126
==========================================  ============  =============

With the trim round of commit 254a109 alone (delay cells only) the final
stage read -5.5 ps at SS, on the enable of
``u_data/g_beat[1].u_gate/u_cell_split_3`` from ``wr_last``, and sign-off
read -6.4 ps there (3 endpoints, -13.1 ps in all), its only failing check
besides three stale pending rows. Commit 3967c67 adds the gate flavours to
the round: the three beat-1 copies whose enables missed take ICGx1_L
(split_3 -5.4 -> +8.3 ps over its enable and its registers, split_4 -2.4
-> +9.1 ps, split_5 -2.3 -> -2.1 ps), and with four delay cells swapped
(``hold11801``, ``hold11859``, ``hold11863`` and ``hold8511``) the round
ran in 1,269 s and its route ended with no violation.

The views (one session a corner) give the register mean as the clock tree
path: 394.4 ps at SS, 296.8 ps at TT and 241.5 ps at FF, within 0.2 ps of
the early views of the routed stage that the top T16 was built on.

8. Sign-off
===========

``signoff run signoff/llc_bank.toml -j 8 --record`` on the final database
of section 7 (commit 07054b8, 10 minutes) reads::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

======================  ================================================
check                   figure
======================  ================================================
setup, func and shift   +2.4 ps at SS (``wr_data[180]`` into its capture
                        register), +90.3 ps at TT
hold, func and shift    +6.8 ps at SS, +9.2 ps at TT, +7.5 ps at FF
                        (``wr_data[68]`` into its capture register)
port skew               32.8 / 27.6 / 27.0 ps at SS / TT / FF (limit 47)
clock slew at TT        50.0 ps (limit 60)
slew, capacitance       0 pins over in every mode and corner
IR drop                 0.64% on VDD and VSS (limit 1%)
drc                     0 violations on 65 of 323 windows
lvs, equiv, gatesim,    pass
mutants, bench, power
power                   59.3 mW at TT
======================  ================================================

The run wrote the bank's row of ``runs/signoff.csv``. A run without
``--record`` on the same database read SIGNOFF OPEN, open only on that
record. B14 is the bank of record from here on; the top has yet to be
built on its final views (``llc_slice_t16.rst``).
