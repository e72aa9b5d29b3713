=================
Integration notes
=================

The slice ``llc_slice`` is a hard macro of 375.246 x 761.670 um, placed once
beside each of the chip's 64 mesh stops. It holds eight copies of the bank
partition ``llc_bank`` in two columns of four around a spine, and a band of
top logic along its south edge. Every signal pin is on the south edge. The
slice routes its signals on M1 to M7 and its power grid on M7 to M9, and it is
fed from the bump array above it. Only ``clk`` enters as a clock.

Each figure below names the run that measured it, as listed in *Irvine-LLC
runs*, section 1. Every slack rests on the SRAMs' typical-only views and is
an estimate in that respect.

1. Slice south edge
===================

Every port of the slice is on the south edge, on M5, in the bit order of the
mesh stop beside the slice. The four data channels are interleaved in 32 byte
lanes, lane 0 in the west. Lane b carries fill byte b, write byte b with its
mask bit, read byte b, and victim byte b with ``vic_check[b]``, which is bit b
mod 8 of the check byte of word b div 8. Poison, headers and credits of each
channel follow the lanes. The request port lies west of the lanes, and the
AXI4-Lite port, resets and test ports east of them. The scan chains of the
even banks (west column) and the top's chains 128 to 141 take the west end,
those of the odd banks (east column) and chains 142 to 155 the east end.

The clock pin is placed on the M5 track nearest the centre of the edge, at the
base of the spine, where the clock trunk starts. The pins before it in the
table are spread evenly over the west half of the edge, from 2 um inside the
west corner, and the pins after it over the east half, to 2 um inside the east
corner, each on the nearest M5 track. The west half holds 753 pins and the
east half 882, so neighbouring pins are at least four M5 tracks (0.192 um)
apart. Each pin is an M5 rectangle 0.024 um wide and 0.192 um deep.

The south-edge pin groups, from west to east, are listed below. Within a row
the pins run from west to east in the order written, and a range
``name[a:b]`` runs from index a to index b. The pin script of the slice reads
this table.

===  =================  ======================================================================  =====
Row  Group              Pins                                                                    Count
===  =================  ======================================================================  =====
1    Scan, west         scan_in[0:15] scan_out[0:15] scan_in[32:47] scan_out[32:47]             156
                        scan_in[64:79] scan_out[64:79] scan_in[96:111] scan_out[96:111]
                        scan_in[128:141] scan_out[128:141]
2    Request            req_valid req_ready req_op[0:2] req_addr[0:39] req_id[0:7]              53
3    Lane 0             fill_data[0:7] wr_data[0:7] wr_mask[0] rd_data[0:7] vic_data[0:7]       34
                        vic_check[0]
4    Lane 1             fill_data[8:15] wr_data[8:15] wr_mask[1] rd_data[8:15] vic_data[8:15]   34
                        vic_check[1]
5    Lane 2             fill_data[16:23] wr_data[16:23] wr_mask[2] rd_data[16:23]               34
                        vic_data[16:23] vic_check[2]
6    Lane 3             fill_data[24:31] wr_data[24:31] wr_mask[3] rd_data[24:31]               34
                        vic_data[24:31] vic_check[3]
7    Lane 4             fill_data[32:39] wr_data[32:39] wr_mask[4] rd_data[32:39]               34
                        vic_data[32:39] vic_check[4]
8    Lane 5             fill_data[40:47] wr_data[40:47] wr_mask[5] rd_data[40:47]               34
                        vic_data[40:47] vic_check[5]
9    Lane 6             fill_data[48:55] wr_data[48:55] wr_mask[6] rd_data[48:55]               34
                        vic_data[48:55] vic_check[6]
10   Lane 7             fill_data[56:63] wr_data[56:63] wr_mask[7] rd_data[56:63]               34
                        vic_data[56:63] vic_check[7]
11   Lane 8             fill_data[64:71] wr_data[64:71] wr_mask[8] rd_data[64:71]               34
                        vic_data[64:71] vic_check[8]
12   Lane 9             fill_data[72:79] wr_data[72:79] wr_mask[9] rd_data[72:79]               34
                        vic_data[72:79] vic_check[9]
