===============
Irvine-LLC runs
===============

1. Run table
============

Each run that decided something is listed below with the commit it ran on.
Slack figures are at the SS corner with 30 ps uncertainty and 5% derates
(10% on the SRAMs), hold at FF. Figures that rest on the SRAMs' typical-only
views, or on the top's provisional bank views, are estimates. A dash means
the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 9 9 9 8 8 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B1
     - llc_bank
     - placement, no scan
     - +7.8
     - 0
     - -
     - 0 (estimate)
     - -
     - 2,466
     - commit 4972b59
   * - B2
     - llc_bank
     - placement with scan
     - +1.7
     - 0
     - -
     - 0 (estimate)
     - -
     - 2,637
     - ``llc_bank_scan_place.rst``
   * - B3
     - llc_bank
     - clock tree
     - +0.6
     - 0
     - +10.0
     - -
     - -
     - 3,004
     - ``llc_bank_cts.rst``
   * - B4
     - llc_bank
     - global route
     - -78.5
     - -944.6
     - -8.1
     - 0
     - -
     - 3,145
     - ``llc_bank_global_route.rst``
   * - B5
     - llc_bank
     - detailed route and sign-off run
     - -95.4
     - -2,704
     - +0.6
     - 0
     - 0
     - 3,016
     - ``llc_bank_signoff.rst``
   * - T1
     - llc_slice
     - placement, provisional bank views
     - +0.2
     - 0
     - -
     - 21 (estimate)
     - -
     - 3,637
     - commit e6061cd
   * - T2
     - llc_slice
     - placement with scan, provisional bank views
     - +1.1
     - 0
     - -
     - 0 (estimate)
     - -
     - -
     - ``llc_slice_scan_place.rst``
   * - T3
     - llc_slice
     - clock tree and repair
     - -87.5
     - -667
     - +4.6
     - -
     - -
     - -
     - ``llc_slice_cts.rst``
   * - T4
     - llc_slice
     - global route, stopped
     - -180.9
     - -
     - -76.0 (SS)
     - 0
     - -
     - -
     - ``llc_slice_global_route.rst``
   * - B5
     - llc_bank
     - second whole sign-off run of the delivered bank, SIGNOFF OPEN
     - -95.4
     - -2,704
     - +0.6
     - 0
     - 0
     - 3,016
     - ``llc_bank_signoff_b5.rst``, views ``llc_bank_views.rst``
   * - B6
     - llc_bank
     - rerun to detailed route with the grid fix, partial sign-off, not delivered
     - -74.6
     - -245
     - -52.4
     - 0
     - 0
     - 3,109
     - ``llc_bank_b6.rst``
   * - T5
     - llc_slice
     - placement with scan on the bank's own views, new RTL
     - -40.3
     - -169
     - -
     - 7 (estimate)
     - -
     - -
     - ``llc_slice_place_views.rst``
   * - T6
     - llc_slice
     - new clock trunk and repair
     - -13.9
     - -38
     - +5.7
     - -
     - -
     - -
     - ``llc_slice_clock_tree.rst``
   * - T7
     - llc_slice
     - global route and repair
     - -103.5
     - -5,136
     - -8.4
     - 0
     - -
     - -
     - ``llc_slice_route.rst``
   * - T8
     - llc_slice
     - detailed route, GDS, whole sign-off run, SIGNOFF FAIL
     - -214.3
     - -47,315
     - -27.5 (SS)
     - 0
     - 0 (router; deck on 586 of 2,926 windows)
     - 4,953
     - ``llc_slice_route.rst``, ``llc_slice_signoff.rst``
   * - F1
     - flat
     - placed top (estimate) with bank B5
     - -110.3
     - -62,201
     - -13.2
     - -
     - -
     - -
     - ``flat_estimate.rst``
   * - F2
     - flat
     - routed top T8 with bank B5
     - -291.1
     - -159,585
     - -25.2 (FF), -43.5 (SS)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - T9
     - llc_slice
     - second pass: detailed route, fill, GDS, views, sign-off without drc (FAIL); ECO stage stopped
     - -142.8
     - -32,473
     - -36.2 (FF), -4.8 (SS)
     - 0
     - 0 router, deck not run
     - 6,022 (flow count; T8 5,179)
     - ``llc_slice_t9.rst``
   * - B7
     - llc_bank
     - ECO on routed B6; its reroute stopped in iteration 1 with the session
     - +5.2 (estimate)
     - 0 (estimate)
     - +2.8 (estimate)
     - -
     - -
     - about 3,115 (estimate)
     - ``llc_bank_b7.rst``
   * - F3
     - flat
     - routed top T9 with bank B5
     - -189.8
     - -97,824
     - -37.6 (FF), -24.7 (SS)
     - -
     - -
     - -
     - ``flat_timing.rst``, section 8
   * - B6r
     - llc_bank
     - B6's flow rebuilt on a new machine (commit 8a2d959, frozen RTL
       e1f0cac), detailed route without the ECO stage, final and views;
       views used only to build and judge the staged top
     - -74.6
     - -245
     - -52.4
     - 0
     - 0 (router)
     - 3,109
     - this table; the same figures as B6
   * - T10
     - llc_slice
     - trunk on its own rule and the new grid, global route, provisional
       bank views from B6r's clock tree (commit 8a2d959's RTL)
     - -43.2 (before repair)
     - -
     - +13.6 (SS)
     - 0
     - -
     - 5,906 (4_4_shift)
     - ``llc_slice_trunk_grid.rst``
   * - B8
     - llc_bank
     - staged RTL, tree built from the bank's structure, global route;
       detailed route not started
     - -127.9
     - -5,001
     - -74.8
     - 0
     - -
     - 3,266
     - ``llc_bank_b8.rst``
   * - T11
     - llc_slice
     - staged RTL on B6r's views, through 4_4_shift; global route stopped
       on GRT-0228
     - -15.3 (4_2_repair)
     - -44
     - +1.7 (SS, 4_2_repair)
     - -
     - -
     - 6,365 (4_4_shift)
     - ``llc_slice_t11.rst``
   * - B9
     - llc_bank
     - B8's tree balanced again on the global route's wires, global route
       kept to the detailed route, routed, ECO, final, GDS, sign-off:
       SIGNOFF FAIL on stale pending rows, then OPEN (slack, slew)
     - -147.9 (sign-off)
     - -306
     - -2.0 (FF, sign-off)
     - 0
     - 0
     - 3,391 (final)
     - ``llc_bank_b9.rst``
   * - B10
     - llc_bank
     - B9's global route with the balance aimed by SS and FF; not routed
     - -180.3 (global route)
     - -8,963
     - -47.4 (global route)
     - 0
     - -
     - 3,425 (global route)
     - ``llc_bank_b9.rst``, section 5
   * - T12
     - llc_slice
     - staged RTL on B6r's views, merge gates in the base box, layer
       reserves by layer; global route stopped after the router dropped a
       register branch's rule (64 rounds)
     - -111.0 (4_2_repair)
     - -136
     - +5.2 (FF, 4_3_hold)
     - -
     - -
     - 6,369 (4_4_shift)
     - ``llc_slice_t12.rst``
   * - T13
     - llc_slice
     - T12 with the rule on the trunk alone, through global route on B6r's
       views: no overflow (design review A3); not detail-routed
     - -72.8 (5_1_grt)
     - -124
     - -14.9 (SS, 5_1_grt)
     - 0
     - -
     - 6,470 (5_1_grt)
     - ``llc_slice_t12.rst``, section 5
   * - B11
     - llc_bank
     - B9's routed database, ECO in two rounds with a clock repeater for
       slew; the repeater put 125 port registers up to 121 ps early, the
       repair round was stopped
     - -192.7 (5_3_clock, extracted)
     - -10,754
     - -81.7 (FF, 5_3_clock)
     - -
     - 0 (5_3_clock)
     - 3,364 (5_3_clock)
     - ``llc_bank_b11.rst``
   * - B12
     - llc_bank
     - B9's routed database, ECO in two rounds (clock edits routed and
       extracted, then repair with delay cells), final, GDS, views,
       sign-off: hold met, OPEN on setup and slew
     - -147.5 (sign-off)
     - -307
     - +6.1 (FF, sign-off)
     - -
     - 0
     - 3,390 (final)
     - ``llc_bank_b12.rst``
   * - T14
     - llc_slice
     - staged RTL on B9's views, scan-input false path, routed with 0
       violations, final, GDS; sign-off without drc and function
     - +13.5 (5_1_grt)
     - 0
     - -5.8 (SS, 5_1_grt)
     - 0
     - 0 (router)
     - 6,487 (5_3_route)
     - ``llc_slice_t14.rst``
   * - F4
     - flat
     - T14 and B9 routed, all eight placements, timing, ports, skew and
       physical parts; skew 216.7 ps from the top's late register tree
     - -153.8 (func SS)
     - -12,334
     - -127.2 (func FF), -213.8 (shift SS)
     - -
     - -
     - -
     - ``flat_f4.rst``
   * - B13
     - llc_bank
     - B12's placement, clock gates over 64 registers split by place, tree,
       global route, detailed route (0 violations), ECO in two rounds,
       final; sign-off started, result lost with the machine
     - -22.9 (final stage)
     - -70.7
     - +7.8 (SS), +8.7 (FF), final stage
     - 0
     - 0 (router)
     - not recorded
     - ``llc_bank_b13.rst``
   * - T15
     - llc_slice
     - staged RTL on B12's views, port buffers, repeated register branches,
       zone balance; routed with 0 violations, final; sign-off without drc
       and function checks; ECO stopped on DRT-1231
     - -65.5 (sign-off)
     - -
     - -47.6 (FF, sign-off), -87.0 (shift SS)
     - 0
     - 0 (router)
     - not recorded
     - ``llc_slice_t15.rst``
   * - F5
     - flat
     - T15 and B12: stopped reading the top's parasitics on the port-buffer
       netlist defect (``fill_data[100]`` not connected)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``llc_slice_t15.rst``, section 3
   * - B14
     - llc_bank
     - rebuilt from scratch: setup repaired again after the hold buffers at
       global route, ECO, trim round (gate flavours, delay cells on failing
       paths), final, GDS, views; sign-off: every check passes, recorded
     - +2.4 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 (sign-off drc, 65 of 323 windows)
     - 3,296 (final)
     - ``llc_bank_b14.rst``
   * - T16
     - llc_slice
     - staged RTL on B14's early views (routed stage), mended port
       buffers, zone leads by zone; routed with 0 violations; first ECO
       stopped on DRT-1231 four times
     - -30.2 (5_3_route, extracted)
     - -31.7
     - -24.9 (FF, 5_3_route, extracted)
     - 0
     - 0 (router)
     - 6,537 (5_3_route)
     - ``llc_slice_t16.rst``
   * - F6
     - flat
     - T16 and B14 routed, all eight placements: timing in func and shift
       at SS and FF, skew 70.3 ps at SS and 54.6 ps at FF
     - -10.1 (func SS)
     - -10.1
     - -2.9 (func FF), -89.7 (shift SS)
     - -
     - -
     - -
     - ``flat_f6.rst``
   * - T17
     - llc_slice
     - staged RTL on B14's final views; hold on the global route by mode
       and corner (5_2_hold), routed with 0 violations; the ECO with new
       cells stopped on DRT-1231, the flavour ECO took its place
     - +4.5 (5_4_swap, extracted)
     - 0
     - +1.0 (FF, 5_4_swap, extracted); -7.9 (shift FF)
     - 0
     - 0 (router)
     - 6,960 (5_4_swap)
     - ``llc_slice_t17.rst``
   * - F7
     - flat
     - T17 and B14 routed, all eight placements: timing in func and shift
       at SS and FF, skew 88.9 ps at SS and 66.0 ps at FF; the budget
       revision run
     - -0.8 (func SS)
     - -0.8
     - -5.0 (func FF), -78.9 (shift SS)
     - -
     - -
     - -
     - ``flat_f7.rst``
   * - F7b
     - flat
     - F7 timed again on the same inputs (same figures), and B14's own slack
       at each port: the one revision of the bank's port budgets derived
       (``make flat-budgets-revise``), not yet in the partition's SDC
     - -0.8 (func SS)
     - -0.8
     - -5.0 (func FF)
     - -
     - -
     - -
     - ``flat_f7.rst``, section 5
   * - T18
     - llc_slice
     - T17's global route; clock gates clocked in the flow's shift
       sessions, slew at SS with a 45% margin, shift hold buffers on the
       AXI4-Lite inputs; detailed route stopped at 1,018 violations after
       sixteen passes, a hotspot in the south band
     - +26.3 (5_2_hold, global route)
     - 0
     - +8.8 (FF); shift +20.1 (SS), +12.3 (FF), global route
     - 0
     - 1,018 (router, stopped)
     - 7,195 (5_2_hold)
     - ``llc_slice_t18.rst``
   * - T19
     - llc_slice
     - T17's global route; shift mode repaired at FF with 12 ps and every
       input with 20 ps more; routed in 7 passes (0 violations); flavour
       ECO; SIGNOFF PASS (+13.5 ps); flat ECO (21 swaps), SIGNOFF PASS
       again
     - +11.9 (sign-off, after the flat ECO)
     - 0
     - +3.6 (FF, func and shift, sign-off); shift +19.9 (SS)
     - 0
     - 0 (router); drc clean (sign-off)
     - 6,659 (sign-off)
     - ``llc_slice_t19.rst``
   * - T19b
     - llc_slice
     - as T19 with shift mode at FF repaired with 16 ps, beside it; routed
       in 13 passes; not taken further (setup -60.5 ps before its flavour
       swaps)
     - +4.1 (5_4_swap, extracted)
     - 0
     - +3.2 (FF, 5_4_swap)
     - 0
     - 0 (router)
     - 7,053 (5_2_hold)
     - ``llc_slice_t19.rst``

   * - B15
     - llc_bank
     - rebuilt from scratch on the port budgets revised from F7 (branch
       ``budget-revision``); does not close: setup on the beat-1 write
       capture behind a port hold buffer, hold on ``rd_data`` under its new
       -60 ps budget
     - -7.3 (final, extracted)
     - -7.3
     - -0.4 (FF, final, extracted)
     - 0
     - -
     - 3,373 (final)
     - ``llc_bank_b15.rst``
   * - B16
     - llc_bank
     - rebuilt from scratch on the revised budgets (SDC 44cdcbb, ECO rounds
       1ebddd1 and ff1ba8e): delay cells ahead of 203 output ports under
       20 ps of hold, six SL flavour swaps on a writer-context path into
       the check SRAM; SIGNOFF PASS (sign-off configuration with the
       revised budgets, 35b31b9)
     - +2.2 (sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 0
     - 0 (router); drc clean
     - 3,256 (sign-off)
     - ``llc_bank_b16.rst``
   * - B17
     - llc_bank
     - B16 with its output delay cells ahead of the ports' output buffers
       and an abstract that depends on the pins alone (c9f0055), rerun
       from the repair round; SIGNOFF PASS; early and final abstracts
       identical
     - +5.2 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 (router); drc clean
     - 3,257 (sign-off)
     - ``llc_bank_b17.rst``
   * - B18
     - llc_bank
     - B17 rebuilt from an empty build folder (1066077 to 239a6b7): every
       layout figure as B17; views bound each input's checks to its
       budget; abstract bands one M4 spacing off the edge, every pin
       reached by the router; SIGNOFF PASS
     - +5.2 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 (router); drc clean
     - 3,257 (sign-off)
     - ``llc_bank_b18.rst``
   * - T21
     - llc_slice
     - first top on the revised budgets: placed and routed on B16's
       routed-stage views, ECO stages and sign-off on its final ones;
       SIGNOFF FAIL on electrical (slew at the bank's unstaged ``err_`` and
       ``req_ready`` lines, driven by B16's output delay cells) and macros
       (bank abstract changed on M4 between the bank's stages)
     - +3.5 (sign-off)
     - 0
     - +1.1 (FF, sign-off)
     - 0
     - 0 (router); drc clean
     - 6,670 (sign-off)
     - ``llc_slice_t21.rst``
   * - F11
     - flat
     - T21 and B16, all eight placements: no timing violation in any mode
       or corner; skew 89.5 ps at SS; report 4 failures, each a session's
       port-table consistency check on ``err_`` ports (7 to 10 ps apart,
       all over 99 ps of slack)
     - +3.1 (func SS)
     - 0
     - +1.1 (func and shift FF)
     - -
     - -
     - -
     - ``llc_slice_t21.rst``
   * - T22
     - llc_slice
     - first top held to the bank's budgets (RTL 1066077, views of B18):
       setup and hold met through the tree; global route stopped on
       congestion (overflow 528, mostly vertical in the spine)
     - +0.7 (4_2)
     - 0
     - +6.0 (FF, 4_3)
     - 528 (global route)
     - -
     - -
     - ``llc_slice_t22.rst``
   * - T23
     - llc_slice
     - T22 with the bank-input hold left to the global route in 4_2 and
       4_3, M4 whole at global route; 4_4_shift put 1,005 hold buffers on
       those paths; stopped in 5_1 (the probes on T22 showed the clock's
       M6 and the spine base rows overflowing)
     - +1.4 (4_2)
     - 0
     - -57.6 (FF, 4_3, bank inputs left)
     - -
     - -
     - -
     - ``llc_slice_t23.rst``
   * - T26
     - llc_slice
     - T23 with clock nets on M4 to M7 and M7 whole from the global route
       on (T24, T25 stopped), and the bank inputs left in 4_4_shift too:
       global route without overflow (13 and 14 rounds), no rule dropped;
       hold sessions met; detailed route 9,154 violations after its third
       pass, unfinished
     - -36.2 (5_2)
     - -88.4
     - +9.4 (FF, 5_2)
     - 0 (global route)
     - 9,154 (router, pass 3)
     - -
     - ``llc_slice_t23.rst``
   * - T27
     - llc_slice
     - T26 from its 5_2_hold with the new stage 5_2_recover (21 hold
       delay cells made smaller); detailed route stood at 441 to 446
       violations in passes 13 to 15 near the south edge, then at 5 from
       pass 35 (two spots at x 65 um); still running at landing
     - +11.2 (5_2_recover)
     - 0
     - +11.7 (FF, 5_2_recover)
     - 0 (global route)
     - 5 (router, passes 35 to 45)
     - -
     - ``llc_slice_t27.rst``
   * - R1
     - both, flat
     - release run from an empty build folder (e69e515, continued on
       7bbeb30 after the flat ECO stopped on an escaped cell name): bank
       as B14 byte for byte, top T20 (another layout: the mirroring step
       differs); SIGNOFF PASS on both with the release bars; flat report
       0 failures
     - +6.7 (top, sign-off); flat +3.1
     - 0
     - +1.6 (FF, top and flat)
     - 0
     - 0 (router); drc clean
     - 6,676 (top, sign-off)
     - ``release_r1.rst``
   * - F8
     - flat
     - T19 (before the flat ECO) and B14, all eight placements; skew 82.6
       ps at SS
     - -3.1 (func SS)
     - -3.4
     - -4.3 (func and shift FF)
     - -
     - -
     - -
     - ``flat_f8.rst``
   * - F10
     - flat
     - T19 after the flat ECO and B14: every session passes; full flat
       report passes (SLVT 1.23%, IR 1.78%, 156 chains, latency 12)
     - +6.3 (func SS)
     - 0
     - +0.9 (func and shift FF)
     - -
     - -
     - -
     - ``flat_f8.rst``

Area is the standard-cell area with the tap cells, without the SRAMs and,
at the top, without the banks.

2. Function runs
================

The sign-off command's function checks on the slice gave the figures below.
The bench runs from the project's root with the twelve runs of
``designs/llc_slice.json``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Result
     - Run
   * - bench
     - 15 of 15 items
     - ``signoff run signoff/llc_slice.toml --only lock,design,bench``, commit e1f0cac
   * - read hit latency
     - 10 cycles (limit 12)
     - workload run, same
   * - read line interval
     - 2.00 cycles (limit 2.0)
     - workload run, same
   * - coverage
     - lines 729 of 729, branches 247 of 249 (99.2%)
     - ``--only coverage,mutants``, commit e1f0cac
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic
     - same

On the staged RTL (commit 4707a55) the same checks gave the figures below,
with ``signoff run signoff/llc_slice.toml --only
lock,design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Result
     - Run
   * - bench
     - 15 of 15 items
     - commit 4707a55
   * - read hit latency
     - 12 cycles in every bank (limit 12)
     - workload run and every bank's directed read
   * - read line interval
     - 2.00 cycles (limit 2.0)
     - workload run
   * - coverage
     - lines 757 of 757, branches 249 of 251 (99.2%)
     - commit 4707a55
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic
     - commit 4707a55
   * - four-state reset check
     - 16 of 16, ``req_ready`` 74 edges after release (limit 80)
     - ``make xcheck``, commit 4707a55
   * - protocol models
     - messages 4,090,352 states, pipeline 11,005,776 states, 355 s; 12 of
       12 model mutants fail
     - ``make model``, ``make model-mutants``, commit b25767b

The bench written for the staged template found two faults that the frozen
RTL already had. A freed fill or write line sent its second credit pulse
three cycles after its response, where the interface allows two, so a
freed line now sends its first pulse on the next edge. The AXI4-Lite
readies followed the core state through two ``clk_axi`` registers and fell
one ``clk_axi`` edge later than the interface states, so the port could
accept a transfer after the core domain had entered reset. They now take
the core state directly.

The bench found one fault of its own with the channel input stage of commit
e1f0cac. In random run 3 a second injection was armed while the first was
still pending in its bank, which the interface forbids, because the reference
model applies an injection when the write is accepted and the bank only at
the write. The bench now reads INJECT until ``arm`` is clear before it arms
again. Before that fix the same run failed on a victim's data and poison.

3. RTL freeze
=============

The RTL was frozen at commit e1f0cac. Its last change registers the fill
and write channels on entry, because the slot clock gates' enables came
from input ports in the cycle of use and missed setup by up to 181 ps at SS
(run T4). After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.

The RTL changed once after that freeze, for the spine register stages of
the specification's amendment (*Irvine-LLC specification*, section 6.6).
The reason is in the flat runs F2 and F3 and the routed tops T8 and T9:
every flight that climbs the spine loses 150 to 250 ps a bank row, the
flights into rows 2 and 3 miss at SS in both directions, and routing added
about 106 ps over global route on both routed tops. The change adds one
register stage on every flight between the spine base and the banks, puts
the stage of rows 2 and 3 at mid-spine and that of rows 0 and 1 at the
base, and makes the bank's writer context two stages longer (design review
A1 to A3). The two port faults above were fixed with it. The RTL was
frozen again at commit 4707a55.

The RTL changed a second time, in the control register alone, for a
failing test: ERR_LOG0.overflow stayed clear when a tag error and a word
error of beat 0 met in one operation, because a bank's record carries one
error of its cycle and the control register set overflow only from a second
bank's record or a later cycle (*Irvine-LLC ports and registers*, section
5.1). The ``errors`` test's four cases of that kind fail on 4707a55 and
pass on the change. **The RTL is frozen again at commit 1066077.**

4. Scan shift on the routed netlists
====================================

The shift simulation (``tests/scan_shift/scan_shift.py``) was run on the
netlists written from the routed top (T8, ``5_3_route``) and the delivered
bank (B5, ``5_2_route``), with every bank chain reached through the slice's
ports. All 152 chains of 24,955 flops shifted their patterns through
(760 checks passed, 0 failed, 4 min 47 s). ``make llc_slice-scan-shift``
with ``SCAN_SLICE_STAGE=5_3_route`` repeats it, but rebuilds the bank's
routed database first when its stamps have changed.
