==================================================================
llc_bank B15: first build on the port budgets revised from F7
==================================================================

1. Run
======

B15 builds the bank from an empty build folder of its own with the
revised budgets of ``constraints/llc_bank_budgets_revised_func.tsv`` and
``_shift.tsv`` written into the partition's SDC (commit 6bfbe4f on the
branch ``budget-revision``; the budget block is given below), every other
file as at commit 64901ea, ``make llc_bank-gds llc_bank-views`` at the
pinned thread counts (tree and routes 12, the rest 8) under ``nice`` beside
the release run. It took 9,398 s. The budget block of the functional SDC:

====================================  ========  ========
ports                                 -max ps   -min ps
====================================  ========  ========
``req_*`` inputs                      480       50
``rst_n``                             420       70
``wr_data[*]``                        530       0
``wr_valid``, ``wr_last``,            430       40
``wr_poison*``
``cfg_*``                             510       60
``scan_*``, ``test_mode``             530       0
``rd_*``                              630       -60
``err_*``                             450       -120
``req_ready``                         560       -80
``scan_out*``                         510       0
====================================  ========  ========

In shift mode every -max stays at 2,500 ps and the -min budgets are those
of the revision table.

2. Figures
==========

==========================  ======================================  ======================================
figure (flow's own timing)  B15                                     B14
==========================  ======================================  ======================================
global route, after repair  setup -18.8 ps (SS), hold -2.3 ps (FF)  setup -22.7 ps (SS), hold -3.5 ps (FF)
final, extracted            setup -7.3 ps (SS), hold -0.4 ps (FF)   setup +2.6 ps (SS), hold +7.6 ps (FF)
register clock mean (SS)    400.8 ps (375.3 to 447.5)               424.9 ps (392.1 to 448.7)
cells with taps             23,813                                  23,126
==========================  ======================================  ======================================

B15 does not close. The setup miss is on the beat-1 write capture behind a
hold buffer at the port (``wr_data[38]`` through ``hold12583``, an
HB4xp67 that drives 13.1 fF with 306 ps of slew; -32.8 ps before the trim
round's delay-cell swaps, -7.2 ps after), the mechanism that B13 and B14
met at global route; ``wr_data`` kept its budget, so this miss is not the
revision's. The hold miss is on the ``rd_data`` outputs (``rd_data[208]``,
-0.4 ps at FF; four more under 6 ps) under their new -60 ps budget: the
repair round closed them to within its margin and no further. 687 cells
more than B14 carry the output hold delay. B15's sign-off was not run,
since the flow's own timing already misses; the next attempt needs a hold
margin on the output ports in the repair round and the beat-1 capture's
enable and data paths kept free of port hold buffers.

3. Correction
=============

B16 (``llc_bank_b16.rst``) repeats B15 up to the repair round. Its trim
round times the path through ``hold12583`` at +142.5 ps once that cell is
a BUFx4, and the -7.2 ps left after the swaps is a register-to-SRAM path
of the writer context (``u_ctrl/writer_flags[17]`` to the check SRAM's
``wd_in[20]``), through no delay cell. B15's final setup miss was most
likely that path too, not the beat-1 capture named above; B15's trim
report was not kept, so this rests on B16's figures.
