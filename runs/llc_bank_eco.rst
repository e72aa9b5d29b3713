==========================================
llc_bank: clock balance on extracted wires
==========================================

1. Change
=========

The ECO stage (``flow/llc_bank/eco.tcl``) reads the routed bank with its
extracted parasitics, takes out the hold buffers on every path that misses
setup, and puts BUFx12 delay buffers ahead of each clock leaf whose sinks
lie more than 60 ps ahead of the latest leaf (one each 24 ps). The nets
whose pins changed or moved lose their wires and are routed again.

Incremental global route stopped on the routed database::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the stage runs global route whole for new guides, and the detailed router
keeps the wires of untouched nets. The extraction that the stage needs runs
in a session of its own (``flow/llc_bank/extract.tcl``), since the extractor
drops the router's patches from the database it works on.

2. Result
=========

The stage removed 561 hold buffers, added 412 clock buffers ahead of 257 of
348 leaves, and rerouted 2,778 nets. Legalizing the new buffers moved their
neighbours, so the router's first pass had 4,103 violations and the stage
took 74 minutes; it ended with none. The figures on extracted parasitics
are compared below.

=========================  =====================  =====================
figure                     routed                 after the stage
=========================  =====================  =====================
SS register latency        337.8 to 465.2 ps      385.6 to 503.8 ps
FF register latency        196.6 to 304.0 ps      224.7 to 318.0 ps
setup WNS at SS            -93.3 ps               -78.4 ps
setup TNS at SS            -2,480.1 ps            -3,669.1 ps
hold WNS at SS, FF         +23.5, +0.6 ps         -101.7, -86.3 ps
=========================  =====================  =====================

The early leaves came up as planned, but the late end moved 39 ps later:
the beat 0 capture branch's rerouted nets came out longer still. The spread
fell only from 127 to 118 ps, and the inputs lost the padding that their
hold needs.

3. Decision
===========

The final database and the views stay those of the routed bank without the
stage. The stage and the repair stage after it (``flow/llc_bank/repair.tcl``,
not run) are kept out of the chain. The late capture branch has to be
fixed in the tree itself, before routing: its leaves should not straddle
the port-side SRAM column.
