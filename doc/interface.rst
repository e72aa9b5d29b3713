==============================
Irvine-LLC ports and registers
==============================

1. Slice ports
==============

The slice meets the mesh stop through a request port and four credit-based
data channels, and the system through an AXI4-Lite control port. Every port
is on the south edge. Every output comes from a register, and every input
other than the clock, the resets, ``scan_en`` and ``test_mode`` goes straight
to a register. The ports of ``llc_slice`` are listed below. ``NUM_BANKS`` is 8
unless stated, and ``SCAN_CHAINS`` is 16 x ``NUM_BANKS`` + 28 (156 at eight
banks).

.. list-table::
   :header-rows: 1
   :widths: 24 7 11 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 940 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``rst_axi_n``
     - in
     - 1
     - AXI4-Lite domain reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - chain inputs. Bank b owns chains 16b to 16b + 15, the last 28 are the
       top's.
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - chain outputs, tied low in the RTL and stitched by the flow. They
       are defined only in shift mode, where the tester samples them at
       10 ns. In functional mode their value is free and nothing may use it,
       so their timing is not checked there.
   * - ``clk_axi_phase``
     - out
     - 1
     - high in the core cycle that ends with a rising edge of ``clk_axi``
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request ready
   * - ``req_op``
     - in
     - 3
     - opcode (section 3)
   * - ``req_addr``
     - in
     - 40
     - line address: [5:0] slice number, [8:6] bank, [14:9] set, [39:15] tag
   * - ``req_id``
     - in
     - 8
     - request ID, returned on ``rd_id``
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_last``
     - in
     - 1
     - high on beat 1 of a line
   * - ``fill_data``
     - in
     - 256
     - fill beat, beat 0 holding bytes 0 to 31 of the line
   * - ``fill_poison``
     - in
     - 2
     - bit k is the poison of chunk 2 x beat + k
   * - ``fill_credit``
     - out
     - 1
     - one pulse for each fill beat buffer freed
   * - ``wr_valid``, ``wr_last``
     - in
     - 1, 1
     - as on the fill channel
   * - ``wr_data``
     - in
     - 256
     - write or snoop beat
   * - ``wr_mask``
     - in
     - 32
     - bit b enables byte b of the beat
   * - ``wr_poison``
     - in
     - 2
     - as ``fill_poison``
   * - ``wr_credit``
     - out
     - 1
     - one pulse for each write beat buffer freed
   * - ``rd_valid``
     - out
     - 1
     - response beat valid
   * - ``rd_last``
     - out
     - 1
     - high on the last beat of a response, so on every one-beat response
   * - ``rd_data``
     - out
     - 256
     - read data of a HIT, zero in one-beat responses
   * - ``rd_poison``
     - out
     - 2
     - chunk poison of the beat, zero in one-beat responses
   * - ``rd_id``
     - out
     - 8
     - ``req_id`` of the request
   * - ``rd_status``
     - out
     - 2
     - status code (section 3)
   * - ``rd_credit``
     - in
     - 1
     - one pulse for each read beat credit the mesh stop returns
   * - ``vic_valid``, ``vic_last``
     - out
     - 1, 1
     - victim beat valid, high on beat 1
   * - ``vic_data``
     - out
     - 256
     - corrected data of the evicted line
   * - ``vic_check``
     - out
     - 32
     - byte w is the memory-code check byte of word w of the beat, inverted
       when the word's chunk is poisoned
   * - ``vic_poison``
     - out
     - 2
     - chunk poison of the beat
   * - ``vic_addr``
     - out
     - 40
     - {victim tag, set, bank, slice number of the request that caused the
       eviction}, the same on both beats
   * - ``vic_credit``
     - in
     - 1
     - one pulse for each victim beat credit the mesh stop returns
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data, byte strobes honoured
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``axi_irq``
     - out
     - 1
     - interrupt, a level from a ``clk_axi`` register

2. Channels
===========

2.1 Requests
------------

The request port is a valid/ready port on ``clk``. A request is accepted at a
rising edge at which ``req_valid`` and ``req_ready`` are both high. Once the
mesh stop raises ``req_valid``, it must hold the request unchanged until it
is accepted. The slice accepts at most one request every two cycles.
``req_ready`` is low while the core domain is in reset or sweeping its tags,
and while the request at the head waits (*Irvine-LLC specification*, section
4.5).

