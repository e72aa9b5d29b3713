=====================================================================
llc_slice T19: shift-mode hold margin read from T17's move
=====================================================================

1. Run
======

T19 rebuilds the top of the staged RTL (commit 4707a55) on B14's final
views from T17's global route (5_1_grt, unchanged) with
``make llc_slice-hold``, ``llc_slice-route``, ``llc_slice-swap`` and
``llc_slice-final`` at ``SLICE_THREADS=8``, on commit 55ffaa3.

T18's detailed route did not converge: at its eighth pass 1,466 of 1,964
violations lay in the south band at x 280 to 300 um, y 0 to 20 um, where
T18 had put more hold buffers than T17, most of them on the scan inputs of
the write and fill buffers' gated slots (runs/llc_slice_t18.rst, section
4). Those registers are timed in the flow's shift sessions only since
T18, and their scan paths met shift hold by sign-off on T17 without any
repair. What changed against T18, each from a cause read on T17:

- **Shift mode at FF repaired with 12 ps, not 20** (step
  ``shift:FF:12:0`` of ``SLICE_HOLD_STEPS``). Section 2 gives the reading.
- **Every input gets 20 ps more shift-mode margin, not only the AXI4-Lite
  inputs.** Section 2: the inputs' paths moved by -21 to -26 ps from the
  global route to sign-off on T17, the paths between registers by -1 to -2
  ps on average.

A second global route with ``shift:FF:16:0`` (T19b, same commit otherwise,
in a build folder of its own, 7 threads) ran beside it, to judge the
margin's cost in the south band.

2. How far shift-mode hold moves from global route to sign-off
==============================================================

T17's global route after its repair (``5_2_hold.odb``, the route's
estimate) and T17's final database on sign-off's FF parasitics were timed
in shift mode at FF, each in a session of the flow's kind with the clock
gates clocked (``flow/llc_slice/diag/endpoint_slack.tcl``), and every
endpoint under 40 ps listed; ``flow/llc_slice/diag/hold_move.py`` compares
the two lists. 7,253 endpoints are in both:

- The mean move by module and pin is -2.3 to +1.1 ps for paths between
  registers (the gated slots' scan inputs: -2.3 ps in the fill buffer,
  674 endpoints, and in the write buffer, 561).
- 682 endpoints moved by more than 5 ps, 183 by more than 10 ps and 69 by
  more than 20 ps. The largest moves are on paths from the inputs: the
  AXI4-Lite port's registers (mean -19.8 ps), the input registers of the
  write and fill buffers from ``wr_data`` and ``fill_data`` (-22 to -23.5
  ps), the error events (-25.5 to -26.1 ps) and the request head (-21.7
  ps). Those are timed from the register at the clock's mean arrival,
  which the global route chose as ``u_hazard_table/entry_addr[4][14]`` and
  sign-off's wires as ``u_read_port/rd_data[145]``.
- Leaving out the AXI4-Lite port, a repair to a margin M on the global
  route followed by each endpoint's own move would leave these misses:

  ======  ======================  ======================
  M (ps)  scan inputs: repaired,  data inputs: repaired,
          still missing (worst)   still missing (worst)
  ======  ======================  ======================
  5       2, 343 (-30.2)          0, 262 (-21.1)
  10      2, 28 (-30.2)           0, 81 (-16.1)
  12      72, 19 (-30.2)          5, 68 (-14.1)
  15      631, 15 (-30.2)         46, 55 (-11.1)
  20      1,336, 7 (-30.2)        275, 29 (-6.1)
  ======  ======================  ======================

  Of the 68 data inputs still missing at 12 ps, most are on paths from
  the inputs (``u_write_buffer/in_data``, ``u_request_port/head_addr``,
  ``u_fill_buffer/in_data``, the error events), which the inputs' own 20
  ps take; 13 are the spine's return registers
  (``u_stage_base/out_return``) behind the banks' outputs. The worst scan
  input (-30.2 ps) is one fill-buffer slot that read -2.7 ps on the global
  route and moved by -27.5 ps. What is left goes to the flavour ECO.

The repair from 12 to 20 ps thus buys 1,264 scan inputs and 270 data
inputs of repair on T17 for 12 scan inputs and 39 data inputs fewer
misses.

3. Figures up to the detailed route
===================================

