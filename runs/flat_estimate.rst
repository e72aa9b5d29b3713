===================================================
Flat checks: first run on the placed top (estimate)
===================================================

1. Run
======

The slice was timed as one design: the top's netlist linked with the bank
partition's own netlist, so that every copy is timed through its real cells,
and each copy given the partition's extracted SPEF by ``read_spef -path
bank[N].u_bank``. The top is not routed yet, so its netlist and parasitics
were written from its database after the clock tree and hold repair
(``build/llc_slice/4_3_hold.odb`` of 21:39, the new RTL on the bank's own
views), with wires estimated from placement. Every figure here is therefore
an estimate. The bank is the routed B5 database (``6_final.odb``,
``views/llc_bank.v`` and ``6_final.spef``).

The run was made by ``make FLAT_TOP=placed -j3 FLAT_THREADS=1 flat-report``.
Each mode and corner is one sta session of about five minutes on one
thread (2.6 GB), with the committed SDC of the mode read after the
parasitics and the clocks propagated.

2. Decisions made in the run
============================

Three faults of the first sessions were found and mended in the scripts
before the figures below were taken.

The top's functional SDC now ends a false path at the banks' ``scan_in``
pins. In the flat design those pins are hierarchical, and sta drops them as
endpoints::

   Warning 1551: constraints/llc_slice_func.sdc line 121,
   'bank[0].u_bank/scan_in[15]' is not a valid endpoint.

The session now applies each such false path again through the same pins,
which cuts the same paths (128 pins), and stops on any other warning.

ASAP7's clock gate conditions its falling arc so that a gate held open
passes no rising edge. In shift mode every gate is held open, so only 8,566
of the 24,495 clock pins were clocked. The sessions read a run-time copy of
the sequential Liberty without that condition, and all pins are clocked.

A load's slack does not see a false path through a port, so the port table
gave the ``scan_in`` ports slacks near -2 ns that no path has. Such ports
are now shown as false paths, and every session compares the port slack of
the twelve worst port groups with the worst path through the port
(``port_slack_mismatches``, 0 in every session).

The table below gives the effect of each, on the earlier top database
(``4_3_hold.odb`` of 18:40), func mode at SS unless noted.

=====================================  ====================  ====================
figure                                 before                after
=====================================  ====================  ====================
setup WNS                              -599.7 ps (scan_in)   -405.4 ps (wr_data)
setup endpoints failing                2,433                 2,331
clock pins clocked in shift mode       8,566                 24,495
hold WNS, shift at SS                  -250.1 ps, 78 fail    -229.9 ps, 2,294 fail
=====================================  ====================  ====================

3. Timing
=========

Slack of the whole flat design on the current top database is given below
in ps.

=====  ======  =========  =========  =====  =========  =========  =====
mode   corner  setup WNS  setup TNS  fail   hold WNS   hold TNS   fail
=====  ======  =========  =========  =====  =========  =========  =====
func   SS      -110.3     -62,201    1,119  -2.0       -3.7       2
func   FF      +207.4     0          0      -13.2      -524.9     125
shift  SS      +6,297.6   0          0      -155.8     -2,270.6   43
shift  FF      +6,658.8   0          0      -99.5      -2,511.8   168
=====  ======  =========  =========  =====  =========  =========  =====

Setup at SS fails on the write bus and the request bus into the top row of
banks. The worst path leaves the merge register in the south band, spends
330 ps in the spine's repeaters and then 566 ps inside the bank, where five
hold buffers stand between the pin and the beat-0 write capture. The
capture register is also clocked 70 ps before the merge register::

    838.9   clock network delay (propagated)
    907.0 ^ u_merge_xbar/bus_data[141]$_DFF_P_/QN
   1236.8 v place18155/Y (BUFx6f_ASAP7_75t_SL)
   1439.1 v bank[6].u_bank/hold11524/Y (BUFx2_ASAP7_75t_R)
   1803.4 v bank[6].u_bank/u_data/g_beat[0].data[141]$_DFF_P_/D
    769.3   clock network delay (propagated)
   -110.3   slack (VIOLATED)

The bank alone misses setup on the same inputs by 95 ps (B5), so most of
this path is the partition's, not the budget's.