13   Lane 10            fill_data[80:87] wr_data[80:87] wr_mask[10] rd_data[80:87]              34
                        vic_data[80:87] vic_check[10]
14   Lane 11            fill_data[88:95] wr_data[88:95] wr_mask[11] rd_data[88:95]              34
                        vic_data[88:95] vic_check[11]
15   Lane 12            fill_data[96:103] wr_data[96:103] wr_mask[12] rd_data[96:103]           34
                        vic_data[96:103] vic_check[12]
16   Lane 13            fill_data[104:111] wr_data[104:111] wr_mask[13] rd_data[104:111]        34
                        vic_data[104:111] vic_check[13]
17   Lane 14            fill_data[112:119] wr_data[112:119] wr_mask[14] rd_data[112:119]        34
                        vic_data[112:119] vic_check[14]
18   Lane 15            fill_data[120:127] wr_data[120:127] wr_mask[15] rd_data[120:127]        34
                        vic_data[120:127] vic_check[15]
19   Clock              clk                                                                     1
20   Lane 16            fill_data[128:135] wr_data[128:135] wr_mask[16] rd_data[128:135]        34
                        vic_data[128:135] vic_check[16]
21   Lane 17            fill_data[136:143] wr_data[136:143] wr_mask[17] rd_data[136:143]        34
                        vic_data[136:143] vic_check[17]
22   Lane 18            fill_data[144:151] wr_data[144:151] wr_mask[18] rd_data[144:151]        34
                        vic_data[144:151] vic_check[18]
23   Lane 19            fill_data[152:159] wr_data[152:159] wr_mask[19] rd_data[152:159]        34
                        vic_data[152:159] vic_check[19]
24   Lane 20            fill_data[160:167] wr_data[160:167] wr_mask[20] rd_data[160:167]        34
                        vic_data[160:167] vic_check[20]
25   Lane 21            fill_data[168:175] wr_data[168:175] wr_mask[21] rd_data[168:175]        34
                        vic_data[168:175] vic_check[21]
26   Lane 22            fill_data[176:183] wr_data[176:183] wr_mask[22] rd_data[176:183]        34
                        vic_data[176:183] vic_check[22]
27   Lane 23            fill_data[184:191] wr_data[184:191] wr_mask[23] rd_data[184:191]        34
                        vic_data[184:191] vic_check[23]
28   Lane 24            fill_data[192:199] wr_data[192:199] wr_mask[24] rd_data[192:199]        34
                        vic_data[192:199] vic_check[24]
29   Lane 25            fill_data[200:207] wr_data[200:207] wr_mask[25] rd_data[200:207]        34
                        vic_data[200:207] vic_check[25]
30   Lane 26            fill_data[208:215] wr_data[208:215] wr_mask[26] rd_data[208:215]        34
                        vic_data[208:215] vic_check[26]
31   Lane 27            fill_data[216:223] wr_data[216:223] wr_mask[27] rd_data[216:223]        34
                        vic_data[216:223] vic_check[27]
32   Lane 28            fill_data[224:231] wr_data[224:231] wr_mask[28] rd_data[224:231]        34
                        vic_data[224:231] vic_check[28]
33   Lane 29            fill_data[232:239] wr_data[232:239] wr_mask[29] rd_data[232:239]        34
                        vic_data[232:239] vic_check[29]
34   Lane 30            fill_data[240:247] wr_data[240:247] wr_mask[30] rd_data[240:247]        34
                        vic_data[240:247] vic_check[30]
35   Lane 31            fill_data[248:255] wr_data[248:255] wr_mask[31] rd_data[248:255]        34
                        vic_data[248:255] vic_check[31]
36   Fill header        fill_poison[0:1] fill_valid fill_last fill_credit                       5
37   Write header       wr_poison[0:1] wr_valid wr_last wr_credit                               5
38   Read header        rd_poison[0:1] rd_valid rd_last rd_id[0:7] rd_status[0:1] rd_credit     15
39   Victim header      vic_poison[0:1] vic_valid vic_last vic_addr[0:39] vic_credit            45
40   AXI4-Lite          axi_awvalid axi_awready axi_awaddr[0:11] axi_wvalid axi_wready          108
                        axi_wdata[0:31] axi_wstrb[0:3] axi_bvalid axi_bready axi_bresp[0:1]
                        axi_arvalid axi_arready axi_araddr[0:11] axi_rvalid axi_rready
                        axi_rdata[0:31] axi_rresp[0:1] axi_irq clk_axi_phase