2.2 Line data
-------------

A line moves in two beats of 256 bits, beat 0 holding bytes 0 to 31 and beat
1 bytes 32 to 63. Each beat carries the poison of its two 16-byte chunks, bit
k for chunk 2 x beat + k. The mesh stop sends a beat by holding ``*_valid``
high for one cycle, and ``*_last`` is high on beat 1 and low on beat 0. The
beats of one line are sent in order and the lines of one channel are not
interleaved, but idle cycles may fall anywhere.

The fill channel carries the line of every FILL. The write channel carries
the line of every WRITE and SNOOP, with a mask bit per byte. A full mask has
all 64 bits of the line set. Lines are matched to requests by order, not by
tag. The n-th line on the fill channel belongs to the n-th accepted request
that takes a fill line, and likewise on the write channel. A WRITE, SNOOP or
FILL to a missing bank also takes its line. READ, EVICT and reserved opcodes
take none.

A request waits at the head until both beats of its line are buffered. The
line may arrive before the request, with it or after it.

2.3 Responses
-------------

Every accepted request gets one response on the read channel, unless a core
reset intervenes. A READ that hits answers with two beats with status HIT in
two consecutive cycles, beat 0 first. Every other response is one beat with
``rd_last`` high and ``rd_data`` and ``rd_poison`` zero. ``rd_id`` and
``rd_status`` are the same on both beats of a HIT. The read channel has no
ready, so the mesh stop must take a beat in every cycle in which ``rd_valid``
is high.

An uncontended READ hit accepted in cycle 0 has beat 0 on the read channel in
cycle 12, in every bank. Every response leaves ten cycles after its operation
is dispatched (t10), so responses leave in the order in which the requests
were accepted. The interface promises that order only for requests to the same
line (bits [39:6]), and the testbench matches other responses by ``rd_id``.

2.4 Victims
-----------

A victim is a valid, dirty line that passes tag parity and is evicted by a
FILL or a full-mask SNOOP, or invalidated by EVICT. A full-mask SNOOP that
misses with no enabled way also sends its own line, with its data and poison
as received and the request address. A victim leaves in two beats in consecutive cycles, beat 0 in the same cycle
as the response of the operation that evicted it. ``vic_data`` is the
corrected data as the bank read it, and where a word is uncorrectable it is
the data as stored. ``vic_poison`` is the chunk poison that a READ would
report. ``vic_check`` holds the memory code of each word (*Irvine-LLC
specification*, section 5.1), inverted in both words of every poisoned
chunk. ``vic_addr`` is {victim tag, set, bank, ``req_addr[5:0]``} of the
evicting request. The victim channel has no ready.

2.5 Credits
-----------

Every data channel is flow-controlled by credits that count beats. A sender
spends one credit for each beat it sends, and the receiver returns one credit
for each beat buffer it frees, by a one-cycle pulse on the channel's credit
line. No side holds credits after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Channel
     - Granted by
     - Grants
   * - fill, write
     - slice
     - four pulses on each, one per cycle, when the tag sweep ends. Then one
       pulse per freed beat. The two beats of a line are freed by the
       operation that takes it, and their pulses leave no later than two
       cycles after its response.
   * - read
     - mesh stop
     - up to 20 after it first sees ``req_ready`` high after reset, then one
       pulse per beat taken
   * - victim
     - mesh stop
     - up to 4 after it first sees ``req_ready`` high after reset, then one
       pulse per beat taken

The slice's read and victim counters start at zero, hold up to 31 and
saturate, so more than 31 outstanding credits are lost. Credit pulses that
arrive while the core domain is in reset are ignored. The slice reserves
credits when it dispatches an operation (section 3) and waits at the head
until they exist, so it never sends a beat without a credit.

3. Opcodes and status codes
===========================

The opcodes are listed below with the line and the credits that each takes.
Their outcomes are given in *Irvine-LLC specification*, section 4.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - ``req_op``
     - Operation
     - Line
     - Read credits
     - Victim credits
   * - 0
     - READ
     - none
     - 2, one given back on a miss
     - 0
   * - 1
     - WRITE
     - write channel
     - 1
     - 0
   * - 2
     - SNOOP
     - write channel
     - 1
     - 2 with a full mask, else 0
   * - 3
     - FILL
     - fill channel
     - 1
     - 2
   * - 4
     - EVICT
     - none
     - 1
     - 2
   * - 5 to 7
     - reserved
     - none
     - 1
     - 0

