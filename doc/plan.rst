========================
Irvine-LLC specification
========================

1. Design
=========

Irvine-LLC is the data slice of a server processor's last-level cache. The
chip has 64 slices and 16 MB of cache, so each slice holds 256 KB. A slice
stores its lines with their tags, corrects single-bit errors, and contains
uncorrectable ones by poisoning the 16-byte chunk that holds them instead of
stopping the machine. A mesh stop beside the slice sends it requests and line
data and takes its responses and evicted lines.

The slice is built in two levels. The partition ``llc_bank`` holds 64 sets of
eight 64-byte ways, and it is implemented once and placed eight times. The top
``llc_slice`` contains the request port, the hazard table and scheduler, the
fill and write buffers, the merge crossbar, the victim encoder, the control
registers and the channel ports. The parameter ``NUM_BANKS`` sets the number
of banks, and each bank adds 32 KB. It is legal from 6 to 8 and was fixed
after the first synthesis at the value that comes nearest 185,000 cells.
Eight banks give 139,779 synthesized cells and seven would give about
124,000, so ``NUM_BANKS`` is 8, the largest legal value.

The main figures are listed below. Cell counts leave out the tap cells, and
each names the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Bank
     - Slice (8 banks)
   * - Capacity
     - 32 KB (64 sets, 8 ways, 64 B)
     - 256 KB
   * - SRAMs
     - 11
     - 88
   * - Outline
     - 167.616 x 181.440 um
     - 375.246 x 761.670 um
   * - Cells after synthesis
     - 15,601 (B1)
     - 139,779 (top 14,971, T1)
   * - Cells with repair buffers and scan
     - 22,893 after global route (B4)
     - 204,695 (top 21,551 placed, T1)
   * - Core clock
     - 1.06 GHz (940 ps)
     - 1.06 GHz
   * - Read hits spread over banks
     -
     - one line every 2 cycles
   * - Read hit latency, farthest bank
     -
     - 12 cycles (limit 12)

The first estimates were 21,000 cells for a bank and 16,500 for the top,
184,500 for the slice.

Sizes and cell counts come from the first synthesis and placement of both
levels. The runs are B1 to B4 for the bank and T1 for the top, listed in
*Irvine-LLC runs*, section 1. Figures that rest on the SRAMs' typical-only
timing and power views, or on the provisional bank views that the top used
in T1, are marked as estimates where they appear. IR drop, power and the
skew across both levels are not yet measured, and their figures in sections
9 and 10 are still first estimates.