41   Resets and test    rst_n rst_axi_n test_mode scan_en                                       4
42   Scan, east         scan_in[16:31] scan_out[16:31] scan_in[48:63] scan_out[48:63]           156
                        scan_in[80:95] scan_out[80:95] scan_in[112:127] scan_out[112:127]
                        scan_in[142:155] scan_out[142:155]
===  =================  ======================================================================  =====

1.1 Port budgets of the slice
-----------------------------

The outside delays that the slice's SDC sets at its ports are listed below.
The figures of the request port, the four channels and the AXI4-Lite port are
the specification's, and every other port takes 330 ps in and 470 ps out.
Every delay counts from the mean clock arrival at the slice's registers,
except at the two reset ports, and every minimum delay is zero. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 8 12 12 24

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Note
   * - ``req_valid``, ``req_op``, ``req_addr``, ``req_id``
     - in
     - ``clk``
     - 330
     -
   * - ``fill_data``, ``fill_poison``, ``fill_valid``, ``fill_last``
     - in
     - ``clk``
     - 420
     -
   * - ``wr_data``, ``wr_mask``, ``wr_poison``, ``wr_valid``, ``wr_last``
     - in
     - ``clk``
     - 380
     -
   * - ``rd_credit``, ``vic_credit``
     - in
     - ``clk``
     - 330
     -
   * - ``req_ready``, ``fill_credit``, ``wr_credit``
     - out
     - ``clk``
     - 470
     -
   * - ``rd_`` outputs
     - out
     - ``clk``
     - 470
     -
   * - ``vic_`` outputs
     - out
     - ``clk``
     - 510
     -
   * - ``axi_`` inputs and outputs
     - both
     - ``clk_axi``
     - 940
     - half the ``clk_axi`` period
   * - ``clk_axi_phase``
     - out
     - ``clk``
     - 470
     - section 4.2
   * - ``scan_in``
     - in
     - ``clk``
     - 330
     - false path to the top's registers in ``func``
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 330
     -
   * - ``scan_out``
     - out
     - ``clk``
     - 470
     - false path in ``func``
   * - ``rst_n``, ``rst_axi_n``
     - in
     - ``clk`` at the port
     - 330
     - assertion bounded by 940 ps, no hold check

In ``shift`` every port has 2,500 ps outside the slice, a quarter of the
10 ns period. ``scan_out`` is defined only in ``shift``, so its functional
path is cut. A ``scan_in`` port reaches only scan data pins, whose scan
enable ``func`` holds low, so its functional paths into the top's registers
are cut too. The reset ports count from the clock edge at the port, because
they go straight to the reset synchronizers. Assertion is asynchronous, so
the path into the synchronizers is bounded by one core period, and release is
synchronized, so it has no hold check.

2. Bank port edge
=================

The bank partition ``llc_bank`` has all its signal pins on its west edge, the
port edge. In the east column the bank is placed R0, so the port edge faces
west onto the spine. In the west column it is placed MY, so the edge faces
east and keeps its order from south to north. Lane b of the edge carries byte
b of the write bus and byte b of the return bus, as the spine does.

The pins are on M4. They are spread evenly from 2 um above the south end of
the edge to 2 um below its north end, each on the nearest M4 track, in the
order of the table. Within a row the pins run from south to north in the order
written, and a range ``name[a:b]`` runs from index a to index b. Rows 1 to 20
and rows 22 to 41 hold 340 pins each, so the clock pin is the middle of the
edge. The supply pins are the M6 straps of the bank's grid.

The bank's pin groups along the port edge, from south to north, are listed
below. The pin script of the bank reads this table.