Victim credits taken by an operation that sends no victim are given back by
the slice. A request whose bank field is ``NUM_BANKS`` or more, and a reserved
opcode, answer ERR. Such an ERR operation takes one read credit and no victim
credit, and it still takes the line of a WRITE, SNOOP or FILL.

The status codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``rd_status``
     - Name
     - Given for
   * - 0
     - DONE
     - WRITE and SNOOP hits, a full-mask SNOOP miss, a FILL that hits or
       allocates, every EVICT
   * - 1
     - HIT
     - a READ that hits (two beats)
   * - 2
     - MISS
     - a READ miss, a WRITE miss, a partial-mask SNOOP miss
   * - 3
     - ERR
     - a reserved opcode, a missing bank, a FILL that misses with no enabled
       way

4. Control registers
====================

4.1 AXI4-Lite port
------------------

The control port is an AXI4-Lite slave on ``clk_axi`` with 12-bit byte
addresses and 32-bit data. The master drives its inputs right after a rising
edge of ``clk_axi`` and samples the slave's outputs at rising edges of
``clk_axi``. ``clk_axi_phase`` tells it which ``clk`` edges those are. The
slave has one write and one read in progress at a time. It may accept AW and
W in either order and answers B after both. Address bits [1:0] are ignored.

An access to an address that is not in the map answers SLVERR, reads 0 and
changes nothing. Every other access answers OKAY. A write to a read-only
register or field is ignored. Reserved bits read 0. Write strobes are
honoured, so a byte whose strobe is low is not written and a W1C bit is
cleared only when its byte is strobed. A write to a WC register clears it whatever
its data and strobes.

A write changes its register within two ``clk`` cycles after the edge at
which both AW and W have been accepted, and before its B response is given. A
read returns the register as it stood when the read was performed, between
the AR handshake and the R response. A read whose AR is accepted after the B
response of a write therefore sees that write. For a read and a write in
progress at the same time, the order is free.

4.2 Register map
----------------

The access types are RO (read only), RW (read and write), W1C (write 1 to
clear) and WC (any write clears). Every register is in the core domain and is
reset by ``rst_n`` only. The map is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONFIG
     - RO
     - 0x00400708
     - [3:0] ``NUM_BANKS``, [11:8] ways - 1 (7), [23:16] sets (64)
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ready, the tag sweep is done
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] CE, [1] UE, [2] TAG, [3] REQ_ERR
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits as IRQ_STATUS
   * - 0x010
     - WAY_DISABLE0
     - RW
     - 0
     - byte b holds the way disables of bank b (banks 0 to 3)
   * - 0x014
     - WAY_DISABLE1
     - RW
     - 0
     - byte b holds the way disables of bank 4 + b
   * - 0x020
     - CE_COUNT
     - WC
     - 0
     - [15:0] corrected words
   * - 0x024
     - UE_COUNT
     - WC
     - 0
     - [15:0] uncorrectable words
   * - 0x028
     - TAG_COUNT
     - WC
     - 0
     - [15:0] ways that failed tag parity
   * - 0x02C
     - REQ_ERR_COUNT
     - WC
     - 0
     - [15:0] ERR responses
   * - 0x030
     - ERR_LOG0
     - RO, WC
     - 0
     - the logged error (below)
   * - 0x034
     - ERR_LOG1
     - RO
     - 0
     - [7:0] syndrome of the logged word, 0 for TAG
   * - 0x040
     - INJECT
     - RW
     - 0
     - error injection (below)

CONFIG reads 0x00400708 with eight banks and 0x00400706 with six. STATUS.ready
reads 1 whenever the port answers, because the port accepts nothing before
the sweep ends. Bit w of a way-disable byte disables way w of its bank, and
the bytes of missing banks read 0 and ignore writes. Every counter saturates
at 0xFFFF.

The fields of ERR_LOG0 are listed below. A write to ERR_LOG0 clears both log
registers.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - an error has been logged since the last clear
   * - [1]
     - overflow
     - another error was found after the logged one
   * - [3:2]
     - type
     - 0 CE, 1 UE, 2 TAG
   * - [6:4]
     - bank
     - bank of the error
   * - [12:7]
     - set
     - set of the error
   * - [15:13]
     - way
     - way read (CE, UE) or the lowest way that failed parity (TAG)
   * - [18:16]
     - word
     - word 0 to 7 of the line (CE, UE), 0 for TAG