Background on banked caches that serve many cores, their wire delay and the
write-back of modified lines is found in *Managing Wire Delay in CMP Caches*
(its baseline of one banked cache for all cores) and *Under the Hood: Of
POWER7 Processor Caches* (sections "Store-Back Cache" and "The L3 Cast-Out
Cache").

2. Address fields
=================

A request carries a 40-bit line address, which is the byte address divided by
64. Its fields are given below. A line is identified by bits [39:6]. Bits
[5:0] select the slice in the mesh and are the same for every line of a
slice, so the slice does not compare them. It keeps them only to rebuild the
address of an evicted line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - [5:0]
     - Slice number
   * - [8:6]
     - Bank. A value of ``NUM_BANKS`` or more names a missing bank.
   * - [14:9]
     - Set, 64 per bank
   * - [39:15]
     - Tag, 25 bits

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Their SDC names are fixed.

.. list-table::
   :header-rows: 1
   :widths: 15 40 15 30

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 0.94 ns
     - every register but the AXI4-Lite handshake
   * - ``clk_axi``
     - generated at the output of the divider's clock gate, edges 1, 2 and 5
       of ``clk``
     - 1.88 ns
     - AXI4-Lite handshake, payload and response registers
   * - ``clk`` in shift
     - port ``clk``
     - 10 ns
     - scan shift of every register

The divider is a toggle register and an ICG in the top. The gate passes
every other ``clk`` pulse, so ``clk_axi`` rises at every other rising edge of
``clk`` and is synchronous to it. Paths between the two clocks are timed as
single-cycle paths with no exception. The AXI4-Lite domain holds the
handshake state, the AW, W and AR payload registers, the B and R response
registers, a ``clk_axi`` copy of the interrupt and a ``clk_axi`` copy of the
core reset state, so every ``axi_`` port starts or ends at a ``clk_axi``
register. Every control register belongs to the core domain and is reached
over ``clk_axi`` to ``clk`` paths of one core period.

The divider's phase leaves the slice on ``clk_axi_phase``, a ``clk`` register
that is high in the core cycle ending with a rising edge of ``clk_axi``. The
AXI4-Lite master outside runs on that phase. The output is timed against
``clk`` and kept out of the ``axi_`` prefix, because a ``clk`` register that
changes between two ``clk_axi`` edges cannot meet a budget of half the
``clk_axi`` period.

3.2 Resets
----------

There are two reset domains. ``rst_n`` resets the core domain and
``rst_axi_n`` resets the AXI4-Lite domain. Both are active low and asserted
asynchronously. Each goes through a two-flop synchronizer clocked by ``clk``,
and the four flops of the two synchronizers are the only non-scan flops of the
slice. The synchronizer's output then passes through two ordinary flops, and every synchronous reset
and reset-status signal of the domain is driven from the second of them.
Assertion therefore reaches the logic at a clock edge, as release does, and
no register sees a reset change between edges. The AXI4-Lite reset is
synchronized on ``clk`` rather than ``clk_axi`` because it also controls the
divider, and a ``clk`` edge is also a ``clk_axi`` edge or half a ``clk_axi``
period before one.

No ASAP7 scan flop has an asynchronous reset, so every other register has a
synchronous reset or none. The core reset is carried to the banks by the
top's bank reset register and a spine stage register (section 6.6), and each
bank registers it once more, so the banks enter and leave reset three edges
after the top's own registers. In ``test_mode`` the
synchronizers are bypassed and each domain's reset follows its port.

The divider runs through a core reset. While the AXI4-Lite domain is in
reset, its toggle register is held high, so ``clk_axi`` runs at the ``clk``
rate and the synchronous resets of the ``clk_axi`` registers still take
effect. Half-rate operation starts again when the AXI4-Lite reset ends. Both
resets must be asserted together at power-up, since only the AXI4-Lite reset
gives the divider a known state.

A core reset discards the cache contents and clears every channel, every
credit counter and every control register. The mesh stop is in the core
reset domain, so ``rst_n`` resets both ends of the four data channels and no
side holds credits afterwards. When the reset ends, every bank writes its 64
tag words to zero (invalid, parity correct), which takes 64 cycles.
``req_ready``, the fill and write credit grants and the AXI4-Lite readies
stay low until every bank has finished this sweep, so the first request meets
an initialized bank. The AXI4-Lite domain keeps running through a core
reset.

An AXI4-Lite reset alone clears the AXI4-Lite domain's registers and abandons
the transaction in progress. It keeps the control registers and leaves core
traffic running. The AXI4-Lite port accepts nothing while either domain is in
reset. What each reset does at the ports, with its timing, is given in
*Irvine-LLC ports and registers*, section 7.

3.3 Modes
---------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0 by case analysis. In ``shift`` both are 1, the clock is
100 MHz and every clock gate, the divider's included, is open through its
test enable.

4. Operations and ordering
==========================

4.1 Operations
--------------

The opcodes are READ, WRITE, SNOOP, FILL and EVICT. Every request gets one
response on the read channel. A READ that hits returns two data beats with
status HIT. Every other outcome returns one beat with status DONE, MISS or
ERR. The outcomes are listed below. A full mask means all 64 byte-mask bits of
the line are set.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Op
     - Hit
     - Miss
   * - READ
     - HIT, two beats of corrected data with chunk poison
     - MISS
   * - WRITE
     - Masked bytes merged, line dirty, DONE
     - MISS, data dropped
   * - SNOOP
     - Masked bytes merged, line dirty, DONE
     - Full mask: the line is allocated dirty, a dirty victim leaves on the
       victim channel, DONE. Full mask with no enabled way: the snoop line
       itself leaves on the victim channel with the request address, DONE.
       Partial mask: MISS, data dropped.
   * - FILL
     - Data dropped, line kept as it is (it may be dirty and newer than
       memory), DONE
     - The line is allocated clean, a dirty victim leaves on the victim
       channel, DONE. With no enabled way: ERR, data dropped.
   * - EVICT
     - Line invalidated, a dirty line leaves on the victim channel, DONE
     - DONE, nothing changes

A reserved opcode (5 to 7) or a bank field of ``NUM_BANKS`` or more answers
ERR and changes no cache state. A WRITE, SNOOP or FILL to a missing bank
still consumes its data line and drops it, while a reserved opcode consumes
none. Every ERR response is counted and raises an interrupt status bit.

Every write-capable operation (WRITE, SNOOP and FILL) reads the old or victim
line from the bank, and the top merges it with the buffered data before the
bank writes the line back. A FILL merges with a full mask. The bank writes
the set's tag word only when the operation hits (WRITE, SNOOP), allocates
(FILL, full-mask SNOOP) or invalidates (EVICT hit), and it writes the line in
the first two cases. A tag word is written whole, because the tag SRAM has no
write mask. The ways that the operation does not change are written back as
they were read, except that every way that failed parity is written as zero.

4.2 Hits, allocation and replacement
------------------------------------

A way hits when it is valid, passes parity and its tag matches. If several
ways hit, the lowest one is taken. A disabled way still hits, so its lines
can be read, written and evicted until EVICT removes them.

Allocation takes the lowest enabled way that is invalid or failed parity,
else the tree-PLRU victim among the enabled ways. A victim is sent on the
victim channel only when it is valid, dirty and passes parity. A clean victim
is dropped. A disabled way is never allocated. The victim's address is
{victim tag, set, bank, request [5:0]}, where the last field comes from the
request that caused the eviction.

The tree PLRU has seven bits per set, all 0 after reset. Bit p0 is the root
and 0 selects ways 0 to 3. Bits p1 and p2 choose within ways 0 to 3 and 4 to
7, and bits p3 to p6 choose within the pairs 0-1, 2-3, 4-5 and 6-7. At every
node, 0 selects the lower half. An access to way w sets every node on its
path to point away from w. The victim walk follows each node's bit unless that
side has no enabled way, and then takes the other side. The PLRU is updated on
READ, WRITE and SNOOP hits and on allocations. It is not updated on a FILL
hit, on EVICT or on a miss.

4.3 Tag entries and parity
--------------------------

A tag entry is 32 bits, and the eight entries of a set fill one 256-bit tag
word. The fields are given below. Parity is even over the whole entry, so
the XOR of all 32 bits is 0. An invalid entry is written as all zeros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [24:0]
     - Tag
   * - [25]
     - Valid
   * - [26]
     - Dirty
   * - [27]
     - Parity
   * - [31:28]
     - Poison of chunks 3 to 0 (bit 28 is chunk 0)

Every lookup checks the parity of all eight entries. A way that fails is
excluded from the hit, treated as invalid for allocation, counted and logged
as a tag error, and raises the TAG interrupt status bit, because a dirty line
in that way is lost. A READ never writes the tag word. The next operation
that writes the set's tag word writes every way that failed as zero, so a
failure is counted again at every lookup until then.

4.4 Poison
----------

Poison is kept per 16-byte chunk. Chunk c holds bytes 16c to 16c+15 of the
line and words 2c and 2c+1. For a WRITE or SNOOP hit, the new poison of chunk
c depends on how many of its 16 mask bits are set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mask bits of chunk c
     - New poison
   * - all set
     - incoming[c]
   * - some set
     - stored[c] OR ue[c] OR incoming[c]
   * - none set
     - stored[c] OR ue[c]

Here ue[c] is an uncorrectable error in either word of the chunk on the
operation's own read. Incoming poison is therefore ORed only into chunks with
at least one mask bit set, so a partial write never poisons a good chunk to
which it wrote no byte. Without the ue[c] term a partial write would
re-encode a chunk with a double-bit error as clean data. The data written is
the write bytes where the mask is set and the old bytes, corrected where
possible, elsewhere. An allocating FILL or SNOOP stores the incoming poison.

A READ reports the stored poison ORed with an uncorrectable error in either
word of the chunk. It writes nothing back, because the stored data would fail
again on every read. A victim carries the same per-chunk poison as a READ
would report.

4.5 Ordering and stalls
-----------------------

The request port is one register, and its head waits (``req_ready`` low)
while any of the following holds:

- its line (bits [39:6]) matches an operation in flight
- an operation in flight that writes tags (every operation but READ and ERR)
  is on the same bank and set
- the hazard table (eight entries) is full
- its data line (both beats) is not yet buffered
- it is short of read or victim credits
- an operation was dispatched in the previous cycle, so return-bus slots
  would overlap
- the bank's tag or data port is taken, which is the case when a
  tag-writing operation was dispatched to the same bank 9, 10 or 11 cycles
  earlier

An operation holds its hazard entry from dispatch to its last SRAM access,
which is t14 for an operation that writes tags and t5 for a READ (the slots
are defined in section 6.1). The head sees a retired entry free from the next
cycle, so a later operation on the line of a tag writer, or on its bank and
set, is dispatched 15 edges after it at the earliest, and one on the line of
a READ 6 edges after it. ERR operations hold no entry. An entry is in use
for 14 cycles at most, so with dispatches at least two cycles apart at most
seven entries are ever in use, and the stall on a full table cannot occur
with this template.

Requests are dispatched in arrival order, and with the stalls above every
accepted request takes effect as if the slice performed the requests one at
a time in that order. Responses also leave in arrival order in this
implementation, but the interface promises order only for requests to the
same line. Both SRAMs are single-port, and the stall on a set that is being
written means the bank needs no tag bypass.

The mesh stop has obligations of its own, among them the discarding of a
late fill for a line that has meanwhile been evicted and the first grant of
read and victim credits after reset. They are listed in *Irvine-LLC ports and
registers*, section 9.

5. Codes
========

5.1 Bank code and memory code
-----------------------------

The bank stores each 64-bit word with a (72,64) Hsiao SEC-DED code. The
victim channel carries the memory's (72,64) code, whose H matrix differs. In
both, check bit j is the XOR of the data bits i whose column has bit j set,
and check bit j itself has the column 1 << j. The stored 72-bit word is
numbered with data bits 0 to 63 as bits 0 to 63 and check bits 0 to 7 as bits
64 to 71. Word k of a line holds bytes 8k to 8k+7, with data bit i in bit i
mod 8 of byte 8k + i div 8.

The columns of the data bits are set by the following rules.

- Bank code. Data bits 0 to 55 take the 56 eight-bit values of weight 3 in
  increasing order. Data bits 56 to 63 take the first eight values of weight
  5 in increasing order (31, 47, 55, 59, 61, 62, 79, 87).
- Memory code. Data bits 0 to 55 take the values of weight 3 in decreasing
  order. Data bits 56 to 63 take the last eight values of weight 5 in
  decreasing order (248, 244, 242, 241, 236, 234, 233, 230).

The two codes share no column at any data bit, and their column sets differ
in the eight weight-5 values. The columns are given in hex below, eight data
bits to a row.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Data bits
     - Bank code columns
     - Memory code columns
   * - 0 to 7
     - ``07 0B 0D 0E 13 15 16 19``
     - ``E0 D0 C8 C4 C2 C1 B0 A8``
   * - 8 to 15
     - ``1A 1C 23 25 26 29 2A 2C``
     - ``A4 A2 A1 98 94 92 91 8C``
   * - 16 to 23
     - ``31 32 34 38 43 45 46 49``
     - ``8A 89 86 85 83 70 68 64``
   * - 24 to 31
     - ``4A 4C 51 52 54 58 61 62``
     - ``62 61 58 54 52 51 4C 4A``
   * - 32 to 39
     - ``64 68 70 83 85 86 89 8A``
     - ``49 46 45 43 38 34 32 31``
   * - 40 to 47
     - ``8C 91 92 94 98 A1 A2 A4``
     - ``2C 2A 29 26 25 23 1C 1A``
   * - 48 to 55
     - ``A8 B0 C1 C2 C4 C8 D0 E0``
     - ``19 16 15 13 0E 0D 0B 07``
   * - 56 to 63
     - ``1F 2F 37 3B 3D 3E 4F 57``
     - ``F8 F4 F2 F1 EC EA E9 E6``

The same matrices are given by rows below. Bit i of a mask is set when data
bit i enters check bit j. Masks and data words are written with bit 63 on the
left.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check bit
     - Bank code mask
     - Memory code mask
   * - 0
     - ``DF04225844B12CB7``
     - ``48ED348D221A4420``
   * - 1
     - ``EF0844A88952555B``
     - ``A4DAAA4A91152210``
   * - 2
     - ``F710893112649A6D``
     - ``92B65926488C9108``
   * - 3
     - ``7B2111C22388E38E``
     - ``7171C711C4438884``
   * - 4
     - ``BD421E043C0F03F0``
     - ``0F0FC0F03C207842``
   * - 5
     - ``3E83E007C00FFC00``
     - ``FF003FF003E007C1``
   * - 6
     - ``C0FC0007FFF00000``
     - ``FF00000FFFE0003F``
   * - 7
     - ``00FFFFF800000000``
     - ``FF000000001FFFFF``

The following words can be used to check an encoder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Data word
     - Bank check byte
     - Memory check byte
   * - ``0000000000000001``
     - ``07``
     - ``E0``
   * - ``8000000000000000``
     - ``57``
     - ``E6``
   * - ``0123456789ABCDEF``
     - ``42``
     - ``24``
   * - ``FFFFFFFFFFFFFFFF``
     - ``D8``
     - ``F9``

5.2 Decoding
------------

The syndrome is the stored check byte XOR the check byte recomputed from the
stored data. A syndrome of 0 is clean. A syndrome equal to a data column
flips that data bit and counts as a corrected error (CE). A syndrome of weight
1 is an error in a check bit, counts as CE and leaves the data as it is. Any
other syndrome is uncorrectable (UE), and then the data is returned as read
and its chunk is poisoned. The heaviest row of the bank code has 28 data bits, so
each syndrome bit is an XOR of at most 29 inputs.

5.3 Poisoned words in memory
----------------------------

The victim encoder computes the memory code of each word of the corrected
line. In a poisoned chunk it inverts the check byte of both words, so the
memory finds the syndrome FF, which has weight 8 and is no column, and reads
the chunk as poison. This is a property of the memory's code with one known
weakness. A later single-bit memory error in data bit i of such a word gives
the syndrome FF XOR column(i), which is a data column whenever the complement
of column(i) is one. In the memory code this holds for data bits 48 to 63,
whose columns are the complements of each other in pairs (bit i pairs with
bit 111 - i). Such an error makes the memory flip the paired bit and read the
word as corrected, so the word loses its poison. A single error in a check
bit or in data bits 0 to 47 leaves the word uncorrectable. The slice cannot
prevent this, and it is recorded here as a property of the memory's code.

5.4 Error injection
-------------------

The testbench cannot reach inside the design, so every error case is made by
the injection register. An armed data injection flips one or two chosen bits
of one stored 72-bit word of the next line written in a chosen bank. The bits
are flipped after encoding and may be anywhere in the word, data bits 0 to 63
or check bits at 64 to 71. A tag injection flips instead the parity bit of
the entry written by the bank's next tag-word write. The register and the
rules for arming are given in *Irvine-LLC ports and registers*, section 5.

6. Pipeline and latency
=======================

6.1 Reservation template
------------------------

The scheduler dispatches at most one operation every two cycles. Every
operation but ERR uses the same slots of the target bank's tag and data ports,
the write bus, the return bus, the read port and the victim port, so the
scheduler dispatches when the slots are free and the bank pipelines never
stall. In the table below, tn is the n-th rising edge after the edge that
loads the dispatch register (t0). Every flight between the spine base and a
bank passes one spine stage register (section 6.6).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Place
     - Register or access
   * - t0
     - top, spine base
     - dispatch register
   * - t1
     - spine stage
     - request stage register (valid, op, full mask, set, tag)
   * - t2
     - bank
     - input register
   * - t3
     - bank
     - tag SRAM read at the set
   * - t4
     - bank
     - compare register: hit, hit way, allocation way, victim flags, stored
       poison, parity failures. PLRU update.
   * - t5
     - bank
     - data and check SRAM read in group way[0] at {set, way[2:1]} of the hit
       or victim way
   * - t6
     - bank
     - syndrome register (eight syndromes and the raw line)
   * - t7, t8
     - bank
     - output register, beat 0 then beat 1. It is zero outside these slots.
   * - t8, t9
     - spine stage
     - return stage register of the bank's row group, beat 0 then beat 1
   * - t9, t10
     - top, spine base
     - return register, beat 0 then beat 1, the OR of the two return stage
       registers
   * - t10, t11
     - top
     - read port register (the response at t10, beat 1 of a HIT at t11),
       victim port register and merge register
   * - t11, t12
     - spine stage
     - write-bus stage register, beat 0 then beat 1
   * - t12, t13
     - bank
     - write-bus register, beat 0 then beat 1
   * - t13
     - bank
     - tag SRAM read again at the set (tag-writing operations)
   * - t14
     - bank
     - tag word and line written (hit or allocation)

An ERR operation uses no bank slot, and its response leaves at t10 as every
other response does.

The bank writes a line from the capture registers that the write bus loads
at t12 and t13, so the tag word and the line are written at t14, after the
second beat has been captured. Relative to the bank's input register, the
bank re-reads the tag word 11 edges later and writes it 12 edges later.

6.2 Read hit latency
--------------------

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high,
and edge n is the rising edge that ends cycle n - 1. An uncontended READ hit
passes the registers below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Slot
     - Register
     - Place
   * - 1
     -
     - request port register
     - band, west of the lanes
   * - 2
     - t0
     - dispatch register, after hazard check, bank decode and reservation
     - spine base
   * - 3
     - t1
     - request stage register
     - mid-spine (rows 2 and 3) or spine base (rows 0 and 1)
   * - 4
     - t2
     - bank input register
     - bank port edge
   * - 5
     - t3
     - tag SRAM clocked
     - bank
   * - 6
     - t4
     - compare register
     - bank
   * - 7
     - t5
     - data and check SRAMs clocked
     - bank
   * - 8
     - t6
     - syndrome register
     - bank pair channels
   * - 9
     - t7
     - bank output register, corrected beat 0
     - bank port edge
   * - 10
     - t8
     - return stage register
     - mid-spine (rows 2 and 3) or spine base (rows 0 and 1)
   * - 11
     - t9
     - return register
     - spine base
   * - 12
     - t10
     - read port register, beat 0 on ``rd_data``
     - band, in the lanes
   * - 13
     - t11
     - read port register, beat 1
     - band, in the lanes

Beat 0 is on ``rd_data`` in cycle 12 and the mesh stop samples it at edge 13.
The read hit latency, counted from the edge that accepts the request to the
edge that samples beat 0, is therefore 12 cycles, which is the limit. Every
bank has the same latency, because the stage is uniform in latency. The
testbench prints ``FIGURE read_hit_latency_cycles`` for an idle farthest
bank. It prints ``FIGURE read_line_interval_cycles`` as (last line - first
line) / (lines - 1), taken at the first beat of each line, over a steady
burst of 512 read hits to different lines spread over all banks.

6.3 Read credits
----------------

The read channel carries one beat a cycle, so a line every two cycles is its
full rate. A READ takes both read credits of its line when it is dispatched,
in cycle 1, and beat 1 leaves in cycle 13. If the mesh stop returns each
credit r cycles after the beat it received, the credit of beat 1 is high on
``rd_credit`` in cycle 13 + r. The slice registers it at edge 14 + r and adds
it to the counter at edge 15 + r, so the pair can be spent again in cycle 15 +
r. The loop from one dispatch to the first dispatch that can reuse the same
credits is therefore L = 14 + r cycles. At one line every two cycles, the
lines dispatched in one loop hold 2 x ceil(L/2) credits, which is the number
the channel needs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Case
     - L
     - Credits needed
     - Rate with the credits granted
   * - r = 3
     - 17
     - 18
     - 2.0 cycles a line with 20, 2.125 with 16
   * - largest r that 20 credits cover
     - 20
     - 20
     - r up to 6

The mesh stop therefore grants 20 read credits, and the counters hold up to
31. With 16 credits the channel would carry eight lines in 17 cycles, a line
every 2.125 cycles. A mesh stop that returns a credit more than six cycles
after its beat lowers the read rate below a line every two cycles. The
testbench grants 20 and returns each credit three cycles after its beat.

6.4 Other rates
---------------

FILL, full-mask SNOOP and EVICT take two victim credits at dispatch. The top
gives them back at t10 when the bank reports that no victim leaves, which
closes a loop of about 11 cycles. When a victim leaves, the mesh stop returns
them after the victim beats, in a loop of about 17 cycles at r = 3. With the
four victim credits that the mesh stop grants, these operations dispatch at
most two per loop, about one every 5.5 cycles without victims and one every
8.5 cycles when each of them evicts a dirty line. The fill and write buffers
hold two lines each, and a line's buffers are freed when its operation reads
them at t10 and t11. Each channel passes one register stage at the slice's
input before its beat is written into a slot, so that the slots' clock gates
take their enables from flip-flops. The stage adds one cycle to each of these
loops. With a mesh stop that answers a credit at once, each of these
channels carries about one line every 7.5 cycles. These rates are estimates,
and no target is set for them.

6.5 SRAM stages
---------------

The SRAMs have a clock-to-output delay of 218 ps and a setup time of 50 ps in
their typical-only views, and they take a 10% derate. The tag stage (t3 to
t4) carries about 240 ps of SRAM, the parity check of eight entries, eight
25-bit compares, the way-disable mask and the way encoders. The syndrome stage
(t5 to t6) carries the same SRAM delay and an XOR tree of 29 inputs. Each has
about 600 ps left for logic and wire after the uncertainty and register
overheads. These figures are estimates, since they rest on the typical-only
views. In the placed bank with ideal clocks (B2), the SRAM read data into the
syndrome registers and the write data into the SRAM inputs are the worst
paths, each with a few picoseconds of slack.

6.6 Spine stages
----------------

Every flight between the spine base and a bank passes one register stage, in
both directions. The stage is uniform in latency, one edge each way, but not
in place. Rows 2 and 3 take their stage registers at mid-spine, between rows
1 and 2. Rows 0 and 1 take theirs at the spine base. The registered lines
are listed below. They are ordinary flops on the top's own scan chains,
clocked from the trunk beside the place where they stand. The valid bits of
the request and the write bus and the injection arms are cleared by the core
reset, and the other stage registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Lines
     - Contents
     - Flops per stage
   * - request
     - op, full mask, set, tag, a valid for each bank of the rows
     - 35 + 4
   * - write bus
     - data, poison, last, a valid for each bank of the rows
     - 259 + 4
   * - configuration
     - way disables of each bank, injection arm of each bank, injection tag,
       double, word, bit0 and bit1
     - 32 + 4 + 19
   * - bank reset
     - the bank reset register's output
     - 1
   * - return
     - the OR of the rows' buses: read data, poison, hit, victim, no way and
       victim tag
     - 286
   * - total
     -
     - 644

The outbound lines leave the dispatch register, the merge register, the
control registers and the bank reset register once and feed both stages, so
the mid-spine stage's inputs pass the base stage without a register. The
return chain of rows 2 and 3 is registered at mid-spine, the chain of rows 0
and 1 at the spine base, and the two registered chains are ORed at the base
into the return register. The error events get no stage, because they reach
the south band with over 400 ps to spare from every row in the flat runs.
The banks' ready flags, which share the error events' port budget, get none
either. With fewer than eight banks the mid-spine stage carries only the
lines of the banks that exist.

The RTL was frozen before the first full pass of both levels (*Irvine-LLC
runs*, section 3), and the spine stages are a change made after that freeze.
Every spine flight into rows 2 and 3 missed setup at SS after routing: the
write data by 189.8 ps, the injection and way-disable lines by 134.7 ps, the
request by 131.0 ps and the return by 124.9 ps, in flat runs F2 and F3 and
routed tops T8 and T9. Routing added about 106 ps over the global-route
estimate on both routed tops. With the bank's input hold padding and the
clock imbalance between the spine base and the top row fixed at their cause,
a one-cycle flight of about 700 um on M7 would still keep well under 100 ps
at SS, less than that routing gap. The stage costs the two cycles that the
read hit latency had left under its limit, two cycles in each credit loop,
and 1,288 top flops.

7. Units and memories
=====================

7.1 Units
---------

The units are listed below with their first cell estimates and the standard
cells of each bank unit after the first synthesis (B1, ASAP7 at SS, LVT and
RVT, before port buffers, taps and timing repair). T1 recorded only the top's
total. Every module sits in a file of its own name.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 12 12

   * - Level
     - Modules
     - Function
     - Estimate
     - Synthesized
   * - bank
     - ``llc_bank_tag``
     - tag SRAM, parity, compares, PLRU (64 x 7 flops), way disables, tag
       write, sweep
     - 6,000
     - 3,997
   * - bank
     - ``llc_bank_data``, ``llc_bank_encoder``
     - write-beat capture, eight encoders, data and check SRAMs
     - 6,000
     - 3,563
   * - bank
     - ``llc_bank_read``, ``llc_bank_decoder``
     - eight decoders, correction, poison, beat output
     - 7,000
     - 6,638
   * - bank
     - ``llc_bank_ctrl``
     - operation sequencing, error events, injection
     - 2,000
     - 1,386
   * - bank
     - ``llc_bank``
     - tie cell and buffers of ``scan_out`` before the chains are stitched
     -
     - 17
   * - bank
     - total
     -
     - 21,000
     - 15,601
   * - top
     - ``llc_request_port``, ``llc_hazard_table``, ``llc_scheduler``
     - ordering, reservation, dispatch, response
     - 3,500
     -
   * - top
     - ``llc_fill_buffer``, ``llc_write_buffer``
     - two lines each, credits
     - 4,500
     -
   * - top
     - ``llc_merge_xbar``
     - byte merge of write or snoop data with bank or fill data
     - 3,000
     -
   * - top
     - ``llc_victim_encoder``, ``llc_memory_encoder``
     - memory code, poison marking, victim port
     - 2,000
     -
   * - top
     - ``llc_return_path``, ``llc_return_row``, ``llc_read_port``
     - return chain by bank row, return register, read port, read credits
     - 1,500
     -
   * - top
     - ``llc_spine_stage``
     - spine stage registers, one instance at the spine base and one at
       mid-spine (section 6.6)
     -
     -
   * - top
     - ``llc_csr``, ``llc_error_register``, ``llc_axi_port``,
       ``llc_clock_divider``, ``llc_reset_sync``
     - AXI4-Lite slave, registers, counters, error log and its event
       register, clocks and resets
     - 2,000
     -
   * - top
     - total
     -
     - 16,500
     - 14,971 (T1)

The bank's cell count grows through the flow as listed below. The 4,424 tap
cells are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Cells
     - Run
   * - synthesis
     - 15,601
     - B1
   * - placement with scan
     - 17,286
     - B2
   * - clock tree, hold repair
     - 21,191
     - B3
   * - global route, repair
     - 22,893
     - B4

After global route, 10,451 of the bank's cells are buffers and inverters.
T1 placed the top with 21,551 cells and 7,750 taps. It ran before the return
chain was split by row and the error-event register was added (section 8.6),
so the top's counts are measured again at its next run.

7.2 Memories
------------

Each bank holds the SRAMs below. Data group g (way[0] = g) is four 256x128
SRAMs, one per chunk, and one 256x64 SRAM for the check bytes. Together they
hold a line and its 64 check bits at address {set, way[2:1]}. Every SRAM sits
behind a wrapper (``llc_sram_256x128``, ``llc_sram_256x64``,
``llc_sram_64x256``). ``fakeram7_64x256`` ships no simulation model, so a
model of it is kept with the simulation sources.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 10 22

   * - Use
     - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - data
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - check bytes
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 1,404.5
   * - tags
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - total
     -
     -
     - 11
     - 14,196.4

The SRAMs take 14,196.4 um² of each bank against 2,160.7 um² of standard
cells after synthesis (B1). The bank has 2,461 flops, and the floorplan stage
swaps every one of them for its scan twin (B2).

8. Floorplan
============

8.1 Placement grid
------------------

A bank must land on the top's tracks both as placed (R0) and mirrored (MY).
Every level builds its tracks at half a pitch from its origin, so a mirrored
track falls on a track again when the outline is a whole number of pitches.
The bank width and the x origins of the banks are multiples of 1.728 um, the
least common multiple of the site width (0.054 um) and the vertical pitches
of M1 and M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um). M7 is included
because the top routes over the banks on M7, so every bank sees those tracks
at the same offsets. The bank height is a multiple of 8.64 um, the least
common multiple of the row height (0.27 um) and the horizontal pitches of M4
(0.048 um) and M6 (0.064 um), and the y origins of the banks are multiples of
0.192 um, so the bank pins on M4 and the supply straps on M6 stay on track.