===  ===================  ==============================================================  =====
Row  Group                Pins                                                            Count
===  ===================  ==============================================================  =====
1    Scan chains 0 to 7   scan_in[0:7] scan_out[0:7]                                      16
2    Lane 0               wr_data[0:7] rd_data[0:7]                                       16
3    Lane 1               wr_data[8:15] rd_data[8:15]                                     16
4    Lane 2               wr_data[16:23] rd_data[16:23]                                   16
5    Lane 3               wr_data[24:31] rd_data[24:31]                                   16
6    Lane 4               wr_data[32:39] rd_data[32:39]                                   16
7    Lane 5               wr_data[40:47] rd_data[40:47]                                   16
8    Lane 6               wr_data[48:55] rd_data[48:55]                                   16
9    Lane 7               wr_data[56:63] rd_data[56:63]                                   16
10   Lane 8               wr_data[64:71] rd_data[64:71]                                   16
11   Lane 9               wr_data[72:79] rd_data[72:79]                                   16
12   Lane 10              wr_data[80:87] rd_data[80:87]                                   16
13   Lane 11              wr_data[88:95] rd_data[88:95]                                   16
14   Lane 12              wr_data[96:103] rd_data[96:103]                                 16
15   Lane 13              wr_data[104:111] rd_data[104:111]                               16
16   Lane 14              wr_data[112:119] rd_data[112:119]                               16
17   Lane 15              wr_data[120:127] rd_data[120:127]                               16
18   Write beat header    wr_valid wr_last wr_poison[0:1]                                 4
19   Return beat header   rd_poison[0:1] rd_hit rd_victim rd_noway rd_tag[0:24]           30
20   Error events         err_valid err_type[0:1] err_set[0:5] err_way[0:2]               34
                          err_word[0:2] err_syndrome[0:7] err_ce_count[0:2]
                          err_ue_count[0:2] err_tag_count[0:3] err_inject_done
21   Clock                clk                                                             1
22   Reset and test       rst_n test_mode scan_en                                         3
23   Request              req_valid req_op[0:2] req_full req_set[0:5] req_tag[0:24]       37
                          req_ready
24   Configuration        cfg_way_disable[0:7] cfg_inject_arm cfg_inject_tag              28
                          cfg_inject_double cfg_inject_word[0:2] cfg_inject_bit0[0:6]
                          cfg_inject_bit1[0:6]
25   Lane 16              wr_data[128:135] rd_data[128:135]                               16
26   Lane 17              wr_data[136:143] rd_data[136:143]                               16
27   Lane 18              wr_data[144:151] rd_data[144:151]                               16
28   Lane 19              wr_data[152:159] rd_data[152:159]                               16
29   Lane 20              wr_data[160:167] rd_data[160:167]                               16
30   Lane 21              wr_data[168:175] rd_data[168:175]                               16
31   Lane 22              wr_data[176:183] rd_data[176:183]                               16
32   Lane 23              wr_data[184:191] rd_data[184:191]                               16
33   Lane 24              wr_data[192:199] rd_data[192:199]                               16
34   Lane 25              wr_data[200:207] rd_data[200:207]                               16
35   Lane 26              wr_data[208:215] rd_data[208:215]                               16
36   Lane 27              wr_data[216:223] rd_data[216:223]                               16
37   Lane 28              wr_data[224:231] rd_data[224:231]                               16
38   Lane 29              wr_data[232:239] rd_data[232:239]                               16
39   Lane 30              wr_data[240:247] rd_data[240:247]                               16
40   Lane 31              wr_data[248:255] rd_data[248:255]                               16
41   Scan chains 8 to 15  scan_in[8:15] scan_out[8:15]                                    16
===  ===================  ==============================================================  =====

2.1 Outline
-----------

The outline is sized so that the synthesized cells and the SRAMs fill 54% of
the core. Its height is set by the SRAMs: two 84 um data SRAMs stacked, a
channel of about 13 um between the groups, and one row at each end, rounded up
to a multiple of 8.64 um (cell row, M4 and M6 pitches). The width follows from
the area and is a multiple of 1.728 um (site, M1, M3, M5 and M7 pitches), so
the bank lands on the slice's tracks in both orientations.

The synthesized standard cells of each unit are listed below (ASAP7 at SS,
LVT and RVT, before port buffers, taps and timing repair).

=====================  ===========
Unit                   Cells
=====================  ===========
``llc_bank_tag``       3,997
``llc_bank_data``      3,563
``llc_bank_read``      6,638
``llc_bank_ctrl``      1,386
``llc_bank`` itself    17
Total                  15,601
=====================  ===========

The figures of the derivation are listed below.

