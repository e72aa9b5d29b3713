===============================================================
llc_slice T12: the spine base relieved, global route of the top
===============================================================

1. Run
======

T12 builds the top of the staged RTL (commit 4707a55) from T11's synthesis
and floorplan, with three changes, on 4 threads and on B6r's bank views
(the same provisional views as T11, register mean 344.3 ps at SS):

- commit df0676d: the return path's 286 merge gates that ``lower_staged``
  drives join ``u_stage_base``'s group, so that they stand in the base box;
- commit df0676d: the top's register tree is built with ``-apply_ndr none``,
  so that only the trunk carries a rule, and 5_1_grt stops if any other net
  carries one;
- commit 784ef41: the global route holds back 0.25 of M2 to M4, 0.15 of M5
  and 0.10 of M6 and M7 (0.25 on every layer before).

2. Cause found on T11
=====================

T11's placement route estimate (``3_2_congestion.rpt``) put 1,287 of its
1,361 overflowing edges in the gcell rows between y = 40 and 50 um, across
the whole spine width, just above the base box (29.7 to 43.7 um). The
return path's 286 OR gates that merge the base group's staged chain with
the one from mid-spine stood at y = 37 to 49 um, at the box's top edge, and
the return register they feed at y = 12 to 48 um in the band. The staged
chain therefore climbed out of the box and the merged chain came back down
through it, 572 crossings of the busiest rows that the design does not
need. The nets named most often in T11's overflow were ``stage_wr_data``,
``bus_data``, ``lower_chain``, ``lower_staged`` and
``u_return_path/staged_data``.

3. Figures
==========

==========================  ============================================
stage                       figures
==========================  ============================================
3_1_gpl                     286 return-path cells join u_stage_base; its
                            box 29.7 to 46.4 um (62 rows, 1,587 cells);
                            u_stage_mid 388.5 to 402.6 um
3_2_place                   setup -122.6 ps (scan input); route estimate
                            with 0.25 on every layer: 1,115 overflowing
                            edges (M3 674, M5 225, M7 199), all at y = 45
                            to 65 um; ``lower_staged`` no longer among the
                            nets named
probe on 3_2_place          0.25 on M2 to M4, 0.15 on M5, 0.10 on M6 and
                            M7, five rounds: 8 overflowing edges (M4 3,
                            M6 5)
4_1_cts                     eight bank pins 255.9 to 257.4 ps; top
                            registers 570.5 to 644.4 ps against the bank
                            registers' 601.0 ps; 42 delay buffers
4_2_repair                  setup -201.1 -> -111.0 ps (scan_in[155] into
                            an error register's scan input, 590 ps of
                            repeated wire up the spine); hold +2.0 ps
4_3_hold                    FF hold -20.2 -> +5.2 ps
4_4_shift                   shift hold +13.0 ps (SS), +6.1 ps (FF);
                            46,772 cells, 6,368.9 um2
==========================  ============================================

The spine flights at placement (``3_2_spine_flights.txt``), as the worst
slack of the request, the return and the write bus, in ps:

===============  =====  ===  ========  =========  ========
bank             col    row  issue     return     write
===============  =====  ===  ========  =========  ========
bank[0].u_bank   west   0    489.8     477.2      335.2
bank[1].u_bank   east   0    487.3     474.8      373.4
bank[2].u_bank   west   1    370.6     240.5      188.0
bank[3].u_bank   east   1    374.9     238.4      182.7
bank[4].u_bank   west   2    404.7     497.2      317.2
bank[5].u_bank   east   2    460.5     492.2      365.3
bank[6].u_bank   west   3    371.7     247.0      170.6
bank[7].u_bank   east   3    369.7     247.2      165.1
===============  =====  ===  ========  =========  ========

4. Global route
===============

5_1_grt took the new reserves (resources after derating: M5 17.3%, M6
12.2%, M7 12.7% held back). Its first pass left overflow, and the router's
rounds went on for 64 of 100 before it dropped the rule of
``clk_row2_branch_clk``, the trunk's branch to the top registers beside
row 2 (GRT-0273), and started its rounds again. The stage stops on a
dropped rule, so the run was stopped at that point, about 70 minutes into
the stage. No overflow count was printed by then.

