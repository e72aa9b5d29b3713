===================================
llc_bank B12: the ECO in two rounds
===================================

1. Run
======

B12 starts from B9's routed database (``5_2_route.odb``) and runs the ECO,
final and GDS stages of commit f7a25c4 on 6 threads: the two-round ECO of
B11 without the clock repeater (``runs/llc_bank_b11.rst``). The first round
(``5_3_clock``, 3,827 s) moved the same 40 port registers one tree level
as B9's ECO and rerouted the 6 touched nets. The second (``5_3_eco``,
3,804 s) repaired on the parasitics extracted after that round and
rerouted 569 nets, and the final stage took 200 s.

2. Figures
==========

The figures below come from the ECO and final reports and from the
sign-off run on the final database.

==========================================  ===============  ===============
figure                                      B9               B12
==========================================  ===============  ===============
hold at FF after the hold repair (ECO)      -3.1 ps          -2.8 ps
delay cells after the hold repair           -                2
hold at FF, sign-off                        -2.0 ps          passes
setup at SS / TT, sign-off                  -147.9 / -16.3   -147.5 / -15.4
port skew at SS / TT / FF (ECO)             36.7/36.6/39.0   37.0/36.8/39.0
pins over the slew limit                    2                2
cells (final)                               24,385           24,371
==========================================  ===============  ===============

The hold repair again stopped 2.8 ps short at FF on ``wr_data[68]`` into
its capture register, whose setup path misses, so the repair would not add
delay. The two delay cells (``HB1xp67``) ahead of that pin and of
``u_read/g_beat[0].data[94]/SI`` brought hold to +6.4 ps at FF in the ECO's
own figures::

   delay cells ahead of endpoints the repair left: 2
     holdeco_0 (u_data/g_beat[0].data[68]$_DFF_P_/D)
     holdeco_1 (u_read/g_beat[0].data[94]$_DFF_P_/SI)
   after the delay cells
     SS setup wns  -148.2 ps, tns   -254.0 ps; hold wns    15.9 ps, tns      0.0 ps
     FF setup wns    57.4 ps, tns      0.0 ps; hold wns     6.4 ps, tns      0.0 ps

Sign-off then found nothing under the two hold rows of ``signoff/pending``,
which were removed. Setup at SS and TT and the two clock leaf inputs over
the slew limit remain, with the causes given in ``llc_bank_b9.rst``: the
write-capture gates' clock pins stand about 370 ps ahead of the register
mean, because the routed balance put its delay below the gates.

3. Not run
==========

B12's views were written, but no top was built on them; T14 and F4 use
B9's.

4. Sign-off
===========

The first sign-off run on B12's final database (commit f7a25c4's checkout,
6 cores) read SIGNOFF FAIL only on the two stale hold rows. With them
removed, the second run read::

   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, electrical, record

with setup -147.5 ps at SS, -15.4 ps at TT and +56.8 ps at FF, hold +17.3,
+16.1 and +6.1 ps at SS, TT and FF in both modes, port skew 38.9 ps, clock
skew 77.7 ps, IR 0.75% on VDD and 0.71% on VSS, DRC 0 on 65 of the 323
windows, LVS clean and 59.3 mW. The lock check was N/A, since the run was
made from a checkout beside the project.
