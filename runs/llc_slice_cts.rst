=======================================
llc_slice: clock trunk and bank balance
=======================================

1. Structure
============

The clock port drives one root buffer at the foot of the spine. From it a
trunk of BUFx12f buffers, placed by script, runs up the spine and splits in
two at the middle of each group of bank rows, down to one tap buffer a row
that drives the clock pins of that row's two banks (the middle of each
bank's port edge). Every bank pin sees the same wire length and number of
buffers. A second head buffer feeds the top's free-running registers and a
third the ten clock gates; the tree builder builds only those nets and the
ten gated nets (``-clk_nets``), so the trunk is kept as placed.

Each bank clocks its registers its insertion delay after its pin (392 ps at
SS by the bank's measurement, carried in the provisional views as their
clock tree path). After the tree a script measures the bank pins and the
mean latency of each register branch and puts BUFx4 delay buffers ahead of
the register heads (or of the trunk, when the bank side is late) until every
branch lies within half a buffer of the bank registers.

2. Runs
=======

The first tree (4_1 at 17:55) failed to find its nets (CTS-0056): the gated
nets' names carry escaped brackets, and a Tcl list of them escapes the
backslashes again, so the names now go in joined by spaces.

The second run balanced at SS but not at FF. The tree builder had moved the
free branch's head to the middle of its sinks, 330 um up the spine, behind
one unbuffered wire, and left branches of up to 320 um unbuffered. Wire
delay does not shrink at FF as cell delay does, so the top's registers lay
250 ps behind the bank's at FF although they matched at SS::

   clk_delay_125/Y (BUFx4_ASAP7_75t_L)             188.8  277.4   (FF)
   clkbuf_leaf_19_clk_regs_head_clk/Y (BUFx12)     207.8  729.6   (FF)
   ...                                            -225.9   slack (VIOLATED)

Hold repair at FF then ran out of buffers (RSZ-0060 after 6,076, WNS still
-182.8 ps). The heads are now fixed at the root before the tree is built,
and ``repair_clock_nets -max_wire_length 60`` follows the builder, so that
the tree's delay stays in its cells and scales with the corner as the
bank's does.

The post-tree repair also moved to one corner a session. With SS and FF
loaded together, clk_axi got the slow latency up to its gate at FF as well,
and hold repair would have padded clk to clk_axi paths by up to 359 ps that
a one-corner analysis does not see.

3. Result
=========

Clock arrivals with placement parasitics after repair are listed below
(means of early and late arrival).

======  ===============  ====================  ====================  =============
corner  bank pins        bank registers, mean  top registers (clk)   clk_axi
======  ===============  ====================  ====================  =============
SS      466.5 to 519.5   884.9 ps              835.2 to 1008.8,      868.4 to 896.4
                                               mean 880.2
FF      290.7 to 319.1   532.9 ps              495.6 to 618.1,       507.9 to 526.0
                                               mean 526.6
======  ===============  ====================  ====================  =============

Figures of the stages after the tree (SS setup, SS and FF hold) follow.

=========================  ===============  ===============  ===============
figure                     4_1 tree         4_2 SS repair    4_3 FF hold
=========================  ===============  ===============  ===============
setup WNS at SS            -267.7 ps        -87.5 ps         not loaded
setup TNS at SS            -11,495 ps       -667.0 ps        not loaded
hold WNS at SS             -158.0 ps        -0.4 ps          not loaded
hold WNS at FF             -47.9 ps (4_3)                    +4.6 ps
hold TNS at FF             -31,746 ps                        0.0 ps
hold buffers                                5,946            6,101
cells (taps included)      30,101           36,369           42,470
=========================  ===============  ===============  ===============

The setup misses left at SS are the clock gates' enables in the fill and
write buffers (-50 to -88 ps). A gate's clock pin sits ahead of its own
registers by the gate and its subtree (about 100 ps), and the enable comes
from the fill or write valid input with its 420 or 380 ps budget. The reset
inputs had missed their 940 ps bound by 235 ps, because their delay counted
from the registers' mean arrival; the delay now counts from the clock at
the port.

4. Open
=======

- The top's registers sit near 880 ps at SS, set by the trunk (470 to 520
  ps to the bank pins) plus the bank's 392 ps. The 5% derates on that much
  latency cost each input and each path between branches about 80 ps of
  hold, hence 12,000 hold buffers. A faster trunk (fewer, stronger stages
  on M7) would lower the whole tree.
- The top's own register latencies spread over 170 ps at SS (835 to 1009)
  and 120 ps at FF: the skew target of 100 ps is not met inside the top,
  before the bank's own 78 ps spread is counted. Flat skew across both
  levels has not been measured.
- The bank pins spread by 53 ps at SS after repair, against 0.2 ps when the
  trunk was built; the repair is suspected of resizing trunk buffers, which
  are not protected.
- The clock gate enables miss setup at SS (section 3).