8.2 Bank outline
----------------

The bank is sized so that its synthesized cells and its SRAMs fill 54% of the
core. The height is set by the SRAMs. Each data column stacks two 84 um
SRAMs, one of each group, with a strip of 12.9 um between them, and one
0.27 um row at each end lies outside the core, which makes exactly
21 x 8.64 um. The width
follows from the area and is rounded to the nearest multiple of 1.728 um. The
derivation is given in *Integration notes*, section 2.1, and its figures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Standard-cell area after synthesis (B1)
     - 2,160.7 um²
   * - SRAM area
     - 14,196.4 um²
   * - Core area at 54%
     - 30,290.9 um²
   * - Height, 2 x 84 + 12.9 + 2 x 0.27 = 21 x 8.64
     - 181.440 um
   * - Core height, one row less at each end
     - 180.900 um
   * - Width, 30,290.9 / 180.9 = 167.45, nearest 97 x 1.728
     - 167.616 um
   * - Core area, 167.616 x 180.9
     - 30,321.7 um²
   * - Starting utilization (B1)
     - 53.9%
   * - Starting utilization with the scan flops counted (B2)
     - 54.5%

The first estimate of the cell area was about 3,000 um², which gave a bank of
176.256 x 181.440 um. The bank has no power ring, and its pins lie on its
outline. Placement (B2) adds port buffers, repair buffers and the tap cells,
and after the clock tree and global route (B4) the cells, taps and SRAMs fill
57.2% of the core. The outline joins the locked limits at RTL freeze.

