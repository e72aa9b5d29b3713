===================================================================
llc_slice T27: setup given back from the hold sessions' delay cells
===================================================================

1. Run
======

T27 is T26 (``llc_slice_t23.rst``) carried on from its ``5_2_hold.odb``
with one stage added after the hold sessions, ``5_2_recover``
(``flow/llc_slice/5_2_recover.tcl``), in ``build/llc_slice`` on B18's
routed-stage views (``make llc_slice-route``), route stages at 8 threads.
T26's stages up to ``5_2_hold`` are used as they were built.

T26's ``3_2_place.odb`` was built by ``3_2_place.tcl`` as it stood before
commit 9962520, whose change (the congestion estimate's reserves and clock
layers) comes after the database is saved. Rebuilt with the committed
script, the database differed from T26's in 84 bytes of 26.3 MB (the
top's placement is not repeatable run to run, see section 5 of the README);
the rebuild was stopped and T26's database kept, so that T27 carries on
from T26's tree and global route.

2. Cause of T26's setup miss after the hold sessions
====================================================

T26's functional hold session at SS and FF (``5_2_hold_func_SS_FF``) took
SS setup on the global route from +21.6 to -36.2 ps; after the last
session it read -41.1 ps. The failing endpoints are the fill buffer's
input registers (``u_fill_buffer/in_data[34]``, ``[37]``, ``[39]``,
then ``[42]``, ``[237]``, ``[205]`` and two of the write buffer's).
Their paths, read with SS loaded on ``5_1_grt`` and on the hold sessions'
databases (a diagnostic session, not a stage):

- On ``5_1_grt`` the path from ``fill_data[39]`` held five BUFx2 hold
  buffers and the port buffer, +187.7 ps of SS setup, and FF hold of
  -3.4 to +4.0 ps on the three bits (SS and FF loaded).
- The functional session put an HB4xp67 delay cell first on each
  (149.4 ps at SS, 60.7 ps at FF, its output slew 100 ps, which slows the
  next buffer from 31.9 to 67.1 ps).
- The legalizer that follows moved the chain's other hold buffers among
  the south-edge pins: ``hold32315`` from (85.1, 2.2) to (60.7, 1.6) um,
  ``hold32316`` from (83.3, 3.2) to (64.9, 3.8) um; each buffer's load grew
  from 1.0 to 2.6 fF to 3.3 to 4.4 fF and its delay from about 31 to 44 ps.
- After the last hold session FF hold on these paths read +98.3 ps
  (functional) and the same in shift mode, SS setup -38.9 to -41.1 ps.

The repair sizes a delay cell for the slack it sees on the estimate; the
moves that come after it are not in that figure.

3. The stage
============

With SS and FF loaded in functional mode, each hold-repair delay cell
(HB1 to HB4, named ``hold<n>``) on a path under 20 ps of setup slack at SS
is replaced by the next smaller delay cell of its flavour, down to a BUFx2,
until the path reaches 20 ps; a replacement that takes any path through
the cell under 32 ps of hold slack is undone. No cell is added or removed.

``5_2_recover`` on T26's ``5_2_hold.odb`` (report
``build/llc_slice/reports/5_2_recover.txt``, read):

=====================  ==========  ==========
global route, ps       before      after
=====================  ==========  ==========
setup WNS, SS          -43.9       +11.2
setup TNS, SS          -164.1      0.0
hold WNS, SS           +20.0       +20.0
hold WNS, FF           +11.7       +11.7
=====================  ==========  ==========