Figures of the flow (``build/llc_slice/reports/5_2_hold_*.txt``), on the
global route's estimate. In the shift sessions every input's minimum
input delay is 20 ps lower than the constraints', so an input's own slack
is 20 ps above the figure shown.

=====================  ==================================================
session                figures
=====================  ==================================================
slew SS, 45%           as T18: pins over 176 ps 1,880 -> 76; 907 buffers,
                       44 resized; setup +29.9 -> +26.5 ps
func SS+FF, 12 ps      as T18: FF hold -14.5 -> +8.8 ps, 2,404 hold and
                       delay cells; 50,729 cells
func FF, 8 ps          as T18: -0.2 -> +8.8 ps, 5 cells
shift SS, 20 ps        -55.0 -> +20.4 ps, 93 endpoints, 230 buffers (T18:
                       78 endpoints, 212 buffers)
shift FF, 12 ps        -7.1 -> +12.0 ps, 144 endpoints, 309 buffers (T18,
                       20 ps: -12.0 -> +12.3 ps, 4,653 endpoints, about
                       4,580 cells); 51,273 cells (T18: 55,530; T17:
                       52,614)
=====================  ==================================================

The cell area in the south band (``flow/llc_slice/diag/band_density.tcl``
on each 5_2_hold database; cells with their centre in the box, taps left
out):

=======================  =============  =============  =============  =============
box (um)                 T17            T18            T19            T19b (16 ps)
=======================  =============  =============  =============  =============
x 278-300, y 0-12        180.7 (68.4%)  189.4 (71.7%)  173.7 (65.8%)  181.2 (68.6%)
x 280-300, y 0-20        196.1          205.8          189.1          197.8
x 320-340, y 0-20 (AXI)  79.2           114.6          105.7          111.1
cells in the design      52,622         55,538         51,281         53,582
=======================  =============  =============  =============  =============

T19b, the same run with ``shift:FF:16:0`` in a build folder of its own,
repaired 2,446 endpoints with 2,610 buffers in that session (-7.1 -> +13.9
ps): most of the gated slots' scan inputs lie between 12 and 16 ps on the
global route.

4. Detailed route
=================

T19's detailed route (8 threads, 1,382 s) read 14,286 violations after its
first pass (T17: 24,641; T18: 33,394), then 2,863, 2,171, 54, 14, 14 and
0. T19b's (7 threads beside it, 2,155 s) read 20,493, 5,292, 4,240, 636,
228, 155, 113, 69, 56, 49, 7, 7 and 0.

5. Flavour ECO on the routed wires
==================================

``make llc_slice-swap`` on 5_3_route's extracted parasitics
(``build/llc_slice/reports/5_4_swap_*.txt``):

=====================  ==================================================
session                result
=====================  ==================================================
func, SS and FF        setup +11.5 ps at SS with no swap (T17: -50.4 ps
                       before 12 swaps); FF hold +2.6 -> +3.6 ps, 1 swap
func, FF alone         hold +3.6 ps, no swap
shift, SS and FF       hold +19.4 ps at SS and +3.6 ps at FF, no swap;
                       the AXI4-Lite port's worst at FF is +5.6 ps
                       (``axi_rdata[19]`` scan input)
=====================  ==================================================

T19b after the same stage: setup -60.5 -> +4.1 ps at SS with 12 swaps,
FF hold +3.2 ps, shift hold +25.3 ps at SS and +4.2 ps at FF. T19 has the
better setup and routes faster; T19b was not taken further.

6. Sign-off of T19
==================