=======================================================  ============
Item                                                     Value
=======================================================  ============
Standard cells after synthesis                           15,601
Standard-cell area                                       2,160.7 um2
SRAM area (8 x 1,404.5, 2 x 702.2 and 1,556.1 um2)       14,196.4 um2
Core area at 54%                                         30,290.9 um2
Height (21 x 8.64 um)                                    181.440 um
Core height (less one 0.27 um row at each end)           180.900 um
Width (30,290.9 / 180.9 = 167.45, nearest 1.728 step)    167.616 um
Starting utilization                                     53.9%
=======================================================  ============

2.2 Port budgets
----------------

Every port budget is the part of the 940 ps cycle spent outside the bank, for
the farthest bank of the slice, whose port edge lies about 780 um up the spine
from the issue and return registers at the spine base and about 790 um from
the south band. The figures hold for both columns and both orientations,
because the pin order along the port edge is the same in all of them. The
budgets count from the mean clock arrival at the bank's registers, and the
minimum outside delay is taken as zero.

The budgets rest on the following figures at SS, with the 5% derate.

====================================================  ================
Element                                               Delay
====================================================  ================
Repeated M7 wire (BUFx12f every 150 to 250 um)        48 ps per 100 um
Clock-to-output of a slice register                   75 ps
Setup of a slice register                             25 ps
Last repeater and tap into the bank pin               30 ps
OR3 of the return chain in place of a repeater        15 ps a row
Clock skew between the levels                         40 ps
====================================================  ================

The budget of each pin group is derived below. The bank keeps 940 - 30 - 530 =
380 ps from an input pin to its register and 940 - 30 - 510 = 400 ps from its
register to an output pin.

=================  ===============================  ======================  =======
Group              Far end                          Outside the bank (ps)   Budget
=================  ===============================  ======================  =======
``req_`` inputs    issue register, spine base       75 + 375 + 30 + 40      520 ps
``rst_n``          reset register, spine base       75 + 375 + 30 + 40      520 ps
``wr_`` inputs     merge register, south band       75 + 380 + 30 + 40      530 ps
``cfg_`` inputs    control registers, south band    75 + 380 + 30 + 40      530 ps
``rd_`` outputs    return register, spine base      375 + 4 x 15 + 25 + 40  500 ps
``err_`` outputs   control registers, south band    380 + 4 x 15 + 25 + 40  510 ps
``req_ready``      ready register, south band       380 + 4 x 15 + 25 + 40  510 ps
=================  ===============================  ======================  =======

In scan shift a quarter of the 10 ns period lies outside the bank on every
port. The scan ports, ``scan_en`` and ``test_mode`` are held to the ``cfg_``
and ``err_`` budgets in functional mode, where they carry no function.

The budgets were set before the spine stage registers were added
(*Irvine-LLC specification*, section 6.6). With the stages, every ``req_``,
``wr_``, ``cfg_``, ``rst_n`` and ``rd_`` flight starts or ends at a stage
register at most about 370 um from the bank, so those budgets are
conservative. The ``err_`` lines and ``req_ready`` have no stage and keep the
derivation above.

The budgets are revised once, from flat timing with extracted parasitics
across both levels, and one set serves all eight placements. The revision
run is F7 (*Irvine-LLC specification*, section 12, gives the derivation and
the reason for each group). The budgets in force since then, in the
partition's SDC of each mode and in its sign-off configuration, are, as
outside delay -max / -min in ps:

===============================================  ==============  ===============
Group                                            func            shift (-min)
===============================================  ==============  ===============
``req_`` inputs                                  480 / 50        60
``rst_n``                                        420 / 70        60
``wr_data``                                      530 / 0         0
``wr_valid``, ``wr_last``, ``wr_poison``         430 / 40        40
``cfg_`` inputs                                  510 / 60        60
``scan_in``, ``scan_en``, ``test_mode``          530 / 0         0
``rd_`` outputs                                  630 / -60       -60
``err_`` outputs                                 450 / -120      -110
``req_ready``                                    560 / -80       -80
``scan_out``                                     510 / 0         0
===============================================  ==============  ===============

