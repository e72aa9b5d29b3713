====================================
llc_bank: clock tree and SRAM clocks
====================================

1. Stock tree with the SRAMs hung on register leaves
====================================================

The first tree took the SRAM clock pins off the clock net, built the tree
with BUFx12 on M5 wire, and then joined each SRAM pin to the nearest leaf net
of the register tree. The tree builder stopped at once on its dummy loads::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

so the tree is built with ``-dont_use_dummy_load``. The leaf hookup then put
five SRAMs on one leaf and four on a net that feeds clock gates, because the
SRAM clock pins sit at the far end of each macro's pin edge, where no
register leaf lies. The worst setup path after the tree read::

   clkbuf_leaf_62_clk_regs/Y (BUFx12_ASAP7_75t_L)   152.6 fF   68.2   436.3
   u_data_g0_c1/u_macro/clk (fakeram_256x128)      slew 520.7  226.0   662.3
   ...
   -278.8   slack (VIOLATED)

With one SRAM a leaf the SRAM pins still came 75 to 165 um from the nearest
leaf driver, and the hold check at the SRAM write data inputs read
-181.0 ps at FF (160 ps of wire on the SRAM clock alone).

2. Own buffer at each SRAM, balanced by the builder
===================================================

Each SRAM clock pin now gets a BUFx12 of its own 4 um in front of its pin
edge before the tree is built. The builder treats those buffers as it treats
the clock gates and balances them into the tree, so the SRAMs land at the
registers' mean latency (SRAMs 384.7 ps against registers 371.8 ps at SS).

The builder balanced the gated branches against the free-running registers
only coarsely. A pass after the tree measures each gated branch's mean
latency at SS and puts one BUFx12 ahead of its gate for each 24 ps that it
runs ahead of the free-running registers. On this run nine branches got one
buffer each, and the register latencies narrowed from 309.7 to 422.7 ps
down to 356.1 to 433.9 ps.

3. Result
=========

The stage repairs setup at SS and hold at SS and FF with 10 ps of hold
margin, on placement parasitics. Its figures are listed below.

==============================  =============  ============
figure                          before repair  after repair
==============================  =============  ============
setup WNS at SS                 -63.8 ps       +0.6 ps
setup TNS at SS                                0.0 ps
hold WNS at SS                  -90.3 ps       +10.3 ps
hold WNS at FF                  -72.2 ps       +10.0 ps
cells (taps apart)              17,286         21,191
hold buffers                                   3,391
utilization                     55.5 %         56.7 %
SLVT share                      0.2 %          0.2 %
==============================  =============  ============

The clock insertion delay after the tree is listed below. The slice
balances its taps to the register mean.

======  ===============  ===============  ===============
corner  register mean    register range   SRAM mean
======  ===============  ===============  ===============
SS      392.3 ps         356.1 to 433.9   392.0 ps
TT      286.3 ps         259.2 to 322.0   292.9 ps
FF      227.6 ps         205.9 to 260.5   237.4 ps
======  ===============  ===============  ===============

4. Open
=======

The register latencies still spread over 78 ps at SS inside the bank, which
leaves little of the 100 ps skew budget across both levels. Most of the
spread lies inside the wide gated branches (258 and 288 sinks), whose
leaves sit at different depths. The hold buffers (3,391) mostly pad scan
paths (QN to SI), whose neighbouring flops sit in different branches.

The worst setup endpoint before repair was the capture clock gate's enable
(``u_data/g_beat[0].u_gate``), which comes from the ``wr_last`` and
``wr_valid`` ports through an inverter and an AND gate. The gate is clocked
about 210 ps ahead of the registers because it drives 258 flops, and the
port budget of 530 ps then leaves about 85 ps for the logic. Repair closed
it by sizing, with 0.6 ps to spare.