Hold at FF fails inside the top (return register to the merge register's
scan input, control registers to the AXI read data, -13.2 ps) and on paths
out of the bottom banks into the top's return and error registers (down to
-12.5 ps at ``bank[1]/rd_tag``). In shift mode the worst hold paths are the
reset ports into their synchronizers, which test mode bypasses, and the top
scan inputs.

Two drivers have no parasitics in the estimated SPEF
(``u_axi_port/_449_/Y`` and ``_450_/Y``). They drive the unused AXI write
address bits and have no load, and the sessions now count such drivers
apart.

4. Port budgets before revision
===============================

The worst flat setup slack at SS of each bus into or out of the banks is
given below in ps, by placement (rows 0 to 3 from the south). The bank's
SDC budgets are 520 ps for ``req_``, 530 ps for ``wr_`` and ``cfg_``, 500
ps for ``rd_`` and 510 ps for ``err_`` and ``req_ready``.

==============  =======  =======  =======  =======  =======  =======  =======  =======
port            bank[0]  bank[1]  bank[2]  bank[3]  bank[4]  bank[5]  bank[6]  bank[7]
==============  =======  =======  =======  =======  =======  =======  =======  =======
orientation     MY       R0       MY       R0       MY       R0       MY       R0
wr_data         274.7    223.1    137.6    121.3    1.1      -12.6    -110.3   -106.5
wr_poison       328.6    316.2    215.8    210.3    54.3     54.0     -81.8    -86.6
wr_last         378.6    382.6    239.1    243.0    84.4     83.1     -50.4    -46.8
req_full        427.6    442.8    283.3    268.6    88.0     107.4    -62.3    -66.1
req_op          430.3    445.5    272.6    256.5    96.0     102.2    -57.1    -61.1
req_tag         377.8    377.9    244.6    215.3    85.2     81.9     -56.3    -61.3
req_set         406.9    401.0    245.5    274.9    105.9    107.5    -26.3    -22.4
cfg_inject_arm  394.8    412.3    199.2    263.6    164.5    136.2    -0.4     28.8
rd_data         549.6    575.1    371.4    391.5    176.0    167.7    9.5      -0.2
err_valid       508.7    564.1    686.1    697.7    593.4    576.3    428.3    415.7
==============  =======  =======  =======  =======  =======  =======  =======  =======

The slack falls by 100 to 150 ps a row. The mirrored and plain banks of a
row agree within about 50 ps, and within 15 ps in the top row, so the
budgets should be revised for the top row and not by orientation. The hold
table at FF gives -1 to -13 ps on ``err_`` outputs in every row and on
``rd_`` outputs of the bottom row, against a minimum outside delay of zero
in the bank's SDC. The full tables are in
``build/flat/report.rst``.

5. Skew, cells, scan and the levels' figures
============================================

The remaining figures are listed below.

==================================  ===========================  ========  =======
figure                              measured                     limit     verdict
==================================  ===========================  ========  =======
clock spread, flat, func SS         130.4 ps (747.3 to 877.7)    100 ps    fail
clock spread, flat, func FF         108.4 ps                     100 ps    fail
clock spread, top alone, SS         63.2 ps                                -
clock spread, each bank copy, SS    127.8 ps                               -
SLVT share, flat                    0.72% (1,532 of 214,237)     35%       pass
channels between banks              1.92 um (6 channels)         10 um     pass
scan chains                         152: 128 of 153 to 154 in    250       pass
                                    the banks, 24 of 219 to 220
                                    in the top, none crossing
IR drop, bank                       5.04%                        1%        fail
IR drop, top                        no report                    2%        fail
read hit latency                    10 cycles                    12        pass
read line interval                  2.00 cycles                  2.0       pass
==================================  ===========================  ========  =======

The flat spread is the bank's own: its beat-0 write-capture branch runs
late inside every copy (127.8 ps, the bank's port-skew miss), while the top
lies within 63 ps and the copies' trees start within 3 ps of each other.
The bench figures come from a ``--only lock,design,bench`` run of the
sign-off command on the current RTL (``build/flat/bench``). The bank's IR
figure is from its B5 sign-off run, and the top has had no IR run.

6. Not checked
==============

The top's routed netlist and SPEF do not exist yet, so no figure here is a
flat sign-off figure. The SRAMs have typical views only. The mean clock
arrival that the top's port budgets count from includes the 88 SRAM clock
pins in sta, where the sign-off command's openroad session leaves them out.
Their share of the 25,047 pins moves the mean by well under 1 ps.
