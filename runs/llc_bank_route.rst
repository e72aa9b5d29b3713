===================================
llc_bank: detailed route and finish
===================================

1. Route
========

The detailed router ran on M2 to M6 from the global route of
``5_1_global_route`` and took 77 minutes on six threads. It started with
5,741 violations, most of them on M2 around cell pins, and ended clean::

   [INFO DRT-0199]   Number of violations = 5741.
   [INFO DRT-0199]   Number of violations = 765.
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 369340 um.
   Total number of vias = 243653.
   [INFO ANT-0002] Found 0 net violations.

The antenna check finds nothing because the ASAP7 technology file has no
antenna rules, so no repair ran. The router was slow in the beat 0 channel
(between the data SRAMs of chunks 0 and 1), which holds most of the
encoders and decoders, while the beat 1 channel stayed nearly empty: the
placer pulled beat 1's logic west toward the port pins.

2. Finish
=========

Fill is the plain FILLER and FILLERxp5 cells of each threshold flavour
(355,677 of them). Decap cells were left out because their M1 shapes can
break spacing to routed wires. The GDS is streamed by KLayout with the
platform's layer map. The three SRAM masters have no layout in the kit, so
they stay empty cells in the GDS::

   [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

This first finish was run on the routed database directly (``BANK_ROUTED =
5_2_route``), without the repair stage on extracted parasitics.

3. Timing on extracted parasitics
=================================

Parasitics come from OpenRCX with the platform's rules, read once for each
corner, and the SDC is read after them, so that the port budgets count from
the register that lies at the extracted mean, as at sign-off. Read before
the parasitics, the same layout showed -74.6 ps at SS, 20 ps better than
sign-off. The figures are listed below.

======  =============================  ===========================
corner  setup WNS, TNS                 hold WNS, TNS
======  =============================  ===========================
SS      -93.3 ps, -2,480.1 ps          +23.5 ps, 0.0 ps
TT      +52.7 ps, 0.0 ps               +12.0 ps, 0.0 ps
FF      +128.3 ps, 0.0 ps              +0.6 ps, 0.0 ps
======  =============================  ===========================

Every failing setup path runs from a ``wr_data`` port into the write
capture registers of ``u_data``. These inputs carry chains of up to eight
hold buffers from the repair after the tree, and the capture branch of the
clock came out late on the routed wires. Two repair buffers behind the
check SRAMs' read data (``u_check_g0/place5452``, ``u_check_g1/place5451``)
see 525 ps of slew against the 320 ps limit.

The clock insertion delay of the routed bank is listed below, first from a
session with the slice's driver on the clock pin and then from the view
sessions, which leave the driver out as the slice's timing model does.

======  ===========================  ===================  ================
corner  registers, with driver       registers, views     SRAMs, views
======  ===========================  ===================  ================
SS      377.8 (337.8 to 465.2) ps    345.8 ps             341.7 ps
TT      280.9 (247.3 to 361.6) ps    263.1 ps             263.1 ps
FF      227.2 (196.6 to 304.0) ps    216.0 ps             218.4 ps
======  ===========================  ===================  ================

4. Open
=======

The register latencies spread over 127 ps at SS and 107 ps at FF, more than
the 100 ps skew budget across both levels on their own. The late end is the
beat 0 capture branch, whose nets run around the port-side SRAMs.