The fields of INJECT are listed below. ``arm`` is cleared by the hardware when
the injection has been applied (section 5.2).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - arm
     - 1 arms the injection
   * - [1]
     - tag
     - 1 flips the parity of a tag entry instead of data bits
   * - [2]
     - double
     - 1 flips bit1 as well as bit0
   * - [6:4]
     - bank
     - target bank
   * - [10:8]
     - word
     - target word 0 to 7 of the line
   * - [22:16]
     - bit0
     - first bit of the stored 72-bit word
   * - [30:24]
     - bit1
     - second bit of the stored 72-bit word

When a clearing write and an event fall in the same core cycle, the clear
acts first. The event then sets its IRQ_STATUS bit, counts from zero, or
becomes the logged error.

5. Error reporting and injection
================================

5.1 Errors found
----------------

The bank decodes every word of each line that it sends down the return bus.
These are the lines of READ, WRITE and SNOOP hits, whatever the mask, and the
dirty victims of FILL, full-mask SNOOP and EVICT. The bank decodes no other
line, so a clean victim, a FILL hit and a miss are never checked. Every
lookup, that is every operation but ERR, checks the parity of all eight tag
entries of its set. A poisoned chunk whose words decode clean counts nothing.

The events are counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 30 20 25

   * - Event
     - Counter
     - IRQ_STATUS bit
     - Log type
   * - corrected word
     - CE_COUNT + 1
     - CE
     - 0
   * - uncorrectable word
     - UE_COUNT + 1
     - UE
     - 1
   * - way failing tag parity
     - TAG_COUNT + 1
     - TAG
     - 2
   * - ERR response
     - REQ_ERR_COUNT + 1
     - REQ_ERR
     - not logged

A READ writes nothing back, so a stored error is found and counted again at
every read until the line is written. A failing tag entry is counted at every
lookup until the set's tag word is written.

The log holds the first error after it was last cleared. Errors are taken in
the order in which their operations were accepted. Within one operation the
tag error comes first, then the words in order 0 to 7. Every later error sets
overflow, including a second error of the same operation. To keep this order,
each bank reports an operation's log record only in the operation's own
return slots, a tag error and beat 0's words at t7 and beat 1's words at t8,
so two banks never report in the same cycle. The counters, the status bits
and the log reflect an operation's errors no later than four cycles after its
response has left.

5.2 Injection
-------------

The injection register makes every error case. Each arming is applied to one
line or one tag entry, and then ``arm`` is cleared. Unless INJECT is written
meanwhile, ``arm`` reads 0 no later than eight cycles after the response of
the operation that applied the injection. The bank that applied it ignores
its arm until the arm has been cleared, so a second write to the same bank
is never injected by the same arming.

With ``tag`` = 0, the bank flips bit0 of the stored 72-bit word ``word``, and
bit1 as well when ``double`` is set, in the next line that it writes. A line
is written by a WRITE or SNOOP hit and by a FILL or SNOOP allocation. The bits
are flipped after encoding and may be anywhere in the word, where bits 0 to 63
are data bits and bits 64 to 71 are check bits 0 to 7 (*Irvine-LLC
specification*, section 5.1). A bit number of 72 or more flips nothing, and
with ``double`` set and bit1 equal to bit0 the bit is flipped once. A later
read finds one flipped bit as CE and two as UE.

With ``tag`` = 1, the bank flips the parity bit of the entry that its next
tag-word write writes for the operation's own way, which is the hit,
allocated or invalidated way. ``word``, ``double`` and the bit fields are
then ignored. The next lookup of that set counts a TAG error for the way.

The testbench arms the injection while the target bank has no write in
flight, waits for the B response, and then sends the request to be injected,
which is then the next write of that bank. A ``bank`` field of ``NUM_BANKS``
or more is never applied, and ``arm`` stays set until a write clears it.

A write to INJECT while ``arm`` is set replaces the fields of the pending
injection. If the pending injection is applied in the few cycles around that
write, either or both may take effect, so the testbench arms a new injection
only after ``arm`` reads 0. A write of ``arm`` = 0 cancels a pending
injection, unless the injection is applied in the same few cycles.

6. Interrupt
============