Two probes on T12's ``4_4_shift.odb`` (scripts outside the flow, 3
threads), each a global route with the same reserves and ten rounds:

==========================================  ===============================
probe                                       overflow after ten rounds
==========================================  ===============================
with the trunk's rule on the trunk and the  518 edges, all on M6 (159) and
branches to the register trees              M7 (359)
with no non-default rule                    0
==========================================  ===============================

The buses therefore fit the lower spine with the new reserves, and what
still overflows is the rule's extra width and spacing on the clock
branches. The nets that the router dropped were both branches to the top's
own register trees, which end in the band (T11, ``clk_regs_branch``) and
in the mid-spine stage box (T12, ``clk_row2_branch``); the trunk to the
bank taps kept its rule in every run.

At the same database 1,793 nets cross the spine just above the base box,
1,756 at y = 60 um, 1,577 at 80 um, 1,631 at 120 um and 1,619 at 200 um
(nets whose pins lie on both sides of the line), against the plan's count
of 1,827 in the lower spine.

5. T13: the rule on the trunk alone
===================================

T13 reruns T12 from 4_1_cts at commit 93b48c8, where only the trunk to the
bank taps (five nets) carries the rule and the branches to the top's
register trees stay plain. Its stages up to 4_4_shift gave T12's figures
exactly (the rule changes no placement-estimate timing).

The first global route of 5_1_grt needed 11 of its 100 rounds and ended
with no overflow on any layer and no rule dropped::

   Layer   Resource   Demand    Usage   Overflow
   M2      1162345    202482    17.42%  0
   M3      1488212    766480    51.50%  0
   M4      1136231    247587    21.79%  0
   M5      1219582    423711    34.74%  0
   M6       908163     61139     6.73%  0
   M7      1215018    207642    17.09%  0

On that route setup at SS was -31.4 ps and hold at SS -36.9 ps, before
repair. This is the first global route of the staged top without overflow
(design review A3), on B6r's provisional bank views.

After repair the stage routes again from scratch, and that route also
ended with no overflow, after 10 rounds; the last repair is routed
incrementally. The stage's figures (``5_1_grt.txt``, ``5_1_grt_clock.txt``,
``5_1_grt_spine_flights.txt``):

==========================================  ===============================
figure                                      T13 at global route
==========================================  ===============================
setup at SS                                 -31.4 ps before repair, -72.8
                                            ps after (TNS -123.8 ps); the
                                            two misses are scan inputs
                                            (``scan_in[155]`` and
                                            ``scan_in[141]``) into the first
                                            flop of a top chain far up the
                                            spine; the next endpoint has
                                            +11.1 ps
hold at SS                                  -36.9 ps before repair, -14.9 ps
                                            after (TNS -216.2 ps)
bank clock pins at SS                       284.3 to 302.1 ps (17.8 ps apart
                                            on global-route wires, against
                                            1.5 ps on the placement
                                            estimate)
top registers against the bank registers    627.8 to 725.1 ps against 633.2
                                            ps (bank pins plus B6r's 344.3
                                            ps insertion)
spine flights                               every one met; least +98.7 ps
                                            (write bus into bank 3, row 1)
cells                                       47,153 (6,469.9 um2)
==========================================  ===============================

The detailed route of T13 was not started: it stands on B6r's provisional
views, whose insertion delay (344.3 ps) is not the staged bank's (B9: 478.6
ps at SS extracted), so the top's tree must be built again on B9's views.

6. Next
=======

- Build the top's tree again on the staged bank's views and route it.
- Start each top chain at a flop near its scan input: two chains begin at
  a flop far up the spine (on T12, 590 ps of repeated wire from
  ``scan_in[155]`` to the first flop), which fails setup in functional
  mode on the scan input.
- Balance the trunk's taps on the global route's wires (17.8 ps apart).