8.3 Bank arrangement
--------------------

The bank's port edge is its west edge in R0. Every SRAM stands in R0 or MY
with its pin edge facing logic, because its pins are all on one M4 edge and
are blocked by a neighbour's back. SRAM origins lie on a 0.432 um grid in x
(site and M5 pitch) and on the M4 pitch in y, so every SRAM pin lies on an M4
track. The spans of the placed bank are listed below from the port edge
eastward.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Span
     - Width (um)
     - Contents
   * - Port logic
     - 34.128
     - port registers, output register, tag logic, control
   * - Tag and check column
     - 33.250
     - tag SRAM in the middle, check SRAM of group 0 to the north and of
       group 1 to the south at the column's east side, pins facing west
   * - Gap
     - 1.310
     - backs of the column and of pair A, no cells
   * - Pair A
     - 48.688
     - chunk 0 SRAM (MY), 15.248 um channel, chunk 1 SRAM (R0)
   * - Gap
     - 1.424
     - backs of pairs A and B, no cells
   * - Pair B
     - 48.688
     - chunk 2 SRAM (MY), 15.248 um channel, chunk 3 SRAM (R0)
   * - Edge margin
     - 0.128
     - back of the chunk 3 SRAM to the east edge
   * - Total
     - 167.616
     -

Each pair is one beat, and its channel holds that beat's write capture, four
encoders and four decoders. The channel is 15.12 um rounded up to the grid,
which keeps every row segment in it long enough for a tap cell. Group 0 takes
the north 84 um of the pair columns and group 1 the south 84 um, which leaves
a strip of 12.864 um between the placed SRAMs for cells and east-west wires.
The tag SRAM sits at the middle of the column, next to the request pins and
the clock pin at the middle of the port edge. Above and below it, the
column's west half beside the check SRAMs also holds port logic.

The SRAMs block M1 to M4 and M5 runs north-south, so only M6 carries the
traffic between the pair channels and the port logic across them. The two
pairs of a group share one write bus, from which each captures its own beat,
and one read path on which pair B's beat follows pair A's. About 600 wires
cross each group's 84 um, against 1,312 M6 tracks before straps. The strip
between the groups adds tracks on M2 to M6. Global route of the bank (B4)
left no overflow, with M6 at 22.2% and M3, the busiest layer, at 37.7%.

8.4 Die outline
---------------

The die is a band along the whole south edge, a spine rising from the band's
centre and four banks on each side of the spine. Bank b stands in row b/2
(rounded down) from the south, even banks in the west column and odd banks
in the east, so banks 6 and 7 are the farthest. Each row holds the two banks
that one stage of the return chain ORs together (section 8.6). A
column-major order, with banks 0 to 3 in the west, left 6,119 global-route
overflows in the spine. With fewer banks the rows fill in the same order,
so with seven banks bank 6 stands alone in row 3. The east column is placed
R0 with its port edge facing west, and the west column is placed MY, so its
port edge faces east and keeps the pin order along the edge.

The main sizes are derived below from the bank outline of section 8.2 (T1).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Band height, 156 x 0.192
     - 29.952 um
   * - Four bank rows, 4 x 181.44
     - 725.760 um
   * - Three channels between rows, 3 x 1.92
     - 5.760 um
   * - Die height, 761.472 rounded up to 2,821 rows
     - 761.670 um
   * - Two bank columns, 2 x 167.616
     - 335.232 um
   * - Spine before rounding
     - 40.000 um
   * - Die width, 375.232 rounded up to 6,949 sites
     - 375.246 um
   * - Spine as built, 375.246 - 335.232
     - 40.014 um
   * - Die area
     - 285,814 um² (0.286 mm²)

The bank rows start at y = 29.952, 213.312, 396.672 and 580.032 um, all on
the 0.192 um grid, and the top row ends 0.198 um below the north edge. The
west banks stand at x = 0 and the east banks at x = 207.630 um. That origin
is a whole number of sites but not a multiple of 1.728 um, so the east
column departs from the rule of section 8.1. Its pins stay on track, because
they lie on M4, whose tracks depend only on the y origin, but its vertical
tracks are offset from the top's. A spine of 39.744 um (23 x 1.728) would
meet both grids. This departure is open.

