=====================================================================
Flat F7: T17 with the signed-off B14
=====================================================================

1. Run
======

``make flat-timing flat-skew FLAT_THREADS=4`` on T17's final database
(``build/llc_slice/6_final.v`` and ``6_final.spef``, after the flavour
ECO) with B14's netlist and SPEF in all eight placements, one session per
mode and corner, at commit fb1b2dc. ``flat-timing`` exits 1 while a
session fails; ``flat-skew`` was then run on its own from the same
figures. This is the first flat run of the top built on the final bank
views, and so the run the port budgets are to be revised from (the plan,
section 12); the revision itself has not been made.

2. Figures
==========

=====  ======  =========  ===========  ========  ==========
Mode   Corner  Setup WNS  Setup fails  Hold WNS  Hold fails
=====  ======  =========  ===========  ========  ==========
func   SS      -0.8       1            +6.1      0
func   FF      +226.9     0            -5.0      6
shift  SS      +6,187.2   0            -78.9     73
shift  FF      +6,635.7   0            -72.3     85
=====  ======  =========  ===========  ========  ==========

Clock skew across both levels (26,992 register and SRAM clock pins): 88.9
ps at SS and 66.0 ps at FF, within the 100 ps limit (F6: 70.3 and 54.6
ps). The top's own registers spread over the whole figure (704.9 to 793.8
ps at SS); T17's divider zone came out 34.5 ps after its aim at global
route (``llc_slice_t17.rst``, section 2).