Every -max in shift stays at 2,500 ps. A positive -min on an input means
that the top's data change no earlier than that after the bank registers'
mean; a negative -min on an output means that the bank holds the output
that long past the mean, which the top's capture registers, clocked after
the banks', need. One figure serves every corner, and SS sets the output
figures. The set in force
before the revision is kept in ``constraints/llc_bank_budgets_before.tsv``,
which ``make flat-budgets-before`` writes from the bank's SDC of both modes
just before the revision. *Irvine-LLC bank port budgets*, generated by
``make flat-budget-table``, gives every port group's budget before and after
the revision, the bit that sets its worst figure, and its worst flat setup
slack at SS and hold slack at FF in each of the eight placements, in
``func`` and ``shift``. On the first pass, before the stages and the
revision, the worst flat setup slack at a bank port was -189.8 ps
(``wr_data`` into row 3) and the worst hold slack -24.9 ps (``rd_tag``), both
in F3.

The slice is closed against these budgets, not against a copy's own slack.
In the bank's Liberty views each input's setup constraint is raised to the
latest arrival at the pin that its -max allows and its hold constraint to
the earliest that its -min allows, both counted from the registers' mean
clock arrival at that corner. The slice's flow and its sign-off therefore
hold every input inside its budget. The outputs' arcs stay as the layout
gives them, because one delay table serves both the late and the early
analysis. The flat report measures every port's outside delay at the pin in
every placement and fails on any pin that leaves its budget on either side,
so it holds the outputs to their budgets and confirms the inputs'.

The bank's Liberty views time every port from the clock arrival of the
bank's mean register, while a copy's registers spread over about 57 ps at
SS and 47 ps at FF. A path across a port can thus read up to about half
that spread better in a view than flat: on T19, F8 read -3.1 ps of setup
into bank 3's ``wr_data[180]`` and -4.3 ps of hold on bank 0's error events
at FF where the top's own timing read +49.7 and +6.7 ps (the setup figure
also carries the bank's input hold buffers). The slice's flow therefore
ends with a flat ECO on the top's side, and the delivered slice is judged
by flat timing too (F10: no violation, worst hold across a port +0.9 ps at
FF). In functional mode the slice's ports meet the banks only through the
top's registers (the port registers and the spine stages), so the slice's
own views carry no such path there; the bank chains' scan ports, timed in
shift mode at 10 ns, are wired straight through.

2.3 Placement in the slice
--------------------------

Bank b stands in row b/2 from the south, rounded down. The even banks form the
west column and are placed MY, so that their port edge faces east onto the
spine. The odd banks form the east column and are placed R0, with the port
edge facing west. Mirroring keeps the order of the pins along the edge, south
to north, so every copy meets the spine in the same lane order. The
placements are listed below, with the lower-left corner of each outline.

====  ===  ======  ===========  ============  ============
Bank  Row  Column  Orientation  x (um)        y (um)
====  ===  ======  ===========  ============  ============
0     0    west    MY           0.000         29.952
1     0    east    R0           207.630       29.952
2     1    west    MY           0.000         213.312
3     1    east    R0           207.630       213.312
4     2    west    MY           0.000         396.672
5     2    east    R0           207.630       396.672
6     3    west    MY           0.000         580.032
7     3    east    R0           207.630       580.032
====  ===  ======  ===========  ============  ============

The band below row 0 is 29.952 um high and the spine between the columns
40.014 um wide. Vertically adjacent copies are 1.92 um apart, against the
limit of 10 um for channels between partitions, and the channels hold no
cell rows. Every y origin is a multiple of 0.192 um, so the bank's M4 pins
and M6 straps land on the top's tracks. The east origin is a whole number of
sites but not a multiple of 1.728 um, so the east column's vertical tracks
are offset from the top's (*Irvine-LLC specification*, section 8.4).

The bank's signal pins are 0.5 um deep on M4 of the port edge, in the order of
the table of section 2. Its supply pins are the horizontal M6 straps of its own
grid, and the top lands its M7 straps on them. The bank has no power ring, and
it routes its signals on M2 to M6, so the top crosses it on M7 only.

The bank's clock pin is the middle pin of the port edge (row 21). The bank's
Liberty views give its insertion delay, from the clock pin to the mean
register latency, as the clock pin's clock tree path, and the top balances
its row taps to it. The delivered bank gives the figures below.

