================================================
llc_bank: second layout B6 (grid, tree, repair)
================================================

1. Causes found in B5
=====================

Every supply node of the first sign-off run over the 1 % line lay on one
VDD rail, at y = 116.1 um between x = 31.9 and 66.6 um, right above the tag
SRAM. The rows are cut 2 um around each SRAM, and the SRAM grid of pdngen
had a halo of 2 um too. The first rail above the tag SRAM (116.091 to
116.109 um) then reached 4 nm into that halo, so pdngen gave it no via
stack to the M5 straps, and the row was fed only from the rail's ends. A
scan of the DEF for the largest gap between via stacks along any rail
reads::

   B5  VDD  36.744 um  on the rail at y = 116.1 um, x 0.0 to 66.6 um
   B6  VDD   5.400 um  (the strap pitch), every rail

The late write capture branches come from the clock tree. The builder
clusters register sinks up to the capacitance limit of BUFx12 and groups
clock gates within 168 um. The capture branch of each beat then had branch
buffers at the west edge of the data SRAMs, each driving nine to thirteen
leaves strung over 80 to 150 um of the beat channel, and the routes of
those nets around the port-side SRAMs made the far leaves 85 to 200 ps
late on global route wires. The placer also left 33 capture registers west
of the data SRAMs, near the port pins and between the tag and check SRAMs,
which widened those branches.

The port budgets count from a reference register that ``at_mean_arrival``
picks when the SDC is read. The clock tree stage read it before the branch
balance, which then moved the reference by up to 48 ps: at the tree stage
of B6 it stood 61 ps after the register mean, and the gating check of the
beat 1 capture gate read -16.5 ps against +20.3 ps with the reference
picked again.

The hold buffers that made the setup misses of B5 were put in at the tree
stage, on placement parasitics, by an uncommitted change to ``cts.tcl``.

2. Changes
==========

The changes below went into one rerun from the grid.

=====================  ========================================================
script                 change
=====================  ========================================================
``pdn.tcl``            SRAM grid halo 1.9 um, 0.1 um inside the rows' cut
``cts.tcl``            capture registers west of the data SRAMs moved to their
                       loads; clusters of 16 sinks within 30 um, gates in groups
                       of 4 within 40 um, a buffer every 30 um of tree wire;
                       reference register picked again after the balance;
                       setup repair only, with 20 % slew and capacitance margin
``global_route.tcl``   reference picked again on global route wires; hold repair
                       with 15 ps of margin; 20 % slew and capacitance margin
``route.tcl``          slew, setup and hold repair once more on the global route
                       before the detailed router, then a whole global route
=====================  ========================================================

The uncommitted changes found in the tree were judged as follows. The
hold repair in ``cts.tcl`` was taken out again. The removal of the leaf
balance from ``global_route.tcl``, and the final stage's reading of
``5_2_route`` (``final.tcl``, ``llc_bank.mk``) were kept: the leaf balance
only adds insertion delay, and the repair stage on extracted parasitics is
out of the chain.

3. Clock tree trials
====================

The trees were compared on global route parasitics at SS, from the same
placement. The table below gives the register latencies.

======================================  ==================  ==================  ==================
tree                                    all registers       beat 0 capture      beat 1 capture
======================================  ==================  ==================  ==================
B5 tree                                 372.6 to 537.3      447.9 to 537.3      437.3 to 509.7
stock settings                          373.5 to 567.7      433.9 to 567.7      434.2 to 511.5
clusters 30 um, 16 sinks; gates 4       341.8 to 489.9      386.2 to 443.9      420.7 to 489.9
the same tree, gates placed first       339.3 to 506.2      392.5 to 506.2      414.7 to 443.3
clusters and capture registers moved    340.6 to 494.8      377.0 to 494.6      410.6 to 494.8
the same, buffer every 30 um (B6)       338.5 to 497.1      338.5 to 431.5      407.0 to 497.1
the same, branch buffers moved          341.1 to 558.6      376.2 to 459.7      400.4 to 558.6
======================================  ==================  ==================  ==================

The fourth row is the third tree again (the builder places the clock gates
itself), and its late end moved by 62 ps from one global route to the
next. The global route estimate cannot rank trees whose late ends differ
by less than that, so only the tighter clusters are a clear gain.

4. Result
=========

B6 ran from the grid to a routed and filled database in about three hours.
Global route ended without overflow (M3 at 35.8 %). The detailed router
took 72 minutes, with 5,636 violations after its first iteration and 777
after the second, and ended clean after the eighth::

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 369169 um.

