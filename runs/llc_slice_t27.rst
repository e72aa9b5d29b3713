=================================================================
llc_slice T27: setup given back from the hold sessions' delay cells
=================================================================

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

4. Detailed route and the stages after it
=========================================

Running when this record was first written.