======  ================  ====
Corner  Insertion delay   Run
======  ================  ====
SS      394.0 ps          B14
TT      296.6 ps          B14
FF      241.4 ps          B14
======  ================  ====

These are the clock tree paths of B14's Liberty views
(``build/llc_bank/views/llc_bank_{SS,TT,FF}.lib``, written from its final
database, one corner a session).

3. Power
========

The slice is fed from a flip-chip bump array on a 25 um grid centred on the
die, with VDD and VSS alternating in both directions, so each rail has a bump
every 50 um in x and in y. The bumps land on the M9 straps of the top's grid,
which is an M8 and M9 mesh above M7 landing straps, joined to the banks' M6
straps and to the rails of the band and the spine. The bump list that
sign-off takes as the power sources is generated into
``flow/llc_slice/bumps.toml`` by ``make llc_slice-bumps`` from the placed die.

The static IR limit of 3% a rail is shared between the levels, because the
drop through the top's grid to a bank pin and the drop inside the bank add
along the path of every bank cell. The shares and the measured drops are
listed below, in per cent of the 0.70 V typical supply. The SRAMs are counted
at 2.0 mW per 256x128 or 64x256 macro and 1.2 mW per 256x64, 20.4 mW a bank,
and the top's run counts each bank at the 57.0 mW of its own run.

=====  ===========  ===============================================  ======
Level  Share        Measured                                         Run
=====  ===========  ===============================================  ======
bank   1% (7 mV)    0.64% on VDD and VSS by sign-off                 B14
top    2% (14 mV)   0.99% on VDD, 0.98% on VSS by sign-off           T17
both   3% (21 mV)   1.63% on VDD, 1.62% on VSS, the sum of the two   B14, T17
=====  ===========  ===============================================  ======

4. Clock
========

4.1 Clock entry
---------------

The clock enters at the ``clk`` pin at the centre of the south edge, at the
base of the spine (row 19 of the table of section 1). A trunk of buffers
climbs the spine with a tap at each bank row, and each tap drives the clock
pins of its row's two banks. The band's tree and the divider's clock gate
hang from the base of the trunk. The insertion delay from the ``clk`` pin,
timed flat on T17 with B14 in all eight placements (F7) at SS with
extracted parasitics of both levels, is listed below; each pin's figure is
midway between its early and late latency.

======================================  ========================  ====
Pins                                    Latency from ``clk``      Run
======================================  ========================  ====
bank registers, all eight copies        711.6 to 780.9 ps         F7
SRAM clock pins, all eight copies       729.0 to 756.7 ps         F7
top registers (``clk``)                 704.9 to 793.8 ps         F7
======================================  ========================  ====

The spread over every register and SRAM clock pin of the slice, timed flat,
is 88.9 ps at SS and 66.0 ps at FF (F7), within the specification's
100 ps. The chip's tree sees the slice's clock pin as a single load and must
take the slice's insertion delay into account.

4.2 AXI4-Lite clock and ``clk_axi_phase``
-----------------------------------------

``clk_axi`` is made inside the slice. The divider is a toggle register and a
clock gate that passes every other ``clk`` pulse, so ``clk_axi`` runs at
1.88 ns and is synchronous to ``clk``. The slice gives the divider's phase
on ``clk_axi_phase``, a ``clk`` register that is high in the core cycle that
ends with a rising edge of ``clk_axi``.

The AXI4-Lite master outside runs on ``clk`` and uses ``clk_axi_phase`` as its
clock enable. It drives the ``axi_`` inputs and samples the ``axi_`` outputs
only at a ``clk`` edge that ends a cycle in which ``clk_axi_phase`` is high,
which is a rising edge of ``clk_axi``. Each ``axi_`` port then has half the
``clk_axi`` period, 940 ps, on each side of the boundary (section 1.1).
``clk_axi_phase`` itself is timed against ``clk`` with 470 ps outside. While
the AXI4-Lite domain is in reset, ``clk_axi`` runs at the ``clk`` rate and
``clk_axi_phase`` is high in every cycle.