``axi_irq`` is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit
is set. It comes from a ``clk_axi`` register and follows the core registers
within two ``clk_axi`` cycles, rising after an event and falling after the
W1C write that clears the last enabled bit, or after the enable is cleared.
It is low while the AXI4-Lite domain is in reset. A core reset clears
IRQ_STATUS and IRQ_ENABLE, so ``axi_irq`` falls within two ``clk_axi`` cycles
after the core registers are reset.

7. Resets
=========

Both resets are asserted asynchronously and reach the logic at a ``clk``
edge through a synchronizer and two flops (*Irvine-LLC specification*, section
3.2). The testbench holds each reset low for at least four ``clk`` cycles,
and holds both together at power-up. The timing seen at the ports is listed
below. Edge n is the n-th rising edge of ``clk`` after the reset input
changes, and a metastable first synchronizer stage can add one edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - ``rst_n`` falls
     - The top's registers are reset at edge 3 and the banks' at edge 6.
       Outputs may still change before edge 3.
   * - ``rst_n`` rises
     - The top leaves reset at edge 5 and the banks at edge 8. The banks
       then sweep their tags for 64 cycles. ``req_ready`` rises no later than
       80 cycles after ``rst_n`` rises, and the fill and write credits
       follow.
   * - ``rst_axi_n`` falls
     - The AXI4-Lite registers are reset at edge 3 or 4. From edge 3
       ``clk_axi_phase`` is high in every cycle, and from edge 4 ``clk_axi``
       rises at every ``clk`` edge.
   * - ``rst_axi_n`` rises
     - The AXI4-Lite domain leaves reset at edge 5 or 6, and ``clk_axi``
       returns to half rate. A transfer can be accepted from the next
       ``clk_axi`` edge.

7.1 Core reset alone
--------------------

A core reset abandons every operation in flight, and no response comes for
it. It discards the cache contents, so afterwards every tag is invalid and
every PLRU bit is 0. It clears the buffers, the credit counters and every
control register (way disables, injection, counters, log, interrupt status
and enable). The mesh stop is reset with it.

While the core domain is in reset, ``req_ready``, ``rd_valid``, ``vic_valid``,
``fill_credit`` and ``wr_credit`` are low and every input of the request and
data channels is ignored. The testbench ignores every output of these
channels from the cycle in which ``rst_n`` falls until ``req_ready`` rises.

The AXI4-Lite domain keeps running. Its readies are low from the first
``clk_axi`` edge after the core domain enters reset until the sweep ends. A
transaction accepted earlier completes with its response, but a write that
reaches the core registers while they are in reset is lost, and a read
performed then returns either the old value or the reset value.

The first request, accepted in the first cycle in which ``req_ready`` is high,
meets an empty cache with every way enabled. A READ answers MISS, and a FILL
allocates way 0. An AXI4-Lite access waiting during the sweep is accepted at
the first ``clk_axi`` edge after the sweep ends, and it sees the reset values
with STATUS.ready set.

7.2 AXI4-Lite reset alone
-------------------------

An AXI4-Lite reset clears the handshake state, the payload and response
registers, and the ``clk_axi`` copies of the interrupt and of the core reset
state. While the domain is in reset, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``axi_irq`` are low. The
master is reset with it.

The transaction in progress is abandoned and its B or R response is never
given. A write whose AW and W were both accepted before ``rst_axi_n`` fell
still takes effect, and one with only AW or only W accepted has none. The
control registers, counters, log and injection keep their values. Core
traffic continues, and errors found meanwhile are counted and logged as
usual.

An access presented in the first cycle after the reset ends is accepted at
the first ``clk_axi`` edge at which its ready is high, and it completes
normally. It reads the control registers as they stood before the reset.

8. Where requests meet
======================