21 endpoints were under the target; 21 delay cells were made smaller
(HB4 to HB3 on 18, HB4 to HB2 on two, among them ``fill_data[39]``'s,
HB4 to HB1 on one, ``fill_data[37]``'s), none stopped by the floor. Cells stay at 52,085.

Shift mode was timed on both databases at FF on the global route's
estimate (``flow/llc_slice/diag/endpoint_slack.tcl``): hold WNS +11.7 ps on
both, 8,041 endpoints under 40 ps on both, and none of them moved by more
than 1 ps.

4. Detailed route
=================

``5_3_route`` started at 03:56 UTC on ``5_2_recover.odb`` (52,085 cells),
8 threads. Violations after each pass, read from
``build/llc_slice/logs/5_3_route.log``:

=====  ==========  =====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      27,457      8      1,384       16     384         24     50
1      11,079      9      1,151       17     1,849       25     43
2      8,637       10     857         18     197         26     17
3      3,478       11     703         19     108         27-28  14
4      2,549       12     485         20     111         29-31  7
5      1,973       13     441         21     76          32-34  6
6      1,708       14     446         22     65          35-45  5
7      1,507       15     444         23     56
=====  ==========  =====  ==========  =====  ==========  =====  ==========

T26's route of the same placement, but for those 21 cells, read 33,095, 12,044, 9,154, 3,729 and
2,789 after passes 0 to 4. The count stood at 441 to 446 in passes 13 to
15, fell once the router widened its rip-up windows (pass 17 on), and
has stood at 5 since pass 35; passes take about 8 minutes
again from pass 44. The run was still going when this record was last
committed (08:15 UTC, pass 46 of at most 64) and ends with the session at
the latest; no routed database of T27 is in this record.

The five left, from the router's report after pass 40
(``5_3_route_drc.rpt-40.rpt``, read whole), lie at x 65.1 to 65.3 um,
y 4.3 to 4.7 um: a metal spacing on M3 between VSS and ``net21817``, and
four end-of-line entries on M2 between the pin of
``u_write_buffer/byte_lane[0].slot[0].data[6]`` and ``net32053``. They
are within the first of the two windows below.

Where the violations lay, from the router's report after pass 8
(``5_3_route_drc.rpt-8.rpt``, 1,391 violations, read whole): 1,306 within
10 um of the south edge, 880 of them in x 58 to 68 um and about 300 in
x 290 to 298 um; shorts, end-of-line keep-outs and spacing on M2, M3 and
M4. The nets named most are the channel inputs and their first stages
(``wr_data``, ``fill_data``, the write buffer's ``in_data``), the victim
encoder's ``line_data``, ``vic_data``, ``rd_data`` and the supplies.
The report after pass 16 (``5_3_route_drc.rpt-16.rpt``, 423 entries with
the rechecks, read whole) narrows it: 327 in x 62 to 68 um (216 in x 64 to
66 um), 64 in x 288 to 294 um, 16 at x 76 um, 12 elsewhere; 110 shorts,
162 end-of-line keep-outs, 35 metal spacing, 32 cut spacing, on M2 and M4
mostly, all but 12 within 10 um of the edge.

Read on ``5_2_recover.odb`` (diagnostic sessions, not stages):

- Every M5 track along the south edge from x 40 to 320 um carries a pin,
  16 to 20 every 4 um.
- Within 5.4 um of the edge the standard-cell density is 0.75 to 0.80
  from x 58 to 300 um (0.45 in 48 to 58 and 300 to 310), with 39 to 61
  registers every 10 um; hold delay cells (HB) and BUFx2 hold buffers lie
  evenly along the band, 48 to 80 and 123 to 169 every 10 um within
  10 um of the edge, except 212 BUFx2 in x 50 to 60 um.
- So neither density nor hold buffers single out the two windows; x 58
  to 68 holds the westmost of the write buffer's input registers
  (``in_data[0]`` to ``[6]``) and a 57-load net from a BUFx16f slew
  buffer (``net29195``) among them.

A cause found in the pass-16 report's nets: among the nets shorted at
x 64 to 66 um are ``scan_in[75]``, ``scan_in[77]``, ``scan_out[40]``,
``scan_out[47]`` and ``scan_out[65]``. Their pins sit at the west end of the
south edge (x 15.8 to 21.9 um, M5), and their first cells are the global
route's long-wire buffers (``wire24425``, ``wire29329`` and others) at
x 66 to 94 um and y 1.1 to 2.2 um, inside the band of channel pins and
first stages. So the scan nets from the west pins run east along the
bottom rows and enter the band of pins at every M5 track and 0.8 density
exactly where it starts (x 58 um). Of the 312 scan ports (``scan_en``
aside), 156 sit at the west end (x 0 to 41 um) and 156 at the east end
(x 340 to 375 um), and 89 have a first cell more than 30 um from the pin
along the edge. The two windows are where the band of channel pins and
first stages starts and ends (density 0.45 west of x 58 um and from
x 300 um on), which fits nets from both end groups entering it there;
the nets of the east window were not read one by one. Not found either: why T21 (43,763 cells
by sign-off, 5 passes, 0 violations) routed where T27 (52,085 cells) does
not. The next run to try keeps the long-wire buffers of the scan ports
out of the band (or the scan pins beside their chains), a fix for the
cause above; it is not made here.