``signoff run signoff/llc_slice.toml -j 8 --record`` on T19's final
database (the flavour ECO's, filled; 2,956 s, drc included):
**SIGNOFF PASS llc_slice**, 29 checks passed, none failed. The first top
of the staged RTL that signs off. Figures from its report:

====================  ===================================================
item                  figure
====================  ===================================================
setup, func           +13.5 ps at SS, +170.9 at TT, +255.3 at FF
                      (``fill_data[139]`` into the fill buffer's input
                      register)
hold, func            +19.4 ps at SS, +10.3 at TT (bank 2's error events
                      into the error register), +3.6 ps at FF (a fill
                      buffer slot's scan input)
hold, shift           +19.4, +10.3 and +3.6 ps at SS, TT and FF, the same
                      paths (T17: -74.1, -71.3, -68.9 ps on the AXI4-Lite
                      inputs)
removal, shift        +74.8, +35.7, +12.5 ps
slew                  0 pins over 320 ps; worst 289.7 ps at SS on the row-0
                      return chain (T17: 14 pins, worst 370.6 ps)
IR drop               1.14% on VDD, 0.98% on VSS (limit 2%)
drc                   258 rules run, clean; GDS and database agree
lvs, routing          pass
====================  ===================================================

``runs/signoff.csv`` holds its figures (18 for the slice).

7. Flat ECO and the final sign-off
==================================

The flat run of the signed-off T19 with B14 (F8) missed by 3.1 ps of setup
and 4.3 ps of hold at FF on paths across bank ports (``runs/flat_f8.rst``,
section 1). The flat ECO stage (5_5_flat, commit 18a15cf and its slew step
after it) swapped 21 of the top's cells: one spine register to SLVT for
setup, twenty error-register flops and two clock buffers for hold, one of
them taken back from RVT to SLVT by the slew step (section 2 of that
record). ``make llc_slice-final`` then rebuilt the final database (279 s),
and ``signoff run signoff/llc_slice.toml -j 10 --record`` read **SIGNOFF
PASS llc_slice** again (29 checks passed):

====================  ===================================================
item                  figure
====================  ===================================================
setup, func           +11.9 ps at SS (``fill_data[139]``), +171.0 at TT,
                      +255.5 at FF
hold, func and shift  +19.9 ps at SS, +10.4 at TT, +3.6 at FF
removal, shift        +11.4 ps at FF
slew                  0 pins over 320 ps; worst 289.7 ps at SS
IR drop               1.14% on VDD, 0.98% on VSS
drc, lvs, routing     pass
====================  ===================================================

The first sign-off run of the flat ECO's database (its first version)
was stopped after it failed ``electrical`` (3 pins over 320 ps at SS);
the slew step was added for that. ``runs/signoff.csv`` holds the second
run's figures. Flat timing of this database (F10) passes in every mode
and corner.

8. Scan shift through the slice's chains
========================================

``make llc_slice-scan-shift SCAN_SLICE_STAGE=6_final SCAN_BANK_STAGE=6_final``
(the databases taken as they stood, ``make -o`` on the two final databases
and chain files) wrote the netlists of T19's final database and B14's, and
shifted patterns through every chain in Icarus on the kit's cell models,
each bank's 16 chains reached through the slice's scan ports in the bank's
own netlist: ``scan_shift: llc_slice, 156 chains, 26900 flops``, **780
passed, 0 failed** (five checks a chain), in about 15 minutes on one
thread. The chains had been simulated only on the bank's placed netlist
and on the RTL of e1f0cac before.

9. T19's own move from global route to sign-off
===============================================

Section 2 set T19's shift margins from T17's move. T19's own move was read
the same way: ``flow/llc_slice/diag/endpoint_slack.tcl`` on T19's global
route (``5_2_hold``, the flow's estimate) and on its final database with
the FF parasitics of the final sign-off run, at FF in each mode, 3 threads
a session; ``flow/llc_slice/diag/hold_move.py`` compares the lists. The
final database includes the two ECOs after the route (flavour and flat),
so the move is route plus ECOs.

=====================================  ===================  ===================
figure (FF)                            shift                func
=====================================  ===================  ===================
worst hold, global route / sign-off    +12.0 / +3.6 ps      +12.0 / +3.6 ps
endpoints under 40 ps in both lists    7,534                7,517
mean move, paths between registers     -3.4 to +0.7 ps      -3.4 to +0.7 ps
mean move, from the input ports        -16.4 to -20.1 ps    -13.8 to -17.6 ps
(``u_axi_port``, ``u_request_port``,   (worst -24.2)        (worst -22.3)
``u_write_buffer``, ``u_fill_buffer``
D pins)
moved by more than 10 / 20 ps          115 / 34             99 / 13
=====================================  ===================  ===================

The move repeats T17's (section 2: -1 to -2 ps between registers, -21 to
-26 ps from the inputs), so the 20 ps that the shift sessions add on every
input covers the mean move from the inputs but not the worst (-24.2 ps at
``u_axi_port``); those endpoints end above zero at sign-off because the
global route left them more than the margin. The reset synchronizers'
asynchronous pins moved by -19.7 to -22.4 ps.
