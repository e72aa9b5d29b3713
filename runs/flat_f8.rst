=====================================================================
Flat F8 and F9: T19 with the signed-off B14, before and after the flat ECO
=====================================================================

1. F8: T19 before the flat ECO
==============================

``make flat-timing flat-skew FLAT_THREADS=4`` on T19's final database as
signed off (``build/llc_slice/6_final.v`` and ``6_final.spef``, after the
flavour ECO) with B14's netlist and SPEF in all eight placements, one
session per mode and corner, at commit 55ffaa3.

=====  ======  =========  ===========  ========  ==========
Mode   Corner  Setup WNS  Setup fails  Hold WNS  Hold fails
=====  ======  =========  ===========  ========  ==========
func   SS      -3.1       2            +2.2      0
func   FF      +229.5     0            -4.3      10
shift  SS      +6,203.0   0            +2.2      0
shift  FF      +6,641.0   0            -4.3      10
=====  ======  =========  ===========  ========  ==========

Clock skew across both levels (26,992 register and SRAM clock pins): 82.6
ps at SS and 67.0 ps at FF (F7: 88.9 and 66.0 ps).

The two setup misses are one spine flight, ``u_stage_base/out_wr_data[180]``
into ``wr_data[180]`` of banks 3 (-3.1 ps) and 2 (-0.3 ps). The ten hold
misses at FF are the error events of bank 0 into the top's error register
(-4.3 ps on ``err_syndrome[0]`` into ``event_syndrome[0]``), in both modes.
Shift mode at SS, which F7 read at -78.9 ps on the AXI4-Lite inputs, now
passes.

The top's own timing reads the same paths at +49.7 ps (setup at bank 3's
``wr_data[180]``, SS) and +6.7 ps (hold on bank 0's ``err_word[1]``, FF),
on the same wires. The top is timed against the bank's Liberty views,
whose arcs start and end at the clock arrival of the bank's mean register.
In the flat run the bank's own tree clocks ``err_syndrome[0]`` at 480.5 ps
at FF, about 20 ps before the copy's mean (bank 0's registers span 476.3 to
523.4 ps), and the write capture behind ``wr_data[180]`` takes the
bank's input hold buffers (an HB4 of 216 ps at SS) on top of the register's
own place in the tree. The views thus hide up to about half a copy's
register spread at a port.