The band height is a whole number of M4 and M6 pitches but not of rows, and
the band's rows stop 1.08 um short of the banks and of the south-edge pins.
The band gives 624 M4 and 468 M6 tracks along its length. Each half of the
band carries about 550 horizontal wires (half of the return fan-out and of
the write bus, the scan wires to its end of the edge, and the request or
AXI4-Lite wires), about half of those tracks. The 1.92 um channels
between bank rows (10 x 0.192 um) keep the boundary shapes of neighbouring
banks apart, hold no rows and are well within the 10 um limit for channels.
The spine is top-level placement area, not a channel, and its width is set
by its wires (section 8.6). The global-route estimate of T1 left 21
overflows over the whole die, 17 on M4 and 4 on M6.

8.5 Pins
--------

Every slice port is on the south edge, in the mesh stop's byte-lane order.
The data field is 32 byte lanes from west to east. Lane b holds fill byte b,
write byte b with ``wr_mask[b]``, read byte b, and victim byte b with
``vic_check[b]``, which is bit b mod 8 of the check byte of word b div 8.
Poison, headers and credits of each channel follow the lanes. The request
port lies west of the lanes, the clock pin at the centre of the edge below
the spine, and AXI4-Lite, resets and test ports east of the lanes. The scan
data pins take the two ends, with the chains of the even banks (west column)
at the west end. The integration notes give the exact order. Each bank's
ports face the spine in the same byte-lane order, so lane b holds write-bus
byte b and return-bus byte b.

The pin groups of the south edge are counted below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Pins
     - Place
   * - ``scan_in``, ``scan_out``
     - 312
     - both ends
   * - request port
     - 53
     - west
   * - 32 byte lanes of 34 pins
     - 1,088
     - centre
   * - poison, headers and credits of the four channels
     - 70
     - east of the lanes
   * - AXI4-Lite with ``axi_irq`` and ``clk_axi_phase``
     - 108
     - east
   * - ``clk``, ``rst_n``, ``rst_axi_n``, ``test_mode``, ``scan_en``
     - 5
     - centre and east
   * - total
     - 1,636
     -

The bank's pin groups are counted below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Pins
   * - write bus (``wr_valid``, ``wr_last``, ``wr_data``, ``wr_poison``)
     - 260
   * - return bus (``rd_data``, ``rd_poison``, ``rd_hit``, ``rd_victim``,
       ``rd_noway``, ``rd_tag``)
     - 286
   * - request and ``req_ready``
     - 37
   * - way disables and injection (``cfg_``)
     - 28
   * - error events (``err_``)
     - 34
   * - ``scan_in``, ``scan_out``
     - 32
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - total
     - 681

Both edges are compared with the tracks of their pin layer below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 12 14 16

   * - Edge
     - Length (um)
     - Pin layer tracks
     - Pins
     - Pins per track
     - Pin spacing (um)
   * - slice south edge
     - 375.246
     - M5, 7,817
     - 1,636
     - 0.21
     - 0.247 west, 0.210 east
   * - bank port edge
     - 181.440
     - M4, 3,780
     - 681
     - 0.18
     - 0.261

The south edge holds 753 pins in its west half and 882 in its east half, with
the top's 28 chains shared equally between the two ends, so its pins are 4.4
to 5.1 M5 tracks apart. The bank's pins are 5.4 M4 tracks
apart. Each edge keeps its pins on one layer and leaves the layers above for
the wires that leave them.

8.6 Spine
---------

The spine holds the scheduler and hazard table at its base, the base stage
beside them, the mid-spine stage between rows 1 and 2, the request and write
buses going up, the return chains and the error events coming down, the
clock trunk, and the scan and reset wiring.

The stages are the two instances of ``llc_spine_stage`` in the top,
``u_stage_base`` for rows 0 and 1 and ``u_stage_mid`` for rows 2 and 3, and
the floorplan places each by its instance name. Bank b stands in row b/2
(section 8.4), so the base stage serves banks 0 to 3 and the mid-spine stage
banks 4 to 7. The mid-spine stage stands about 366 um above the spine base,
so its flight to the top row is about as long as the flight from the base to
row 1.

The return path is two OR chains. A bank's output register is zero outside
its reserved slots, and each bank row ORs its two banks into the bus coming
down. Rows 3 and 2 form the upper chain, which ends in the mid-spine stage's
return register. Rows 1 and 0 form the lower chain, which ends in the base
stage's return register. The return register at the base takes the OR of the
two. Each row is one instance of ``llc_return_row``, so that its gates are
placed at that row of the spine, where they also serve as the chain's
repeaters. The error events do not ride on the chains. Each bank's 34
``err_`` wires run down the spine to ``llc_error_register`` at the base,
which registers them before the control registers take them, so the
counters and the error log see an event one cycle later than the bank
reports it.

The wires of the spine are counted below at two places: at its foot, where
it meets the band below the base stage, and in the lower spine just above
the base stage. Below the base stage every bus runs once. Above it, the
lines for rows 0 and 1 leave the base stage registered while the same lines
for rows 2 and 3 run on to the mid-spine stage, and the registered upper
return chain comes down beside the lower chain, so every staged bus runs
twice between the base stage and row 1. No bus runs up and back down. Each
count takes the error and scan wires of every bank, as at the foot.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Wires
     - Foot
     - Lower spine
   * - request bus (35 common, a valid per bank)
     - 43
     - 2 x 39 = 78
   * - write bus (259 common with last, a valid per bank)
     - 267
     - 2 x 263 = 526
   * - return chain
     - 286
     - 2 x 286 = 572
   * - error events, 34 per bank
     - 272
     - 272
   * - way disables, 8 per bank
     - 64
     - 64
   * - injection (an arm per bank, 19 common)
     - 27
     - 8 + 2 x 19 = 46
   * - bank ready (one per bank), bank reset, ``test_mode``, ``scan_en``,
       clock trunk
     - 12
     - 13
   * - scan chains in and out, 32 per bank
     - 256
     - 256
   * - total
     - 1,227
     - 1,827

The spine of 40.014 um offers 1,111 M3, 833 M5 and 625 M7 tracks, 2,569 in
all. At the foot the wires use 48% of them and 84% of M5 and M7 alone. In the
lower spine they use 71% of all tracks, which is more than the 1,458 tracks
of M5 and M7 hold, so about 370 of them must use M3 over the scheduler, the
hazard table and the base stage. This is the spine's most crowded place, and
the top's global route must show it without overflow. Eight separate return
buses would need 8 x 286 wires plus the other 941, about 3,230, which is
more than the spine has.

Measured on T12's placed and repaired top (``runs/llc_slice_t12.rst``),
1,793 nets cross the spine just above the base stage and 1,619 at the
middle of row 1, in line with the count above. The global route holds back
a quarter of M2 and M3 for the detailed router's pin access, 0.15 of M5 and
0.10 of M6, and none of M4 and M7: the bank's pins are on M4, with one M4
track a pin within the pins' depth, and M7 has no cell pins to reach. That
leaves about 31 vertical tracks a 0.57 um gcell across the spine; with M7
also reserved, the rows above the base stage stayed one to three tracks a
gcell short on T22 (``runs/llc_slice_t23.rst``). From the global route on
the clock nets between buffers may take M4 to M7, since the register
tree's upper levels overflowed M6, their only horizontal layer before, in
the band. Two placement rules keep the crossings at that count:

- the return path's 286 OR gates that merge the base stage's staged chain
  with the one from mid-spine stand in the base stage's box, so that the
  staged chain does not climb out of the box and the merged chain come back
  down through it (572 crossings on T11);
- the clock trunk alone carries a non-default rule; the branches to the
  top's own register trees, which end in the band and in the stage boxes,
  stay on the plain rule.

8.7 Layers
----------

The partitions route on M1 to M6. The top routes signals on M1 to M7, and
over the banks on M7 only. M8 and M9 carry power. The bank's signal pins are
on M4 of its port edge and its supply pins are its M6 straps. The slice pins
are on M5 of the south edge.

8.8 Layout pictures
-------------------

The pictures in ``doc/images`` are drawn from the databases by
``flow/llc_bank/picture.tcl``, ``flow/llc_slice/image.tcl`` and
``flow/llc_slice/image.py`` (make targets ``llc_bank-picture``,
``llc_bank-picture-routed``, ``llc_slice-image``,
``llc_slice-picture-routed`` and ``llc_slice-picture-readme``):

- ``llc_slice.png``, at the head of the README: the routed slice with its
  eight banks (T19, staged RTL, 6_final) and the routed bank beside it
  (B14, 6_final);
- ``llc_slice_placed.png``: the placed slice with the bank slots, the spine,
  the south band, the stage registers and the pins by channel (T11);
- ``llc_bank_placed.png``: the bank after its clock tree, SRAMs with their
  names and pin edges, cell density and port pins by group (B8, 4_cts);
- ``llc_bank_routed.png``: the signed-off bank of the staged RTL (B14,
  6_final);
- ``llc_slice_routed.png``: the routed top of the staged RTL on B14's final
  views (T19, 6_final), with the stage boxes and cell density.

9. Power
========

The bank's grid is the M1 and M2 rails with M5 and M6 straps, and the bank's
supply pins are its M6 straps. The SRAM rings on M4 are joined by M5 straps
over each macro. The top's grid adds M7 landing straps, an M8 and M9 mesh and
connections down to each bank's M6. The slice is fed from a flip-chip bump
array on a 25 um grid with VDD and VSS alternating, so each rail has a bump
every 50 um. Over the die that gives 120 VDD and 105 VSS bumps, and about 12
of each over a bank. The bumps are given to sign-off as power sources.

The static IR limit is 3% on each rail. A bank cell is fed through the top's
grid to the bank's pins and then through the bank's own grid, and the two
drops add along that path. The limit is therefore divided between the
levels as below. The drop of the top's grid is given in section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Path
   * - bank
     - 1% (7 mV)
     - from the bank's M6 supply pins to its cells and SRAMs
   * - top
     - 2% (14 mV)
     - from the bumps to the bank pins and the top's own cells
   * - both
     - 3% (21 mV)
     - from the bumps to any cell