Every accepted request takes effect as if the slice performed the requests
one at a time in the order in which it accepted them. Its response and any
victim depend only on the state left by the requests accepted before it and
on its own data. The table below gives the outcome wherever requests meet on
one address or resource, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same line (bits [39:6])
     - The later request waits at the head until the earlier one's last SRAM
       access (*Irvine-LLC specification*, section 4.5). It sees the earlier
       one's effect, and their responses leave in arrival order. A READ
       after a partial WRITE returns the merged line, and a FILL after a
       full-mask SNOOP of the line hits and drops its data.
   * - Same bank and set, earlier tag writer
     - The later request waits until the tag writer's last write and sees
       its effect, victims and PLRU included.
   * - Same set, earlier READ
     - The later request may be dispatched two cycles after the READ. It
       does not change what the READ returns, and it sees the READ's PLRU
       update.
   * - Same bank, other sets
     - A request waits while its bank's tag or data port is taken by a tag
       writer dispatched 9, 10 or 11 cycles earlier. The outcome is
       unchanged.
   * - Return bus, write bus, read and victim ports
     - Reserved at dispatch, so operations are dispatched at least two cycles
       apart. No beat is ever dropped or delayed.
   * - Read or victim credits at zero
     - The request waits at the head until its credits have been returned.
       Nothing is dropped.
   * - Hazard table full
     - The request would wait. With dispatches two cycles apart at most seven
       of the eight entries are in use, so this does not occur.
   * - Line not yet buffered
     - The request waits at the head, and every later request waits behind
       it, even one whose own line is buffered on the other channel.
   * - Different lines
     - The interface leaves the order of their responses free. This
       implementation answers in arrival order.
   * - Way disables written during traffic
     - A request accepted after the write's B response uses the new value. A
       request whose response left before both AW and W of the write were
       accepted uses the old value. For a request in between, either value
       may apply. A line allocated before a way is disabled stays, and still
       hits.
   * - Injection written while another is pending
     - The later write replaces the pending one. Near the moment the pending
       one is applied, either or both may take effect (section 5.2).
   * - Clearing write and an event in one cycle
     - The clear acts first, then the event is counted, logged or sets its
       status bit.
   * - AXI4-Lite read and write at the same time
     - The order is free, unless the read's AR was accepted after the
       write's B response (section 4.1).
   * - Core reset in mid-traffic
     - Operations in flight are lost without responses. The testbench and
       mesh stop restart from an empty cache (section 7.1).
   * - AXI4-Lite reset in mid-traffic
     - Core traffic is unaffected. The transaction in progress is abandoned
       (section 7.2).
   * - Access in the first cycle after a reset
     - Accepted when the port's ready first rises, with the outcome of
       section 7.1 or 7.2.
   * - AXI4-Lite access during the tag sweep
     - Waits with its ready low and completes after the sweep.
   * - Credit pulses during a core reset
     - Ignored.
   * - Late fill for a line evicted meanwhile
     - The slice cannot tell it from a fresh fill and would install stale
       data. The mesh stop must not send it (section 9).

9. Mesh stop obligations
========================

The slice relies on the mesh stop for the rules below, and the testbench's
mesh stop obeys them.

- It is reset with ``rst_n``. While ``rst_n`` is low it drives ``req_valid``,
  ``fill_valid``, ``wr_valid``, ``rd_credit`` and ``vic_credit`` low and
  forgets its credits and expected responses.
- It leaves reset no later than the cycle in which ``req_ready`` first
  rises.
- It grants read and victim credits only after it first sees ``req_ready``
  high after reset, and a cycle in which a request is accepted counts as
  seeing it. Credits granted earlier could reach counters that are still in
  reset and be lost. Waiting for a ready cycle with no request in it would
  deadlock, because the first request takes that cycle and then waits for
  read credits. It grants at least 2 of each, 20 read credits for the full
  read rate and 4 victim credits, and never holds more than 31 outstanding on
  either channel.
- It holds a request unchanged from the raising of ``req_valid`` until the
  request is accepted.
- It sends the lines of each data channel in the order of their requests,
  beat 0 first, and sends a beat only when it holds a credit for it. It sends
  a line as soon as it holds the credits, without waiting for the request to
  be accepted, because the request waits at the head for its line.
- It takes every beat of the read and victim channels in the cycle in which
  it is valid, and returns one credit for each beat it has taken.
- It matches responses to requests of different lines by ``rd_id``.
- It sends the fill data of line X only if no victim of X has left on the
  victim channel since the memory read of X began, and no request accepted
  before the FILL of X is unanswered that can put a line of X's bank and set
  on the victim channel (EVICT X, or any FILL or full-mask SNOOP to that set,
  a full-mask SNOOP of X included).
  Otherwise it discards the data and reads memory again after the victim
  write. A late fill could otherwise install stale data after a newer dirty
  line had gone to memory, and the slice cannot tell such a fill from a
  fresh one. The weaker rule that looks only at victims already sent misses
  an EVICT still inside the slice and a full-mask SNOOP whose allocation
  depends on the way disables (Irvine-LLC protocol models, section 4).