Worst endpoints (excerpt of ``build/flat/timing.rst``, slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Session and check
     - Slack
     - Startpoint
     - Endpoint
   * - func SS setup
     - -0.8
     - ``u_stage_mid/out_wr_data[196]$_DFF_P_/QN``
     - ``bank[7].u_bank/u_data/g_beat[1].data[196]$_DFF_P_/D``
   * - func SS setup
     - 3.7
     - ``u_stage_mid/out_wr_data[196]$_DFF_P_/QN``
     - ``bank[6].u_bank/u_data/g_beat[1].data[196]$_DFF_P_/D``
   * - func SS setup
     - 4.9
     - ``u_stage_mid/out_wr_data[230]$_DFF_P_/QN``
     - ``bank[7].u_bank/u_data/g_beat[1].data[230]$_DFF_P_/D``
   * - func SS hold
     - 6.1
     - ``bank[2].u_bank/u_ctrl/err_syndrome[5]$_SDFF_PP0_/QN``
     - ``u_error_register/event_syndrome[21]$_DFF_P_/D``
   * - func SS hold
     - 9.6
     - ``bank[3].u_bank/u_ctrl/err_syndrome[5]$_SDFF_PP0_/QN``
     - ``u_error_register/event_syndrome[29]$_DFF_P_/D``
   * - func SS hold
     - 11.2
     - ``bank[3].u_bank/u_ctrl/err_type[0]$_SDFF_PP0_/QN``
     - ``u_error_register/event_type[6]$_DFF_P_/D``
   * - func FF setup
     - 226.9
     - ``u_victim_encoder/vic_addr[29]$_SDFFE_PN0P_/QN``
     - ``vic_addr[29]``
   * - func FF setup
     - 232.6
     - ``u_victim_encoder/vic_addr[15]$_SDFFE_PN0P_/QN``
     - ``vic_addr[15]``
   * - func FF setup
     - 236.2
     - ``u_victim_encoder/vic_addr[38]$_SDFFE_PN0P_/QN``
     - ``vic_addr[38]``
   * - func FF hold
     - -5.0
     - ``bank[0].u_bank/u_ctrl/err_syndrome[0]$_SDFF_PP0_/QN``
     - ``u_error_register/event_syndrome[0]$_DFF_P_/D``
   * - func FF hold
     - -3.6
     - ``bank[0].u_bank/u_ctrl/err_way[1]$_SDFF_PP0_/QN``
     - ``u_error_register/event_way[1]$_DFF_P_/D``
   * - func FF hold
     - -3.4
     - ``bank[0].u_bank/u_ctrl/err_word[1]$_SDFF_PP0_/QN``
     - ``u_error_register/event_word[1]$_DFF_P_/D``
   * - shift SS setup
     - 6187.2
     - ``scan_in[123]``
     - ``bank[7].u_bank/u_read/rd_data[254]$_DFF_P_/SI``
   * - shift SS setup
     - 6202.9
     - ``bank[7].u_bank/u_data/g_beat[0].data[134]$_DFF_P_/QN``
     - ``scan_out[124]``
   * - shift SS setup
     - 6207.7
     - ``scan_in[120]``
     - ``bank[7].u_bank/u_ctrl/inject_word[2]$_DFF_P_/SI``
   * - shift SS hold
     - -78.9
     - ``axi_rready``
     - ``u_axi_port/axi_rvalid$_SDFF_PN0_/D``
   * - shift SS hold
     - -76.7
     - ``axi_araddr[10]``
     - ``u_axi_port/read_addr[10]$_DFFE_PP_/D``
   * - shift SS hold
     - -75.3
     - ``axi_bready``
     - ``u_axi_port/axi_bvalid$_SDFF_PN0_/D``
   * - shift FF setup
     - 6635.7
     - ``scan_in[120]``
     - ``bank[7].u_bank/u_ctrl/inject_word[2]$_DFF_P_/SI``
   * - shift FF setup
     - 6642.2
     - ``scan_in[123]``
     - ``bank[7].u_bank/u_read/rd_data[254]$_DFF_P_/SI``
   * - shift FF setup
     - 6660.1
     - ``scan_in[126]``
     - ``bank[7].u_bank/u_read/g_beat[0].data[131]$_DFF_P_/SI``
   * - shift FF hold
     - -72.3
     - ``axi_araddr[10]``
     - ``u_axi_port/read_addr[10]$_DFFE_PP_/D``
   * - shift FF hold
     - -69.6
     - ``axi_rready``
     - ``u_axi_port/axi_rvalid$_SDFF_PN0_/D``
   * - shift FF hold
     - -68.1
     - ``axi_bready``
     - ``u_axi_port/axi_bvalid$_SDFF_PN0_/D``

3. Reading
==========

- Setup misses by 0.8 ps on one spine flight, the mid-spine write data
  stage into bank 7's write capture. The top alone (5_4_swap) read +4.5 ps
  at SS against the bank's view.
- Hold at FF misses by up to 5.0 ps on six paths from bank 0's error
  event outputs into the top's error register: the bank's fast view gives
  those outputs more delay than the bank's own netlist has in flat timing.
- Shift-mode hold misses by up to 78.9 ps on the AXI4-Lite inputs into the
  AXI port's registers. In shift mode those registers shift on clk through
  the divider's open gate, and the flow's shift sessions (5_2_hold, and the
  flavour ECO, which leaves data inputs to the functional sessions) did not
  see these paths miss; their reference register and this run's differ.
  This is the next thing to read.

  The cause was found in the next stop: the clock gates' condition in the
  kit's Liberty left every gated register unclocked in the flow's shift
  timing (``llc_slice_t18.rst``, section 2).

4. Full flat report
===================

``make flat-report FLAT_THREADS=4
FLAT_SLICE_RUN=/var/cache/irvine/t17_signoff/report.json`` on the same
databases (T17's final top, B14), with the sign-off command's bench run
into ``build/flat/bench``, at commit afb3565. It wrote
``build/flat/report.rst`` and exited 1 on 11 misses: the four timing
sessions and seven port figures above (the err_* hold at FF counts once in
each mode). The figures beyond timing, excerpted:

=============================  ==============================  =======
Figure                         Measured                        Verdict
=============================  ==============================  =======
SLVT share, flat               2,520 of 229,872 cells, 1.10%   pass
                               (limit 35%)
Utilization                    bank 57.69% (cells, taps and    -
                               SRAMs over its core); top
                               87.56% with the copies as
                               macros, 19.13% over its rows
Channels between copies        1.920 um, all six (limit 10)    pass
Scan chains                    156: 16 a copy of 158 to 159    pass
                               flops, 28 at the top of 235 to
                               236 (limit 250), none across a
                               partition
IR drop split                  bank 0.64% (B14), top 0.99%     pass
                               (T17's sign-off run), 1.62% in
                               all (limits 1%, 2%, 3%)
Read hit latency, interval     12 cycles, 2.0 cycles           pass
Clock skew, both levels        88.9 ps at SS, 66.0 ps at FF    pass
=============================  ==============================  =======

5. Timed again for the budget revision
======================================

F7's timing folders were not kept, so the four sessions were run once more
on the same inputs (T17's final netlist and SPEF kept outside the build
folder, B14's netlist and SPEF), 2 threads each, with the scripts of the
commit that adds ``make flat-budgets-revise``. Every figure came out as in
section 2: setup -0.8 ps at SS and +226.9 ps at FF, hold +6.1 ps at SS and
-5.0 ps at FF in func, hold -78.9 and -72.3 ps in shift.

``make flat-budgets-revise FLAT_REVISION_TIMING=<that folder>`` then timed
B14's final database on its own SDC at each port in func and shift at SS
and FF (``flow/flat/bank_ports.tcl``; 680 of 682 ports timed in func, 371
in shift, where the data inputs are untimed by the partition's SDC) and
wrote ``constraints/llc_bank_budgets_revised_func.tsv`` and
``_shift.tsv``. The outside delay that the top leaves each group, in the
partition's SDC terms, and the revised budgets (func, ps):

================  =======  ====================  ==============  ===============  ==============
Group             Before   F7 latest / earliest  After           B14 setup after  B14 hold after
================  =======  ====================  ==============  ===============  ==============
``req_``          520 / 0  468.2 / 61.0          480 / 50        +111.3           +70.4
``rst_n``         520 / 0  404.3 / 80.5          420 / 70        +207.8           +99.2
``wr_data``       530 / 0  649.1 / 25.5          530 / 0 (kept)  +2.4             +6.8
``wr_`` controls  530 / 0  410.7 / 56.1          430 / 40        +110.1           +54.6
``cfg_``          530 / 0  491.8 / 75.6          510 / 60        +122.4           +72.5
``rd_``           500 / 0  614.0 / -49.2         630 / -60       +47.6            -25.2
``err_``          510 / 0  432.1 / -104.5        450 / -120      +304.8           -74.1
``req_ready``     510 / 0  540.3 / -68.0         560 / -80       +173.3           -9.7
================  =======  ====================  ==============  ===============  ==============

The latest figures come from the SS session, the earliest from whichever
of SS and FF is lower: for the three output groups it is SS, where the
top's error and return registers stand furthest after the banks' mean.
The plan (section 12) gives each change's reason. The revised budgets are
not yet in the partition's SDC; on them B14 misses hold only on the
``err_``, ``rd_`` and ``req_ready`` outputs.
