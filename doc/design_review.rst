========================
Irvine-LLC design review
========================

The plan was reviewed before any design work by working concrete cases
through it: operations and hazards, limits, errors and mode changes, and the
budgets of area, pins, timing, power and clock. Every fault was shown with a
failing case, and the plan was fixed before the RTL was written. Rows D1 to
D15 come from the first review, rows R2-1 to R2-5 from a second review of
the plan, and rows M1 and M2 from the protocol models (Irvine-LLC protocol
models, section 4). Rows A1 to A3 come from the review of the spine stages
(Irvine-LLC specification, section 6.6), which were added after the first
full pass. The last column names the testbench run (``+test=``) or the flow
run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A full-mask SNOOP miss into a full set whose PLRU way holds a dirty
       line overwrote that line without a victim, so memory kept stale data.
     - high
     - The allocating SNOOP uses the FILL template, with a victim read, two
       return beats and two victim credits.
     - ``+test=ordering``
   * - D2
     - A FILL arriving after a full-mask SNOOP of the same line hit and wrote
       the older memory data over the modified line.
     - high
     - A FILL that hits drops its data and leaves the line as it is.
     - ``+test=ordering``
   * - D3
     - ``vic_addr[5:0]`` had no source, so every victim address was wrong in
       those bits.
     - medium
     - Bits [5:0] are the slice number, taken from the request that caused
       the eviction.
     - ``+test=random``, every victim address checked in all 40 bits
   * - D4
     - A READ right after a partial WRITE of the same line could read the
       line before the merged data was written.
     - medium
     - A hazard entry is held until its operation's last SRAM write.
     - ``+test=ordering``, back to back in every bank
   * - D5
     - A 4-byte WRITE into a line with a double-bit error re-encoded the
       whole line, so the next READ returned the damaged chunk as good.
     - high
     - A chunk not wholly written keeps its stored poison ORed with any
       uncorrectable error found on the write's own read.
     - ``+test=errors``
   * - D6
     - Valid, dirty and parity bits came up random after reset and were
       evicted as garbage, and a request in the first ready cycle could reach
       a bank still in reset.
     - high
     - Each bank sweeps its tags to zero after reset, and ``req_ready`` and
       the credit grants wait for every bank.
     - ``+test=core_reset`` from random SRAM contents, with a request in the
       first ready cycle
   * - D7
     - ``axi_irq`` and the divider's phase were ``clk`` registers held to
       half the ``clk_axi`` period, which left no time after an off-phase
       edge.
     - high
     - ``axi_irq`` comes from a ``clk_axi`` register, and the phase output
       is ``clk_axi_phase``, timed against ``clk``.
     - signoff timing of the top in ``func``
   * - D8
     - During a core reset of the slice alone, the sender kept spending
       credits, ended with six for a four-beat buffer and deadlocked the
       request port.
     - high
     - The mesh stop is reset with ``rst_n``, nobody holds credits after
       reset, and the receivers grant their depth after the tag sweep.
     - ``+test=core_reset`` in mid-traffic
   * - D9
     - A READ's parity repair of a tag word collided with a later READ's tag
       read, or, when deferred, undid a FILL to the same set.
     - high
     - A READ never writes the tag. The next tag write of the set writes
       every failed way as zero.
     - ``+test=errors``
   * - D10
     - A full-mask SNOOP miss with every way of its set disabled answered ERR
       and lost the dirty line.
     - medium
     - The line goes to memory on the victim channel and the SNOOP answers
       DONE.
     - ``+test=way_disable``
   * - D11
     - A poisoned word whose memory copy later takes a single-bit error in a
       column whose complement is also a column decodes as correctable.
     - medium
     - None in the slice. It is a property of the memory's code, recorded
       in the specification (data bits 48 to 63).
     - ``+test=errors``, every poisoned victim word decoded as
       uncorrectable
   * - D12
     - With no ``clk_axi`` payload registers, AXI4-Lite inputs launched at a
       ``clk_axi`` edge were captured by ``clk`` registers in the same core
       period, less than the decode needed.
     - high
     - Payload, response, interrupt and core-reset state have ``clk_axi``
       registers, so every ``axi_`` port starts or ends at one.
     - signoff timing of the top in ``func``
   * - D13
     - With both spare repeater stages, the read credit loop was 17 cycles,
       so 16 credits gave a line every 2.125 cycles.
     - medium
     - The mesh stop grants 20 read credits and the counters hold 31.
     - ``+test=workload`` (interval 2.0), ``+test=credits``
   * - D14
     - Eight separate return buses needed about 2,750 wires at the spine
       base against about 2,570 tracks in 40 um.
     - medium
     - One AND-OR return chain, about 1,000 wires at the base.
     - global route of the top, no overflow in the spine
   * - D15
     - East-west traffic over the SRAMs has only M6, and 1,024 wires over one
       pair filled 92% of its tracks.
     - medium
     - Each pair holds one beat with its capture, encoders and decoders in
       its own channel, so about 600 wires cross a group.
     - global route of the bank, no overflow over the SRAMs
   * - R2-1
     - A late FILL could install stale data after a newer dirty line (from a
       full-mask SNOOP) had gone to memory as a victim.
     - high
     - The mesh stop discards fill data for a line that has left on the
       victim channel since its memory read began, and reads again after the
       victim write. The slice cannot tell such a fill from a fresh one.
     - ``+test=ordering``, ``+test=random``
   * - R2-2
     - Injection could flip only check bits, so data-bit errors were never
       tested.
     - medium
     - INJECT flips one or two chosen bits anywhere in the stored 72-bit
       word, after encoding.
     - ``+test=errors``
   * - R2-3
     - Read and victim credits granted while the slice's counters were still
       in reset were lost.
     - high
     - The mesh stop grants them only after it first sees ``req_ready``
       high after reset.
     - ``+test=core_reset``, ``+test=credits``
   * - R2-4
     - A partial write with incoming poison poisoned a good chunk to which it
       wrote no byte.
     - medium
     - Incoming poison is ORed only into chunks with at least one mask bit
       set.
     - ``+test=errors``
   * - R2-5
     - An asynchronous assertion of the AXI4-Lite reset could reset the
       payload registers between edges and corrupt a control register being
       written.
     - high
     - Each synchronizer output passes through two ordinary flops, and every
       synchronous reset and reset-status signal is driven from the second,
       so assertion is synchronous too.
     - ``+test=axi_reset``, signoff timing of the top in ``func``
   * - M1
     - The stale-fill rule of R2-1, which looks only at victims already sent,
       let a FILL through while EVICT of the same line was still inside the
       slice, and while a full-mask SNOOP whose allocation depends on the way
       disables was unanswered.
     - high
     - The mesh stop also holds the fill data of a line while a request
       accepted before its FILL that can put a line of that bank and set on
       the victim channel is unanswered (*Irvine-LLC ports and registers*,
       section 9).
     - message model, ``+test=ordering``
   * - M2
     - A mesh stop that waits for a ready cycle with no request in it before
       it grants read credits deadlocks, because the first request takes that
       cycle and then waits for read credits.
     - medium
     - The accepting cycle counts as seeing ``req_ready``.
     - message model (liveness), ``+test=credits``
   * - A1
     - With a stage on the return bus and on the write bus, the merged line
       reached the bank's write-bus registers at t12 and t13, two edges
       after the bank's writer context had re-read the tag and written the
       line. The SRAMs took what the capture registers held, unknown after
       reset or the previous writer's beats, encoded clean and never
       poisoned.
     - critical
     - The bank's writer context is two stages longer. It re-reads the tag
       word at t13 and writes the tag word and the line at t14, after both
       beats have been captured. The port window (9, 10 and 11 cycles), the
       hazard retirement (t14) and the set wait move with it.
     - ``+test=ordering`` and ``+test=errors`` (a FILL and a full-mask
       SNOOP to a top-row bank as the first request after power-up, read
       back), ``+test=core_reset`` (the same in the first ready cycle after
       a core reset, then WRITE hits behind other writers of the bank),
       ``+test=random`` in every bank, pipeline model (mutant
       ``writer-context-short``)
   * - A2
     - The bank reset left the spine base through one register and crossed
       about 780 um to the top row in one cycle, the flight that misses
       setup for the request.
     - high
     - The bank reset passes a spine stage register like the other
       outbound lines, so the banks enter and leave reset three edges after
       the top's own registers. The scheduler still waits until it has seen
       every bank's ready low and then high.
     - ``+test=core_reset``: three core resets alone in mid-traffic, the
       last of four cycles with traffic in rows 2 and 3, each followed by a
       request and an AXI4-Lite read in the first cycle after it, and every
       line of the earlier traffic read back as a miss; flat timing of
       ``rst_n`` into every bank
   * - A3
     - Registering rows 0 and 1 at mid-spine made their buses run up the
       lower spine and back down, about 590 more wires (1,815 against 2,569
       tracks), more than M5 and M7 hold.
     - medium
     - Rows 0 and 1 take their stage registers at the spine base, and rows
       2 and 3 at mid-spine, so no bus runs up and back down. The
       specification counts 1,227 wires at the foot of the spine and 1,827
       in the lower spine, where the staged buses of both groups run side
       by side, so about 370 of them must use M3.
     - global route of the top on the staged RTL, no overflow in the spine;
       wire counts in *Irvine-LLC specification*, section 8.6. Passed on
       provisional bank views: T13's global routes (5_1_grt, commit
       93b48c8) ended with no overflow before and after repair, after T11
       had overflowed around the base stage's box and T12's router had
       dropped a clock branch's rule; 1,793 nets cross the spine above the
       box, against 1,827 counted (``runs/llc_slice_t12.rst``). Passed
       again on the routed bank's views: T14's global routes (commit
       5d4f50b) ended with no overflow, and its detailed route with no
       violation (``runs/llc_slice_t14.rst``)