- It counts a victim from its first beat, which leaves in the same cycle as
  the response of the operation that caused it. A memory read that starts
  after a victim of the line was taken returns that victim's data.
- In the system it sends no request to a missing bank. The testbench does
  so only to test the ERR response.

The memory decodes every victim word with the memory code and treats a word
whose syndrome is none of the 72 columns, FF included, as poisoned.

10. Bank ports
==============

The bank is an internal partition, tested where it stands by the slice's
testbench. Its ports are listed below, with the slot at which each is
captured or driven (*Irvine-LLC specification*, section 6.1). Every output is
registered, and every field of ``rd_`` and ``err_`` is zero outside its slots,
so the top ORs the banks together. Every input but ``clk``, ``test_mode``,
``scan_en`` and ``scan_in`` comes from a spine stage register, and every
``rd_`` output goes to one (*Irvine-LLC specification*, section 6.6).

.. list-table::
   :header-rows: 1
   :widths: 36 7 7 50

   * - Port
     - Dir
     - Width
     - Timing and meaning
   * - ``clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, from the spine stage's copy of the top's
       bank reset register
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_out`` tied low in the RTL
   * - ``req_valid``
     - in
     - 1
     - captured at t2
   * - ``req_op``
     - in
     - 3
     - captured at t2
   * - ``req_full``
     - in
     - 1
     - the operation's line has a full mask (always for FILL), at t2
   * - ``req_set``
     - in
     - 6
     - captured at t2
   * - ``req_tag``
     - in
     - 25
     - captured at t2
   * - ``req_ready``
     - out
     - 1
     - the tag sweep is done, 64 cycles after reset
   * - ``wr_valid``, ``wr_last``
     - in
     - 1, 1
     - beats captured at t12 and t13
   * - ``wr_data``
     - in
     - 256
     - merged beat to be written
   * - ``wr_poison``
     - in
     - 2
     - final poison of the beat's two chunks
   * - ``rd_data``
     - out
     - 256
     - beat 0 at t7, beat 1 at t8. Hit line of a READ, WRITE or SNOOP hit,
       victim line of an eviction, else zero.
   * - ``rd_poison``
     - out
     - 2
     - chunk poison of the beat, at t7 and t8
   * - ``rd_hit``
     - out
     - 1
     - the lookup hit, at t7 only
   * - ``rd_victim``
     - out
     - 1
     - the beats carry a valid, dirty, parity-good line being evicted, at t7
   * - ``rd_noway``
     - out
     - 1
     - a FILL or full-mask SNOOP missed with no enabled way, at t7
   * - ``rd_tag``
     - out
     - 25
     - tag of the victim, at t7
   * - ``cfg_way_disable``
     - in
     - 8
     - bit w disables way w, registered at t3 for the compare at t4
   * - ``cfg_inject_arm``
     - in
     - 1
     - the injection is armed for this bank
   * - ``cfg_inject_tag``, ``cfg_inject_double``
     - in
     - 1, 1
     - as INJECT
   * - ``cfg_inject_word``
     - in
     - 3
     - as INJECT
   * - ``cfg_inject_bit0``, ``cfg_inject_bit1``
     - in
     - 7, 7
     - as INJECT
   * - ``err_inject_done``
     - out
     - 1
     - one-cycle pulse when the armed injection has been applied
   * - ``err_ce_count``, ``err_ue_count``
     - out
     - 3, 3
     - words corrected and uncorrectable in the beat leaving, at t7 and t8
   * - ``err_tag_count``
     - out
     - 4
     - ways that failed parity in the lookup, at t5
   * - ``err_valid``
     - out
     - 1
     - a log record, at t7 (tag error or beat 0) and t8 (beat 1)
   * - ``err_type``
     - out
     - 2
     - 0 CE, 1 UE, 2 TAG
   * - ``err_set``, ``err_way``, ``err_word``
     - out
     - 6, 3, 3
     - as in ERR_LOG0
   * - ``err_syndrome``
     - out
     - 8
     - syndrome of the word, 0 for TAG

A bank writes all 64 tag words to zero after reset and then raises
``req_ready``. The slice's ``req_ready``, credit grants and AXI4-Lite readies
wait for every bank.