The millivolt figures are at the typical 0.70 V supply. The SRAM powers taken
for the IR analysis are estimates from the typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power each
     - Per bank
     - Slice
   * - ``fakeram_256x128``
     - 2.0 mW
     - 16.0 mW
     - 128.0 mW
   * - ``fakeram7_64x256``
     - 2.0 mW
     - 2.0 mW
     - 16.0 mW
   * - ``fakeram_256x64``
     - 1.2 mW
     - 2.4 mW
     - 19.2 mW
   * - total
     -
     - 20.4 mW
     - 163.2 mW

The cells' power comes from the workload run of the testbench on the final
netlist, and it is not yet measured.

9.1 Top grid
------------

The top's grid carries the whole slice current from the bumps to the bank
pins and the top's own cells. Each bank draws 57.0 mW, the figure of its own
sign-off run (B5), and the top's cells 13.6 mW (T8), so the slice draws
470 mW, or 671 mA on each rail at 0.70 V. A bank draws 81.4 mA, about
2.7 uA a square micron of its outline. The 120 VDD bumps carry 5.6 mA each
and the 105 VSS bumps 6.4 mA.

The drop has three parts: the spreading of each bump's current into the
mesh, the mesh between the bumps, and the landing from the mesh to the
bank's M6 straps. The first grid (T8, T9) had one 1.6 um M9 strap under
each bump column and one 1.6 um M8 strap of each rail every 25 um, and with
the banks at their power it dropped 2.99% on VDD and 4.09% on VSS. The
sizes below take the three parts in turn.

- M9 runs under the bump columns, which alternate between the rails every
  25 um. Each column has four straps of its own rail, 4 um apart, so that
  the pad (about 16 um across) lands on all four. The grid generator drops
  a strap that comes closer than 4 um to another of its net, so four is the
  most that one pad covers.
- M8 is a fine mesh of both rails, one strap of each every 6.08 um, 1.12 um
  apart, above the 1.0 um spacing of wide M8 wires. M8 and M9 carry no
  signals, so the mesh takes 63% of M8.
- M8 and M9 straps are 1.92 um wide, one 0.08 um track under the deck's
  2 um limit on their width.
- M7 lands on the banks' M6 straps, which repeat every 10.8 um for each
  rail. Over the banks M7 has a strap of each rail every 5.4 um, so that no
  point of a bank strap is more than 2.7 um from a via of its rail. In the
  spine and the band M7 keeps one strap of each rail every 10.8 um, and its
  other tracks, for the buses and the clock trunk.
- The bumps stay on a 25 um grid with the rails alternating, which gives
  each rail a bump every 50 um in both directions.

