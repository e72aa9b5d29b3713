=====================================================
llc_slice T22: the top held to the bank's budgets
=====================================================

1. Run
======

T22 is the top of the RTL of commit 1066077 (the control register's
overflow mend) built from an empty build folder on B18's routed-stage
views (``llc_bank_b18.rst``), the first top whose bank views carry each
input's port budget as its setup and hold constraints (commit 7cee180).
Synthesis ran at 7cee180's content (16:48 UTC, 2026-12-24); the layout
stages ran in ``make llc_slice-route`` at commit 239a6b7 from 19:26. Stage
thread counts are the pinned ones.

A first attempt on B17's abstract (started 17:59 in ``make -j3 signoff``)
stopped at the global route's pin access::

   [ERROR DRT-0073] No access point for bank\[0\].u_bank/cfg_inject_arm (llc_bank).
   [ERROR DRT-0073] No access point for bank\[1\].u_bank/cfg_inject_arm (llc_bank).

The fault lay in the abstract (``llc_bank_b18.rst``, section 1), which was
mended and written again before this run.

2. Figures through the flow
===========================

The repair steps read the budget floors at the banks' inputs. At the
placement's hold step the worst hold endpoint at FF is a bank input
(``bank[1].u_bank/rst_n``, -47.2 ps, against -13.4 ps at the same step of
T21, whose views held the banks' own checks).

=====================================  =====================================
stage                                  T22
=====================================  =====================================
repair at placement (4_2), SS          setup -89.6 ps (3 endpoints, the
                                       error-event counts into
                                       ``u_csr/event_ue`` and ``event_tag``)
                                       to +0.7 ps; hold -60.4 ps (1,055
                                       endpoints) to +6.0 ps with 2,038
                                       hold buffers
hold at placement (4_3), FF            -47.2 ps (3,294 endpoints) to +6.0
                                       ps with 3,752 hold buffers
shift hold (4_4)                       36 endpoints, 84 hold buffers
cells after the tree                   41,248
global route (5_1)                     stopped: GRT-0116, total overflow
                                       528 after 100 congestion rounds and a
                                       second pass with the clock root's
                                       rule dropped
=====================================  =====================================

3. Where the route stopped
==========================

The final congestion report of the global route (``5_1_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1488212        818898           55.03%             1 /  3 / 77
   M4             1133296        260999           23.03%             1 /  1 / 13
   M5             1216647        439381           36.11%             1 /  3 / 72
   M6              905521         70851            7.82%             4 /  1 / 231
   M7             1212396        162261           13.38%             0 /  3 / 135
   Total          7114632       1966752           27.64%             7 / 11 / 528

The congestion report lists 133 gcells: 119 with vertical congestion
spread over the spine between the two bank columns (x 167.6 to 207.6 um),
and 14 with horizontal congestion in the gcell column at bank 0's port
edge (x 167.01 to 167.58 um), each between ``bank_rd_data`` bits and their
neighbours. T21 routed the same spine without dropping the clock root's
rule. Of the 6,273 hold buffers after the tree, 1,374 stand in the spine
among its 19,126 cells and 4,899 in the south band. This run does not
show how much of the spine's extra demand the hold work at the banks'
inputs causes, nor whether the abstract's M4 bands, which leave the edge
gcell M4 capacity only at the pins, cause the 14 horizontal ones. No
figure of T22 past the tree was measured.

4. Not run
==========

The detailed route, the ECO stages, the final database, the top's
sign-off and the flat run on B18 (F12, whose report would judge every
port against its budget) were not run. ``doc/port_budgets.rst`` therefore
stays F11's table.