5. Resets
=========

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI4-Lite domain. Both
are active low and asserted asynchronously, and each reaches the logic
through a two-flop synchronizer on ``clk`` and two more flops, so both
assertion and release take effect at a ``clk`` edge. ``clk`` must run while a
reset is asserted. The testbench holds each reset low for at least four
``clk`` cycles, and no shorter pulse has been verified. At power-up both
resets must be asserted together, because only the AXI4-Lite reset puts the
divider into a known state. Afterwards each can be asserted alone, and the
two can be released in either order. The mesh stop must be reset with
``rst_n``.

The banks take the core reset from the top's bank reset register through a
spine stage, so they enter and leave reset a few edges after the top. The
edge of each step, and the bound on the rise of ``req_ready`` after the
release, are given in *Irvine-LLC ports and registers*, section 7. The ports
behave as listed below while each domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - ``rst_n`` low
     - ``rst_axi_n`` low
   * - ``req_ready``
     - low, until every bank has swept its 64 tag words after the release
     - unaffected
   * - ``req_`` inputs, ``fill_`` and ``wr_`` inputs, ``rd_credit``,
       ``vic_credit``
     - ignored
     - unaffected
   * - ``fill_credit``, ``wr_credit``
     - low. Four pulses on each after the tag sweep.
     - unaffected
   * - ``rd_valid``, ``vic_valid``
     - low. Responses and victims in flight are abandoned.
     - unaffected
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low from the first ``clk_axi`` edge in reset until the tag sweep ends
     - low
   * - ``axi_bvalid``, ``axi_rvalid``
     - a transaction accepted before completes with its response
     - low. The transaction in progress is abandoned.
   * - ``axi_irq``
     - falls within two ``clk_axi`` cycles, since the reset clears the
       interrupt status and enable
     - low
   * - ``clk_axi_phase``
     - unaffected
     - high in every cycle
   * - ``scan_out``
     - no function outside ``shift``
     - no function outside ``shift``

A core reset discards the cache contents and clears every buffer, credit
counter and control register. An AXI4-Lite reset keeps the control registers
and leaves the core traffic running.

6. Mesh stop
============

The slice relies on the mesh stop for the rules of *Irvine-LLC ports and
registers*, section 9, which the testbench's mesh stop obeys. Two of them
decide how the stop is designed:

- Credits after ``req_ready``. The stop grants read and victim credits only
  after it first sees ``req_ready`` high after a reset, a cycle in which a
  request is accepted counting as one. Credits granted earlier could reach
  counters still in reset and be lost. It grants 20 read credits for the full
  read rate and 4 victim credits, and never holds more than 31 outstanding on
  either channel.
- Stale fills. The stop holds or discards the fill data of a line under
  the condition of *Irvine-LLC ports and registers*, section 9, and after a
  discard reads memory again once the victim has been written, because the
  slice cannot tell a stale fill from a fresh one.

The stop is in the core reset domain, so ``rst_n`` resets both ends of the
four channels and no side holds credits after a reset.

7. Scan
=======

Every flop but the four reset synchronizer flops is a scan flop. In
``shift``, ``scan_en`` and ``test_mode`` are 1, the clock is 100 MHz and
every clock gate is open through its test enable, the divider's too, so
the AXI4-Lite registers run on ``clk``. The constraints of ``shift`` time
every input, the ``axi_`` inputs among them, against ``clk`` with a quarter
of the period outside at most and 0 ps at least, from the register at the
clock's mean arrival; a capture cycle takes the data inputs, so their hold
is checked in ``shift`` as well as in ``func``. Each chain holds at most
250 flops and none crosses a partition boundary. Each bank brings its 16
chains to its own ``scan_`` ports, and the top wires each of them straight to
a slice port, so bank b owns chains 16b to 16b + 15. The top's own flops
form the remaining chains. The chains are counted below.

=========  ======  ================  ====
Level      Chains  Flops each        Run
=========  ======  ================  ====
each bank  16      158 to 159        F7
top        28      235 to 236        F7
slice      156     at most 236       F7
=========  ======  ================  ====

The counts are those of the staged design, read from the netlists of T17
and B14 by the flat report (F7): the spine stage registers took the top
from 24 chains to 28, and the bank's longer writer pipeline took each bank
chain from 154 flops to 159. The
scan pins take both ends of the south edge (section 1). ``scan_out`` is
defined only in ``shift``, where the tester samples it at 10 ns, and a load
of 250 flops takes 2.5 us.