The sheet resistance of a layer for one rail is its own sheet resistance
times the strap pitch over the strap width. M7 has 0.40 ohm a square (the
kit's 12.5 ohm/um at 0.032 um). The kit's table stops at M7, and M8 and M9
are taken at the same 0.40 ohm a square. With that figure the analysis
gives 2.99% and 4.14% on the first grid, against the 2.99% and 4.09% that
sign-off found on T9. The layers are compared below for one rail.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 16 14 14

   * - Layer
     - Direction
     - Straps of one rail
     - Share of layer
     - First grid
     - Now
   * - M9
     - vertical
     - four of 1.92 um every 50 um
     - 31%
     - 12.5 ohm
     - 2.6 ohm
   * - M8
     - horizontal
     - 1.92 um every 6.08 um
     - 63%
     - 6.25 ohm
     - 1.27 ohm
   * - M7 over the banks
     - vertical
     - 0.544 um every 5.4 um
     - 20%
     - 7.9 ohm
     - 4.0 ohm
   * - M7 in the spine and band
     - vertical
     - 0.544 um every 10.8 um
     - 10%
     - 7.9 ohm
     - 7.9 ohm

Every crossing of two straps of one net on adjacent layers has a via
array, as listed below. The V6 and V8 cut pitches are wider than the kit's
default arrays, which break the deck's cut spacing.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Via
     - Crossing
     - Cuts
     - Resistance of one array
   * - V8
     - M9 and M8, 1.92 x 1.92 um
     - 17 x 17 at 0.114 um
     - 0.022 ohm
   * - V7
     - M8 and M7, 1.92 x 0.544 um
     - 25 x 7 at 0.078 um
     - 0.047 ohm
   * - V6
     - M7 and a bank's M6 strap, 0.544 x 0.288 um
     - 4 x 7 at 0.078 um
     - 0.29 ohm

The drop measured at each step is listed below, with the bumps' feed
points as sources and each bank at 57.0 mW. The analysis takes a bank's
supply as one node joined to its M6 pin straps, so the worst point is at
the bank pins. The steps ran on the floorplan of run T10, whose bank views
are provisional, so the figures are estimates. The last line adds the top's
cells at 13.6 mW, spread over the placed cells by area.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - first grid, banks only
     - 2.99%
     - 4.14%
     - bank 3 pins (VSS)
   * - M8 mesh and M9 groups, banks only
     - 1.54%
     - 1.27%
     - bank 6 pins (VDD)
   * - with the landing over the banks, banks only
     - 0.88%
     - not run
     - bank 7 pins (VDD)
   * - the same with the top's cells, placed (T10)
     - 0.88%
     - 0.96%
     - bank 2 pins (VSS)

Both rails stay under half of the top's 2% share. The top's own cells see
at most 2.2 mV on VDD and 2.8 mV on VSS. Sign-off has not yet measured the
grid.

10. Clock
=========

The clock enters at the centre of the south edge. The top's tree is a trunk up
the spine with a tap at each bank row, and each tap drives the clock pins of
the row's two banks, which sit at the middle of their port edges. The band
is fed from the base of the trunk. Each bank's own tree is built once, and
the top balances its taps to the bank's measured insertion delay. The
divider's clock gate sits at the base of the trunk, so ``clk_axi`` starts
where the band's tree does.

The bank's tree is built from its structure. The 913 port registers, found
from the timing graph as every register on a path from an input or to an
output port, are balanced as one group. The write-capture clock gates and the
SRAM clock pins stand on matched levels, since each SRAM writes from its
beat's capture registers, and a tree buffer whose loads lie beyond an SRAM
is moved to the middle of its loads. The branches are then aimed top-down at
the latency that 85% of the registers reach, the early ones behind a BUFx12
and the late ones a level higher. Registers behind input ports aim 12 ps
early, so that the clock covers their hold. The bank's insertion delay after
its tree (B8) is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Corner
     - Register mean
     - Register and SRAM range
     - SRAM mean
   * - SS
     - 416.8 ps
     - 395.1 to 439.0 ps
     - 409.0 ps
   * - TT
     - 305.2 ps
     - 279.4 to 323.4 ps
     - 303.9 ps
   * - FF
     - 243.7 ps
     - 214.3 to 259.4 ps
     - 245.9 ps

That balance holds on the placement estimate only. The global router
detours clock nets in the beat channels, which the capture and syndrome
logic and the SRAMs' pin connections fill, and on B8 the capture branches
came out up to 96 ps late. The tree is therefore balanced a second time on
the global route's parasitics, before any repair, at the latency that 97%
of the registers reach, and that global route is kept through repair to the
detailed route, since a route from scratch takes other detours (B9: spread
55.1 ps on the balanced route, 143.9 ps on a new one). B9's figures on its
global route after repair are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Corner
     - Register mean
     - Register and SRAM range
     - Port skew
   * - SS
     - 521.4 ps
     - 495.0 to 555.7 ps
     - 34.3 ps
   * - FF
     - 310.9 ps
     - 277.1 to 363.1 ps
     - 52.2 ps

The routed balance adds cell delay at SS to match branches whose excess is
wire, so it holds less well at FF, where a buffer is worth less and the wire
the same. It also put the added delay below the write-capture clock gates,
whose enables from the ports then had less time (``runs/llc_bank_b9.rst``):
on B12 each of those gates drove 258 registers spread 125 um up its beat
channel through a tree five levels deep, its clock pin came 371 ps ahead of
the register mean, and the enables from ``wr_valid`` and ``wr_last`` missed
setup by 147.5 ps at SS.

Since B13 every clock gate of more than 64 registers is split by place
before the tree is built: its registers are bisected along the longer side
of their box into parts of at most 64, and each part gets a copy of the gate
at its centre, on the same clock, enable and test enable. The write-capture
gates become six copies each, the syndrome gates eight and the tag result
gate two. The tree below each copy is one or two levels deep, so the
balance puts the delay its registers need ahead of the copy's clock pin.
On B13's global route the capture enables miss by 32 ps instead of 169 ps
and the worst setup slack is -48.9 ps (TNS -280 ps) against -168.9 ps
(TNS -5,107 ps) on B9's, with the port skew at 39.0 ps
(``runs/llc_bank_b13.rst``). The split lowers the insertion delay, from
521.4 to 456.3 ps at SS on the global route, so the top must be balanced
again on B13's views.

The bank's global route repairs setup, then hold, and since B14 setup once
more after the hold buffers' incremental route, with buffer removal off so
that the hold buffers stay. On B13 the hold buffers and their route took
setup from -1.1 to -48.9 ps: a BUFx2 hold buffer came to drive the 26 fF
wire from a write data input to its capture register. B14 ends its global
route at -22.7 ps (TNS -55.5 ps, against -279.9 ps), on three write-capture
gate copies' enables, and reads -6.3 ps on the extracted wires of its
detailed route (B13: -24.2 ps) (``runs/llc_bank_b14.rst``).

After its ECO round (repair on the extracted wires, then a reroute of the
touched nets only) the bank has a trim round of its own (``5_4_trim``),
timed on the ECO's extracted wires without moving anything first. Each
clock gate whose enable misses setup takes the flavour of the same gate
(same footprint, no wire change) whose worst slack over its enable and its
registers' data inputs is best, and each delay or hold cell on a path that
misses setup takes the fastest buffer that keeps the paths through it 12 ps
inside hold at FF. The ECO's hold repair sees no wire on the nets of the
cells it adds: on B14 it put an HB4xp67 halfway along a 51 um write data
net, which routed took 230 ps at SS. With the three beat-1 capture gate
copies on ICGx1_L and four delay cells swapped, B14 reads setup +2.4 ps and
hold +6.8 ps by sign-off, and every sign-off check passes.

The top's trunk is a chain of BUFx24 up the spine, at most 250 um apart,
routed under a rule of its own (0.16 um wide on M6 and M7 at 0.096 um
spacing), so that the buses on M7 do not load it. A bank clock pin is five
buffers from the port. Each row's tap takes a weaker buffer where its bank
pins would arrive more than 4 ps ahead of the latest row. The tap nets
themselves, which cross the crowded bank pin area, stay on the plain rule,
and so do the branches to the top's own register trees, which end in the
band and the stage boxes (section 8.6).
On the placement estimate of T10 the bank pins of all four rows arrive
within 1.6 ps of each other at SS (259.0 to 260.6 ps). The top's own
registers are delayed to the bank pins' arrival plus the bank's insertion
delay from the final views.
On the routed top T14 the bank pins still agree within 9.8 ps at global
route (301.7 to 311.5 ps at SS), but the top's own registers, balanced on
the placement estimate, came out about 145 ps after the banks' registers
once routed: flat, 4,734 of the 6,608 top registers arrive between 975 and
1,000 ps at SS, the banks' between 798 and 886 ps (F4, skew 216.7 ps). Most
of that offset was one wire: the branch from the trunk to the register
tree's root ran 222 um on the plain rule without a repeater, 76 ps at global
route and 148 ps once routed (T14 extracted, ``runs/llc_slice_t14.rst``).

Since T15 the plain-rule branches to the register trees carry a repeater
every 75 um. The zones (the register tree, each row's group and the
divider's gate) are aimed 25 ps ahead of the banks' registers on the
placement estimate and brought to that aim again on the global route's
wires by delay buffers ahead of each zone's head, added only, since a
buffer removed after the global route stops the router. On T15's global
route the bank pins agree within 1.6 ps (255.2 to 256.8 ps), the register
tree's mean lies 25.1 ps after the banks' registers (726.7 against
701.6 ps) and the row groups 2 to 21 ps before them
(``runs/llc_slice_t15.rst``).

Since T17 the top repairs hold on the global route's wires, one mode and
corner a session (stage 5_2_hold: functional at SS and FF with the HB delay
cells freed and a 20 ps setup guard, functional at FF alone, shift at SS,
shift at FF, margins of 12, 8, 20 and 20 ps), and reads its constraints
only after the parasitics, so that the register the ports are timed from
(``at_mean_arrival``) is chosen on the routed estimate, as sign-off chooses
it on extracted wires. On the placement estimate the tree reads about half
its routed latency, so the derates' share of the ports' hold check is about
half too: T16, repaired there, missed FF hold on 884 endpoints once routed,
and by 84.1 ps in shift mode by sign-off. T17 misses on 22 endpoints at FF
(-10.3 ps) and 5 in shift mode (-8.1 ps) on its extracted wires. Those and
setup (-50.4 ps on 5 endpoints) are mended by the flavour ECO (5_4_swap),
which changes only threshold flavours, so no wire moves
(``runs/llc_slice_t17.rst``); the ECO with new cells could not be routed on
T16 or T17.

Since T27 a stage after the hold sessions (5_2_recover) gives back the setup
that their delay cells took, with SS and FF loaded in functional mode: each
hold-repair delay cell on a path under 20 ps of setup slack at SS is
replaced by the next smaller delay cell of its flavour, down to a BUFx2,
until the path reaches 20 ps; a replacement that takes any path through
the cell under 32 ps of hold slack (the functional session's 12 ps and the
20 ps that the shift sessions add on input paths, which this session cannot
time) is undone. The repair sizes a delay cell for the slack it sees and
cannot see the legalizer's moves that follow: on T26 it put HB4 cells on
fill_data inputs at -3.4 to +4.0 ps of FF hold, the moves among the
south-edge pins added about 35 ps more, and those paths ended the hold
sessions at +98 ps of FF hold and -41 ps of SS setup. On T27 the stage made
21 delay cells smaller and took SS setup on the global route from -43.9 to
+11.2 ps, FF hold staying at +11.7 ps and no shift-mode endpoint under
40 ps of FF hold moving by more than 1 ps (``runs/llc_slice_t27.rst``).

Since T18 the flow's timing sessions on routed estimates and extracted
wires (5_2_hold, 5_4_swap) read the sequential libraries through
``flow/common/timing_liberty.sh``, which drops the condition on the clock
gates' clock arc. With it the platform's libraries left every register
behind a clock gate unclocked in scan shift mode, where the gate's test
enable is a case constant and its enable is not: the AXI port's registers
on the divided clock, the write and fill buffers' slots and the merge
crossbar. Sign-off times them clocked, and so T17's shift-mode hold misses
on the AXI4-Lite inputs (-74.1 ps by sign-off) read as met in the flow.
Shift mode times the data inputs too, since a test cycle captures them, and
the AXI registers sit behind the divider's gate about 130 ps after the
register the shift-mode ports are timed from. T18 also repairs slew at SS
on the global route with a 45% margin before the hold sessions: the return
chain's row-to-row nets read 1.6 to 1.8 times their global-route estimate
once extracted, which the 20% margin of the design repair at 5_1 left over
the 320 ps limit on 14 pins (``runs/llc_slice_t18.rst``).

Since T19 the shift session at FF repairs with 12 ps instead of 20, and
every input, not only the AXI4-Lite inputs, gets 20 ps more in both shift
sessions. On T17 the shift-mode hold slack at FF moved from the global
route to sign-off's wires by -1 to -2 ps on average between registers and
by -21 to -26 ps from the inputs, whose reference register's clock moved
against the capturing registers'; T18's 20 ps put some 4,600 cells on
scan inputs that T17 had met unrepaired, and its detailed route did not
converge where they sat. T19 routes in 7 passes and signs off
(``runs/llc_slice_t19.rst``).

Since T19 a flat ECO (5_5_flat) follows the flavour ECO. The top is timed
against the bank's Liberty views, which put every port at the clock
arrival of the bank's mean register, while a copy's registers spread over
about 57 ps at SS and 47 ps at FF; flat timing of T19 with B14 (F8) missed
by 3.1 ps of setup and 4.3 ps of hold on paths the top's own timing read
at +49.7 and +6.7 ps. The ECO times the flavour ECO's netlist flat with
every copy's own netlist and SPEF and gives the top's cells another
threshold flavour where a path across a bank port misses: faster cells on
a failing setup path, slower cells, another flavour of the capturing
register or a faster flavour of the clock buffer that drives it on a
failing hold path, each kept only where the failing slack improves and the
other check keeps its floor; a last step at SS gives any cell the hold
step made slower that drives more than 300 ps the fastest flavour, since
the hold step loads FF alone (``flow/flat/eco.tcl``, ``runs/flat_f8.rst``).
With it T19 signs off again and F10 passes in every mode and corner.

Skew is held to 100 ps across both levels and measured flat by the
project's own script. About 60 ps of it is left to the spread of a bank's
registers and SRAMs at SS, and the rest to the top's registers against the
bank pins credited with the bank's insertion delay. The bank's port
registers must also stay within 47 ps of each other at every corner (the
``port_skew`` limit).

Clock gates are the ASAP7 ICG behind the wrapper ``llc_clock_gate``, with
its test enable on ``scan_en``.

11. Scan
========

Every flop but the four synchronizer flops is a scan flop. Chains hold at most
250 flops and never cross a partition boundary. The chains are counted below
from the first synthesis with the spine stages.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Level
     - Chains
     - Length
   * - each bank
     - 16
     - about 159 (2,537 flops)
   * - top
     - 28
     - about 236 (6,605 flops)
   * - slice
     - 16 x ``NUM_BANKS`` + 28
     - 156 at 8 banks

The top's chain count follows from its flop count. Its 6,605 flops need at
least 27 chains, which would leave 2% under the limit, so the top has 28
chains and keeps 5.6%. The count is the one local parameter ``TOP_CHAINS``
of the top's RTL. Before the spine stages the top had 5,267 flops on 24
chains of 219 to 220 (F2), and the bank 2,461 flops on chains of 153 to 154
(B2). The spine stages add 1,288 flops to the top, the scheduler's longer
operation pipeline 50 more, and the longer writer context 76 to each bank.

Each bank brings its chains to its own ``scan_`` ports, and the top wires
each of them straight to a slice port. Bank b owns chains 16b to 16b + 15,
and the last 28 are the top's. ``scan_out`` is tied low in the RTL, and the
flow swaps the flops for their scan twins at the floorplan and stitches the
chains by place after global placement. A load of 250 flops takes 2.5 us at
100 MHz.

12. Sign-off
============

The levels are ``llc_bank`` and ``llc_slice``, configured by
``signoff/llc_bank.toml`` and ``signoff/llc_slice.toml``, which include the
locked limits files of the same names. The locked limits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - Bank
     - Top
   * - planned cells (synthesis may reach 1.5 times)
     - 42,000
     - 33,000
   * - ``clk`` period, ``func``
     - 0.94 ns
     - 0.94 ns
   * - ``clk_axi`` period, ``func``
     -
     - 1.88 ns
   * - period in ``shift``
     - 10 ns
     - 10 ns
   * - uncertainty, hold and setup
     - 10 ps and 30 ps
     - 10 ps and 30 ps
   * - input budgets (``req_``, ``wr_``, ``fill_``)
     - set by the project
     - 330, 380 and 420 ps
   * - output budgets (``rd_``, ``vic_``)
     - set by the project
     - 470 and 510 ps
   * - ``axi_`` budgets
     -
     - half the ``clk_axi`` period
   * - other ports
     -
     - 330 ps in, 470 ps out, BUFx4 driver, 4 fF load
   * - port budgets in ``shift``
     -
     - 25% of the period
   * - longest ``set_max_delay``
     -
     - 0.94 ns
   * - static IR drop
     - 1%
     - 2%
   * - signal and supply layers
     - M6 and M6
     - M7 and M9
   * - SRAM power
     - 2.0, 2.0 and 1.2 mW
     - as the bank
   * - ``bench_read_hit_latency_cycles``
     -
     - at most 12
   * - ``bench_read_line_interval_cycles``
     -
     - at most 2.0

The planned cells in the limits are twice the first estimates of section 1.
Synthesis reached 15,601 cells in the bank and 14,971 in the top (B1, T1),
and with the spine stages it reaches 15,738 in the bank and 20,351 in the
top, both counted by Yosys after the flow's synthesis. Setup is
checked at SS (0.63 V, 100 C), hold at SS and FF, with extracted parasitics,
5% OCV and a 10% derate on the SRAMs.

The bank's port budgets are the project's own. They were set from the
floorplan and are listed below. They are revised once from flat timing with
extracted parasitics across both levels, and one set serves all eight
placements, near and far, plain and mirrored.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Time outside the bank
   * - ``req_`` inputs and ``rst_n``
     - 0.52 ns
   * - ``wr_`` and ``cfg_`` inputs
     - 0.53 ns
   * - ``rd_`` outputs
     - 0.50 ns
   * - ``err_`` outputs and ``req_ready``
     - 0.51 ns
   * - every port in ``shift``
     - 25% of the period

Each budget is the time spent outside the bank for the farthest placement,
whose port edge lies about 780 um up the spine from the spine base and about
790 um from the south band. An input takes the 75 ps clock-to-output delay
of the top register, 48 ps per 100 um of repeated M7 wire (375 to 380 ps),
30 ps for the last repeater and 40 ps of skew between the levels. A return
output takes the same wire, 15 ps for each of the four OR3 rows of the return
chain, 25 ps of setup and the skew. The ``err_`` outputs and ``req_ready``
are given the same terms, although they do not pass the chain. Each sum is
rounded up to a multiple of 10 ps. The derivation for each pin group is
given in *Integration notes*, section 2.2. The budgets were set before the
spine stages were added (section 6.6). The stages shorten every staged
flight to at most about 370 um from its stage register, so the budgets are
conservative for the ``req_``, ``wr_``, ``cfg_`` and ``rd_`` ports and are
left as they are until their revision from flat timing.

The first flat run of the staged RTL (F4, routed top T14 on the routed
bank B9) measured the outside delays that the top leaves the bank's ports.
The request and write inputs arrived 543 to 783 ps after the bank
registers' mean at SS and the earliest outputs were required up to 131 ps
before it at FF, which breaks the budgets in both directions. The top's
register tree, balanced on the placement estimate only, arrived about 145
ps after the banks' registers once routed, and every one of those figures
carries that offset. The budgets are therefore revised from the next flat
run, after the top's tree is balanced on routed wires, so that the offset
is not passed to the bank.

The revision run is F7, the first flat run of the staged top on the signed-off
bank (T17 with B14, all eight placements, extracted parasitics of both
levels), timed again for the revision with the same figures as its record
(setup -0.8 ps at SS, hold -5.0 ps at FF in func). ``make flat-budgets-revise``
sets the bank's own worst slack at each port (``flow/flat/bank_ports.tcl``,
B14's final database and SPEF, each mode and corner in a session of its own)
against the flat slack at that port in every placement. A budget B that the
bank meets with slack S_bank and flat timing with slack S_flat stands for an
outside delay of B + S_bank - S_flat for setup and B - S_bank + S_flat for
hold, in the partition's own SDC terms (its driving cell, its 4 fF load and
its reference register), since the paths inside the bank are the same in
both timings. The revised budget is the latest (or earliest) of these over
every bit of the group and every placement, with 10 ps of margin, rounded
outward to 10 ps. The generated tables are
``constraints/llc_bank_budgets_revised_func.tsv`` and ``_shift.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 12 44

   * - Group
     - Before (-max / -min, ps)
     - F7 latest / earliest (ps)
     - After (ps)
     - Reason
   * - ``req_`` inputs
     - 520 / 0
     - 468.2 / 61.0
     - 480 / 50
     - The spine stages shortened every flight (section 6.6): the bank
       gains 40 ps, and the earliest arrival is 61 ps after the registers'
       mean at FF.
   * - ``rst_n``
     - 520 / 0
     - 404.3 / 80.5
     - 420 / 70
     - As the ``req_`` inputs; the reset leaves the spine base register.
   * - ``wr_data``
     - 530 / 0
     - 649.1 / 25.5
     - 530 / 0, kept
     - The bits spread in opposite ways: bit 190 arrives late in bank 7
       (649.1 ps in these terms) but has 164.5 ps inside the bank, while the
       bank's slowest bit has 2.4 ps. One group budget that covers bit 190
       leaves the bank at -127.6 ps; flat timing meets the group with +14.0
       ps (F10). Left to budgets by bit.
   * - ``wr_valid``, ``wr_last``, ``wr_poison``
     - 530 / 0
     - 410.7 / 56.1
     - 430 / 40
     - The write controls leave the merge register near the spine; the bank
       gains 100 ps.
   * - ``cfg_`` inputs
     - 530 / 0
     - 491.8 / 75.6
     - 510 / 60
     - Set from the latest placement (bank 6); 20 ps gained.
   * - ``rd_`` outputs
     - 500 / 0
     - 614.0 / -49.2
     - 630 / -60
     - The top's return registers are clocked after the banks' mean: the
       earliest output of bank 0 must hold 49 ps past it (the flat hold
       of ``rd_data[13]`` was +2.0 ps on F10). B14 reads -25.2 ps of hold
       and +47.6 ps of setup on the revised budgets.
   * - ``err_`` outputs
     - 510 / 0
     - 432.1 / -104.5
     - 450 / -120
     - The error register is the top's latest-clocked register; the earliest
       event output (bank 2, SS) must hold 104.5 ps past the mean (flat
       hold +0.9 ps on F10). B14 reads -74.1 ps of hold and keeps 304.8 ps
       of setup, so the hold delay costs no setup. One figure serves every
       corner, and SS sets it; FF alone would ask for -62 ps.
   * - ``req_ready``
     - 510 / 0
     - 540.3 / -68.0
     - 560 / -80
     - As the ``err_`` outputs; B14 reads -9.7 ps of hold.

In shift mode the -max budgets stay at 25% of the period and only the -min
budgets are revised, to the same figures as in func for ``rd_`` (-60 ps),
``err_`` (-110 ps) and ``req_ready`` (-80 ps) and to 40 to 60 ps for the
inputs (``_shift.tsv``).

The revised budgets are in the partition's SDC of both modes and in its
sign-off configuration. The bank closes on them with two ECO rounds. The
repair round gives each output port under 20 ps of hold a delay cell ahead
of the port's output buffer, and the trim round gives a path that still
misses, and runs through no delay cell, the SL flavour of its slowest
cells. The top is closed against the budgets rather than against a copy's
own slack, because the bank's views carry each input's budget as its setup
and hold constraints (*Integration notes*, section 2.2). The top repairs
hold at the bank inputs only from the global route on, once its clock zones
stand at their final aim; at placement they stand 30 to 55 ps earlier, and
a repair there padded those paths with about a thousand buffers that the
route then had no room for. The flat report
fails on any port whose outside delay leaves its budget in any placement.
*Irvine-LLC runs* lists the runs on the revised budgets.

Synthesis maps to LVT and RVT cells only, and SLVT cells enter through timing
repair alone, because a bank synthesized with SLVT on offer came out with
40.6% SLVT cells against the limit of 35%. The SLVT share is 0.6% in the bank
after global route (B4) and 0.3% in the placed top (T1).

The project's own scripts measure the targets below, which the sign-off
command does not.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - bank starting utilization
     - 54%
   * - channels between banks
     - at most 10 um
   * - SLVT cells
     - at most 35% of cells
   * - clock skew across both levels
     - 100 ps
   * - scan chains
     - at most 250 flops, none across a partition boundary
   * - flat timing across both levels
     - setup and hold met in every placement

13. Risks
=========

The eight banks' read data meets in the spine's OR chain and fans out to the
byte lanes of the south edge, across the grouping of the other channels. The
spine and band are therefore bit-sliced in the pin order, and the return path
ends in registers placed in their lanes. Before the spine stages, the two
spine flights covered up to about 780 um for the farthest banks in one cycle,
and the first full pass missed setup on them after routing (section 6.6).
With the stages, the longest flight runs from the mid-spine stage to the top
row, or from the base stage to row 1, and the read hit latency is at its
limit of 12 cycles, so no further stage can be added without a change of
target. Their margin after routing is measured at the next top run. The
lower spine carries every staged bus twice (section 8.6), more than its M5
and M7 tracks hold.

The bank misses setup at SS by 78.5 ps (TNS -944.6 ps) and hold at FF by
8.1 ps after global route (B4). The main cause is the spread of its clock
tree on routed wires (section 10), which also takes more than the bank's
share of the skew across both levels.

The tag stage carries the SRAM, eight compares and the way encoders in one
cycle, and the syndrome stage the SRAM and a 29-input XOR tree. Both rest on
the SRAMs' typical-only views.

One set of bank constraints serves near, far, plain and mirrored contexts, so
the budgets take the worst context and flat timing checks all eight.

The rates of FILL, WRITE and SNOOP are set by the two-line buffers and the
four victim credits (section 6.4). No target covers them.