Its figures at each stage at SS (hold at FF) are listed below.

=================  =========  =========  ========  ========  ===  =========  ======
stage              WNS        TNS        hold      overflow  DRC  area       cells
=================  =========  =========  ========  ========  ===  =========  ======
clock tree         +1.5 ps    0.0 ps     -56.2 ps                 2,744 um2  17,766
global route       -108.0 ps  -1,872 ps  -42.6 ps  0              3,076 um2  21,994
before the router  -87.7 ps   -819 ps    -39.8 ps  0              3,109 um2  22,411
extracted (final)  -74.6 ps   -245 ps    -52.4 ps            0    3,109 um2  22,411
=================  =========  =========  ========  ========  ===  =========  ======

The extracted figures of the two layouts are compared below.

===========================  =======================  =======================
figure (extracted)           B5                       B6
===========================  =======================  =======================
setup WNS, TNS at SS         -93.3 ps, -2,480 ps      -74.6 ps, -245 ps
hold WNS at SS, TT, FF       +23.5, +12.0, +0.6 ps    -15.7, -34.4, -52.4 ps
hold TNS at FF               0.0 ps                   -3,333 ps
registers at SS              337.8 to 465.2 ps        302.9 to 450.0 ps
register mean at SS, FF      377.8, 227.2 ps          379.2, 228.8 ps
pins over the slew limit     11, worst 525.7 ps       34, worst 491.5 ps
cells, utilization           22,893, 57.2 %           22,411, 57.1 %
largest gap of rail vias     36.7 um                  5.4 um
===========================  =======================  =======================

The grid fix holds, and setup improved, but the late end of the registers
came down by only 15 ps while the early end moved 35 ps earlier. The hold
misses of B6 are capture registers into the data SRAMs' write data, whose
clock came out about 58 ps after the registers::

   216.3  u_data/g_beat[1].data[18]$_DFF_P_/CLK
   277.0  u_data_g1_c2/u_macro/wd_in[18]      data arrival
   274.6  u_data_g1_c2/u_macro/clk            clock network delay
   -52.4  slack (VIOLATED)

The hold repair before the router worked on global route parasitics, on
which the SRAM clocks and the capture branches read differently again.
The capture registers that were moved east also left long nets behind
their port buffers: at global route 18 nets stood over the slew limit (up
to 660 ps) and set the -108 ps, and the route stage's extra repair brought
setup to -87.7 ps before the router.

Sign-off judged B6 on the checks that moved (``--only
ir,slack,clocks,electrical -D layout=build/llc_bank_b6``). Its items are
listed below.

==============================  =============================================
item                            B6
==============================  =============================================
ir drop/VDD, drop/VSS           0.47 %, 0.47 % (3.3 mV), both pass
setup/func/SS                   -74.6 ps, 19 of 6,508 endpoints, 0.258 ns
hold/func/SS, TT, FF            -15.7, -34.4, -52.4 ps (17, 73, 268 endpoints)
port_skew/func/SS, TT, FF       76.4, 61.2, 55.4 ps against 47 ps
clock slew at TT                155 ps against 60 ps at one register
slew/func/SS                    34 pins, worst 491.5 ps
==============================  =============================================

The worst port register of B6 is now an early one: the beat 0 capture
register next to its gate (``u_data/g_beat[0].data[82]``) is clocked 76 ps
before the mean.

5. Decision
===========

B5 stays the delivered layout. A hold miss of 52 ps at FF, over 3,333 ps of
TNS, outweighs the gains of B6 in setup and supply drop, and there was no
time left for a hold repair on the routed B6. B6 is kept in
``build/llc_bank_b6`` (routed, filled, GDS), and its partial sign-off run is
in ``build/llc_bank_b6_signoff``. The sign-off configuration now takes the
layout's folder as a variable (``layout``) for such trial runs. The committed scripts are those of B6,
so ``make`` now rebuilds B6, not B5.

6. Open
=======

- B6 needs a hold repair on its extracted parasitics (``repair.tcl`` on
  ``5_2_route``, with unchanged cells locked while the new ones are
  legalized) before it can replace B5.
- The capture register move should be reconsidered: it shortened the clock
  branches less than hoped and lengthened the input nets.
- The global route estimate of the clock wires differs from the extracted
  one by 35 to 90 ps and from one global route to the next by up to 62 ps,
  so the tree and its balance cannot be judged closely before the router.
