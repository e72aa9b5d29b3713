===========================================
llc_bank B13: clock gates split by place
===========================================

1. Run
======

B13 rebuilds the bank of the staged RTL (commit 4707a55) from B12's placed
database (``3_place.odb``, the same as B9's) with the tree stage of commit
b2c2f4f: every clock gate of more than 64 registers is split by place
before the tree is built (plan, section 10). The tree ran on 3 threads
(253 s), the global route on 4 (3,034 s), the detailed route and the ECO
stages on 7.

The reason is B12's sign-off: setup -147.5 ps at SS, on the enables of the
two write-capture clock gates from the ``wr_valid`` and ``wr_last`` ports.
Each of those gates drove 258 registers spread 125 um up its beat channel,
the tree below it was five levels deep with the balance delay in it, and
its clock pin came 137.7 ps after the clock port against a register mean
of 508 ps. The port budget leaves about 300 ps inside the bank for the
enable, so the gate's clock must come late.

2. Split
========

=====================================  ==========  =====  ================
gate                                   registers   parts  registers a part
=====================================  ==========  =====  ================
``u_data/g_beat[0].u_gate``            258         6      32 to 64
``u_data/g_beat[1].u_gate``            258         6      32 to 64
``u_read/g_beat[0].u_gate``            288         8      36
``u_read/g_beat[1].u_gate``            288         8      36
``u_tag/u_result_gate``                96          2      48
=====================================  ==========  =====  ================

3. Tree and global route
========================

==========================================  ===============  ===============
figure (SS unless marked)                   B9               B13
==========================================  ===============  ===============
tree stage: delay buffers of the balance    229              79
tree stage: register mean                   416.8 ps         361.5 ps
tree stage: register and SRAM spread        43.9 ps          50.5 ps
tree stage: port skew SS / FF               21.9 / 29.4 ps   19.7 / 14.0 ps
global route: spread before the balance     127.0 ps         118.8 ps
global route: register mean                 521.4 ps         456.3 ps
global route: spread after the balance      55.1 ps          67.2 ps
global route: port skew SS / FF             34.3 / 52.2 ps   39.0 / 23.3 ps
global route: setup after repair            -168.9 ps        -48.9 ps
global route: setup TNS after repair        -5,107 ps        -280 ps
global route: hold SS / FF after repair     -2.1 / -29.8 ps  +18.2 / -3.5 ps
global route: cells                         24,127           23,027
==========================================  ===============  ===============

The worst setup path at global route is an input port into a capture
register (``wr_data[123]``, -48.9 ps); the write-capture gate enables
follow at -32.4 to -29.9 ps (``wr_last`` into three copies of the beat 1
gate), against -168.9 ps on B9's global route. The split copies' registers
lie 4 to 71 ps after the register mean before the routed balance; the
balance brings the spread to 67.2 ps.

The lower insertion delay (456.3 against 521.4 ps at global route) changes
the bank's views, so the top must be balanced again on B13's views before
the two levels are judged together.

4. Detailed route, ECO and final database
=========================================

The detailed route took 4,733 s on 7 threads and ended with no router
violation. The first ECO round (``5_3_clock``, 8,626 s) found no port
register to move and touched no net. On the parasitics extracted after it
the bank read setup -24.2 ps at SS and hold -7.2 ps at FF; the second round
(``5_3_eco``, 3,496 s) repaired on them, and the final stage (177 s) wrote
the database below.

==========================================  ===============  ===============
figure (final stage's own report)           B12              B13
==========================================  ===============  ===============
setup at SS / TT / FF                       -147.5 / -15.4   -22.9 / +102.1
                                            / +56.8 ps       / +150.6 ps
                                            (sign-off)
setup TNS at SS                             -307 ps          -70.7 ps
hold at SS / TT / FF                        +17.3 / +16.1    +7.8 / +11.1 /
                                            / +6.1 ps        +8.7 ps
                                            (sign-off)
register mean at SS                         -                425.3 ps
register and SRAM range at SS               -                391.5 to 447.9
                                                             ps
port skew SS / TT / FF (ECO)                37.0/36.8/39.0   33.8/26.9/26.4
pins over the slew limit at SS (ECO)        2                0
cells                                       24,371           23,136
==========================================  ===============  ===============

The worst setup path is now an input port into a write-capture register
(``wr_data[43]``); the split gates' enables no longer lead. The sign-off
run of B13 and its views were started at the end of the session; their
result is in section 5 if it finished.

5. Sign-off and views
=====================

The views and ``signoff run signoff/llc_bank.toml`` were started on B13's
final database at the end of the session. The machine was replaced before
they were read, and the build folder went with it: B13 has no sign-off
verdict and no views. Its figures above are the final stage's own report
and stand as recorded. The bank is rebuilt from the committed scripts as
B14 (``llc_bank_b14.rst``).
