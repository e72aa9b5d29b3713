===========================================================================
Flat F8 and F10: T19 with the signed-off B14, before and after the flat ECO
===========================================================================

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

2. The flat ECO and F9
======================

The flat ECO (stage 5_5_flat, ``flow/flat/eco.tcl``, the plan's section 10)
was run three times on T19's flavour-ECO database, each with all three or
four steps (``make llc_slice-flat-eco``, about 5 minutes on 8 threads):

- **First version** (hold_list, setup, hold): setup at SS -3.06 -> +6.25
  ps with one swap (``u_stage_base/out_wr_data[180]`` to SLVT); hold at FF
  -4.29 -> +0.91 ps with 20 swaps: nine error-register flops to RVT, eleven
  to SLVT, and the two clock buffers that drive them
  (``clkbuf_leaf_19_clk_regs``, ``clk_row1_node_0_1_0_0_0``) to SLVT. The
  flat run of that database (F9) passed every session: setup +6.3 ps at
  SS, hold +4.8 ps at SS and +0.9 ps at FF, in both modes. Its sign-off
  run, stopped once it had read this, failed ``electrical``: 3 pins over
  320 ps at SS (worst ``u_error_register/_559_/A``, 331.0 ps), behind
  ``u_error_register/event_word[1]``, which the hold step had made RVT.
- **Second version**, the capturing register allowed only a faster
  flavour: hold at FF ended at -0.78 ps (6 endpoints under 2 ps). Not
  applied.
- **Third version** (in the chain): the first version's hold step, then a
  slew step at SS that gives every cell the hold step made slower and that
  drives more than 300 ps at SS the fastest flavour. It changed one cell,
  ``u_error_register/event_word[1]``, RVT to SLVT (331.0 -> 234.7 ps); 21
  swaps in all.

3. F10: T19 after the flat ECO
==============================

``make flat-timing flat-skew flat-budget-table FLAT_THREADS=4`` on T19's
final database after the flat ECO (third version), same bank:

=====  ======  =========  ===========  ========  ==========
Mode   Corner  Setup WNS  Setup fails  Hold WNS  Hold fails
=====  ======  =========  ===========  ========  ==========
func   SS      +6.3       0            +4.8      0
func   FF      +230.2     0            +0.9      0
shift  SS      +6,203.0   0            +4.8      0
shift  FF      +6,641.0   0            +0.9      0
=====  ======  =========  ===========  ========  ==========

Every session passes. Skew 82.6 ps at SS and 67.0 ps at FF. The worst setup
is now inside the banks (``writer_fields[25]`` into ``g_beat[1].syndrome[25]``,
+6.3 ps in bank 0), the worst hold across a bank port (bank 2's
``err_syndrome[0]`` into ``u_error_register/event_syndrome[16]``, +0.9 ps at
FF). ``doc/port_budgets.rst`` is regenerated from F10 and reads no miss.

``make flat-report`` on F10 with T19's second sign-off run
(``FLAT_SLICE_RUN``) reads 0 failures (``build/flat/report.rst``): SLVT
2,803 of 228,531 cells flat (1.23%, limit 35%); utilization bank 57.69%,
top 87.53% with the copies as macros; channels 1.920 um, all six (limit
10); 156 chains, 16 a copy of 158 to 159 flops and 28 at the top of 235 to
236 (limit 250), none across a partition; IR drop bank 0.64% (B14) and
top 1.14% (T19), 1.78% in all (limits 1%, 2%, 3%); read hit latency 12
cycles, interval 2.0 cycles.
