==========================
Irvine-LLC protocol models
==========================

The ordering protocol of the slice was model-checked before the ordering RTL
was written. Two Murphi models are kept in ``model/``, each at the smallest
size at which requests collide. ``llc_messages.m`` holds the slice and the
mesh stop as they exchange messages, and checks ownership of the newest data,
credits, responses and deadlock. ``llc_pipeline.m`` follows the request
pipeline edge by edge, and checks the reservation template, the hazard table
and arrival order. Rumur turns each model into a C program that visits every
reachable state. ``make model`` runs both outside CI.

1. Message model
================

1.1 Contents
------------

The slice is a black box that obeys its specification. It holds the request
port register, the fill and write buffers, the read and victim credit
counters, the operations in flight and one cache way. An operation takes its
whole effect (lookup, tag and data update, choice of victim) at dispatch, in
arrival order, as *Irvine-LLC ports and registers*, section 8 promises. Its
response and its victim reach the mesh stop together, later, and operations in
flight may be answered in any order.

The mesh stop presents requests on the valid/ready port, sends fill and write
lines beat by beat in request order against credits, reads memory for fills,
writes victims to memory, and returns read and victim credits. It obeys the
rules of *Irvine-LLC ports and registers*, section 9, with the changes of
section 5 below. A core reset can come once in a run, at any point. It resets
both ends, and each end leaves reset on its own, the slice through its tag
sweep. Way disables can change between any two lookups.

Data values are reduced to one ghost bit per copy of a line, which says
whether the copy holds the newest data. The copies are memory, the cache way,
a memory read in progress, fill data in flight and a victim in flight. A write
that the slice accepts (a WRITE or SNOOP hit, a full-mask SNOOP allocation or
write-back) makes every other copy stale. A partial write keeps the state of
the line it merges into. Every WRITE is treated as partial, since that is the
harder case. A core reset discards the cache by design, so memory holds the
newest data after it.

The sizes of the model are compared with the design's below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Model
     - Design
   * - Lines, sets, ways
     - 2 lines in 1 set of 1 way
     - 8 banks of 64 sets of 8 ways
   * - Requests outstanding at the mesh stop
     - 2 (3 in one extra run)
     - 256 IDs
   * - Operations in flight in the slice
     - 2
     - 8 (hazard table)
   * - Fill and write buffers
     - 4 beats each
     - 4 beats each
   * - Read and victim credits granted
     - 3 and 2
     - 20 and 4
   * - Lines queued per channel at the mesh stop
     - 2 (3 in one extra run)
     - unbounded
   * - Core resets
     - 1 per run
     - any

With one way, every allocation of one line evicts the other, so each pair of
FILL, SNOOP and EVICT requests meets on a set. Three read credits let a READ
run beside another operation. Two victim credits are enough because every
operation that can send a victim writes tags and so runs alone in its set.

1.2 Properties
--------------

The properties below are checked in every reachable state or step.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Class
     - Property
     - How
   * - Order
     - Every request gets exactly one response, for its own operation and line,
       and never before it was accepted
     - The mesh stop keeps a table of outstanding IDs. A response for an ID
       not outstanding, for another operation or line, or for a FILL never
       sent is an error.
   * - Data
     - Data lines are matched to their requests
     - At dispatch, the line at the head of the buffer must belong to the
       request being dispatched.
   * - Ownership
     - A valid line holds the newest data
     - Invariant on the cache way, so no READ can return stale data
   * - Ownership
     - A clean line equals memory
     - Invariant, so dropping a clean victim loses nothing
   * - Ownership
     - The newest data of a line is never lost
     - Invariant: it is in memory, in the cache way or in a victim in flight
   * - Credits
     - Fill and write credits match the buffers
     - Credits at the mesh stop, beats buffered and pulses owed add up to 4
       while both ends run. A counter above its depth or below zero is an
       error.
   * - Credits
     - Read and victim credits are conserved
     - The slice's counter, the credits held by operations and the pulses
       owed add up to the grant.
   * - Messages
     - No message arrives that the receiver's state does not expect
     - A beat reaching a slice in reset or a full buffer, and a response
       reaching a mesh stop in reset, are errors.
   * - Deadlock
     - Every request can be answered and every credit can come home
     - Liveness: from every state a state is reachable with nothing
       outstanding and every credit back. Rumur's deadlock check also runs.

The covers below must each be reached, or the run fails: a READ hit, a FILL
that evicts a dirty line, a full-mask SNOOP with no enabled way, stale fill
data discarded, a core reset with an operation in flight, and a response
after a core reset.

2. Pipeline model
=================

2.1 Contents
------------

The pipeline model takes one rising edge of ``clk`` per step. It follows
the template with the spine stages (*Irvine-LLC specification*, sections 6.1
and 6.6). Its state is the request port register, the dispatched operations
indexed by age (edges since t0), the hazard table with the age of each
entry, one version bit per tag word, and the content of each bank's
write-bus registers. In each cycle the environment may present one request,
which is accepted at the next edge if the port register is empty. The
scheduler dispatches the head unless one of the waits of *Irvine-LLC
specification*, section 4.5 holds: a table entry of the same line, a table
entry of a tag writer on the same bank and set, a full table, a dispatch at
the previous edge, or a tag writer to the same bank dispatched 9, 10 or 11
edges earlier. The port window is derived in the model from the bank's
lookup and writer slots, so a change of those slots moves it.

Waits for a data line and for credits are not modelled on their own. The
port register holds one request, so a head that waits for them acts as a
request that arrives later, which the environment already produces.

WRITE, SNOOP, FILL and EVICT use one template and are modelled as one kind,
the tag writer, which always writes at t14. The other kinds are READ and ERR.
A write-bus register holds, as a ghost value, the line whose beat it
captured at t12 or t13, until the bank writes that line. Fields that no
later slot reads are undefined. A READ turns into an ERR operation after its
data read at t5, because from then on it uses only the return path and the
read port, as an ERR operation does. Both keep both read port slots, as a
READ hit does, and leave after t11. A tag writer leaves after its write at
t14, and the version seen at the re-read is kept only from t13 to t14. A
model that kept READs apart after t5 reached 19.9 million states in 508 s,
above the five minutes that a model run may take.

The sizes of the model are compared with the design's below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Model
     - Design
   * - Hazard table entries
     - 3
     - 8
   * - Banks
     - 2
     - 6 to 8
   * - Lines
     - 4: two in bank 0 set 0, one in bank 0 set 1, one in bank 1 set 0
     - any
   * - Operation kinds
     - READ, tag writer, ERR
     - READ, WRITE, SNOOP, FILL, EVICT, ERR
   * - Ages tracked
     - t0 to t14
     - t0 to t14

Three entries is the smallest table that still fills in the model's sets
and banks with three tag writers in flight, and the wait on a full table is
reached.

2.2 Slots and properties
------------------------

The slots below are checked at every edge. Each resource may be used by one
operation per edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Resource
     - Slots
   * - Outbound spine stage
     - t1 (every bank operation)
   * - Tag port of a bank
     - t3 (every bank operation), t13 and t14 (tag writers)
   * - Data port of a bank
     - t5 (every bank operation), t14 (tag writers)
   * - Return chain (bank output registers)
     - t7, t8 (every operation, ERR included)
   * - Return spine stage
     - t8, t9 (every operation, ERR included)
   * - Read port register
     - t10, t11 (every operation, ERR included)
   * - Victim and merge registers
     - t10, t11 (tag writers)
   * - Write bus through its spine stage
     - t11, t12 (tag writers)
   * - Write-bus registers of a bank
     - t12, t13 (tag writers)

An ERR operation uses no bank slot, but the model charges it the return
chain and its stage as well, which can only make a conflict more likely.

The properties below are checked as well.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Class
     - Property
     - How
   * - Order
     - A tag read sees every earlier write of its set
     - At t3, no earlier tag writer of the same bank and set may still be
       short of its t14 write.
   * - Order
     - Same-line operations complete in arrival order
     - At t5, no earlier tag writer of the same line may still be short of
       its t14 write. Dispatch follows arrival because the port holds one
       request.
   * - Data
     - A tag write never loses another operation's update
     - The tag word version seen at the t13 re-read must still be current at
       the t14 write.
   * - Data
     - A line is written from its own merged beats
     - At the t14 write, both write-bus registers of the bank must hold the
       writer's own line, captured at t12 and t13. Each is emptied by the
       write, so the previous writer's beats and the empty registers after
       reset both fail.
   * - Order
     - The hazard entry is held until the last SRAM access
     - Every tag writer before t14 and every READ before t5 must hold its
       entry.
   * - Resources
     - Dispatches are at least two cycles apart
     - Invariant on the ages of the operations in flight
   * - Deadlock
     - The head always dispatches in the end
     - A head that never dispatches leaves the idle edge as the only step,
       which Rumur's stuttering deadlock check reports.

The covers below must each be reached: a wait on a hazard of the line, on a
tag writer of the set, on a writer's port slots, and on a full table.

3. Runs
=======

Rumur 2025.02.02 (Debian package ``rumur``) generates each verifier with 4
threads, and ``cc -O2 -mcx16 ... -lpthread`` (GCC 12.4) compiles it. The
targets below are defined in ``model/model.mk``, which the top Makefile
includes.

.. code-block:: sh

   make model           # both models, fails on any error, deadlock or unmet cover
   make model-mutants   # each mutant must fail with its own message

The results of ``make model`` on the template with the spine stages are
listed below. The time is the verifier's own, and varies by about 20% with
the load of the machine. ``make model`` took 355 s in all, with generation
and compilation, and ``make model-mutants`` 273 s, all twelve mutants killed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``llc_messages``
     - 4,090,352
     - 28,570,404
     - 118
     - pass (about 45 s exploring, the rest proving liveness)
   * - ``llc_pipeline``
     - 11,005,776
     - 29,605,320
     - 224 to 231
     - pass

The message model has no cycle timing, so the spine stages leave it as it
was, and its state space is the one it had before them. The pipeline model
before the stages, with ages up to t11, had 2,945,504 states and took 51 to
53 s.

The runs below were made once, outside ``make model``, to check the choices
of size and two alternatives. The pipeline runs are on the template with the
spine stages. The message run predates them, and the stages do not change
that model.

.. list-table::
   :header-rows: 1
   :widths: 46 16 12 26

   * - Run
     - States
     - Time (s)
     - Result
   * - ``llc_messages`` with 3 outstanding requests and 3 queued lines per
       channel
     - 19,034,644
     - 822
     - pass
   * - ``llc_pipeline`` with ``EARLY_READY`` (a request may enter at the
       edge that dispatches the head)
     - more than 13,700,000
     - 330
     - stopped at five and a half minutes, no error up to then
   * - ``llc_pipeline`` without the wait for a dispatch at the previous
       edge
     - 11,005,776
     - 216
     - pass, the same state space
   * - ``llc_pipeline`` with READ entries retiring one edge after dispatch
       (entry check kept for tag writers)
     - 14,515,632
     - 290
     - pass
   * - ``llc_pipeline`` with 8 entries and the invariant ``used <= 4``
     - 11,442,544
     - 218
     - the invariant holds, and the cover of a full table is not reached;
       with ``used <= 3`` the invariant fails at once

Before the spine stages the ``EARLY_READY`` run had 6,075,200 states and
passed in 132 s. With the stages it no longer finishes within five minutes,
so the early ``req_ready`` alternative is now checked only by the mutant
``early-ready-no-gap``, which shows that it needs the wait after a dispatch.

The mutants below are copies with changed constants, and ``make
model-mutants`` requires each to fail with the message given. They show that
the newest-data, credit, liveness, port, set-order, hazard-hold, spacing and
write-capture checks can fail.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Mutant
     - Change
     - Failure reported
   * - ``fill-no-rule``
     - mesh stop without the stale-fill rule
     - a valid line holds the newest data
   * - ``fill-victim-only``
     - stale-fill rule as first written (victim seen only)
     - a valid line holds the newest data
   * - ``fill-other-line``
     - stale-fill rule without the line's own full-mask SNOOP
     - a valid line holds the newest data
   * - ``grant-before-ready``
     - read and victim credits granted when the mesh stop leaves reset
     - read credits are conserved
   * - ``mesh-not-reset``
     - mesh stop not reset with ``rst_n``
     - read credits are conserved
   * - ``mesh-late-out``
     - mesh stop may leave reset after the sweep ends
     - fill credits match the fill buffer
   * - ``ready-not-seen``
     - the handshake cycle does not count as ``req_ready`` seen
     - liveness property violated
   * - ``no-port-rule``
     - no wait on a tag writer 9, 10 or 11 edges earlier
     - two ops on one tag port in one cycle
   * - ``writer-early-retire``
     - tag writer's entry retires at t5
     - hazard entry held until the op's last SRAM access
   * - ``no-set-block``
     - no wait on a tag writer of the same set
     - tag read of a set ahead of an earlier op's tag write
   * - ``early-ready-no-gap``
     - early ``req_ready`` and no wait after a dispatch
     - ops are at least two cycles apart
   * - ``writer-context-short``
     - the bank's writer context moved with its input register only:
       re-read at t11, write and entry retirement at t12
     - line written from a stale write capture

The other checks were not seen to fail: data matching, the unexpected
messages, a clean line equal to memory, the newest data never lost, the lost
tag update and the data read order of one line. Each of them lies behind a
check that fails first on the mutants above. Rumur's deadlock check failed
once on a copy of the pipeline model whose scheduler never dispatches a tag
writer to bank 1, which is not kept as a mutant.

4. Findings
===========

The counterexamples are given as request sequences, and each is a testbench
case (section 4.3). Line X and line Y are in the same bank and set. D0 is the
memory data of X when its memory read begins, and D1 the data of a later
full-mask SNOOP of X.

4.1 Message model
-----------------

**The stale-fill rule as first written is not enough.** Without any rule, a
fill whose memory read began before a dirty X went to memory installs D0
(counterexample C1). A rule that looks only at victims that have already
left the slice closes that case. An EVICT of X that is still inside the
slice when the FILL of X is sent evicts X first and leaves the FILL to
install D0 (C2). Holding the FILL while an EVICT of X or a FILL or
full-mask SNOOP of another line of the set is unanswered closes C2. It leaves
C3, in which the full-mask SNOOP of X itself goes to memory because every way
is disabled, and the ways are enabled again before the FILL's lookup. The
rule of *Irvine-LLC ports and registers*, section 9 closes all three, and the
model holds with it.

**The mesh stop must count the handshake cycle as seeing req_ready.** The
first request is accepted in the first cycle in which ``req_ready`` is high,
and it then waits at the head for read credits. A mesh stop that waits for a
cycle with ``req_ready`` high before it grants them never sees one, so
nothing is ever answered (C4).

**The release of the two resets must be ordered.** The slice sends its fill
and write credit pulses from the end of its sweep, and a pulse that reaches a
mesh stop still in reset is lost. The FILL requests then starve (C5). In the
same way, read credits granted before the slice leaves reset are lost (C6),
and a mesh stop that is not reset keeps credits that the slice grants again
(C7, which is review finding D8).

4.2 Pipeline model
------------------

The template with the spine stages, the waits of *Irvine-LLC
specification*, section 4.5 and the hazard lifetimes hold. Each wait is
needed: without the port wait two operations meet on a tag port (C8), a tag
writer's entry that retires at t5 lets a later READ of the line read before
the write (C9, review finding D4), and without the set wait a later operation
looks up a set before an earlier tag writer has written it (C10).

The stages put two more registers into the loop from the bank's output
through the merge register and back to the bank's write-bus registers, which
now load at t12 and t13. A bank whose writer context keeps its place
relative to its input register re-reads the tag at t11 and writes the line
at t12, before either beat has come back, so it writes whatever its
write-bus registers hold (C12, review finding A1). A lone tag writer after
the sweep is enough to show it. With the writer context two stages longer,
the write at t14 always takes the writer's own two beats.

Three waits or holds turned out to be redundant in this template. The wait
after a dispatch never acts while ``req_ready`` is the registered empty state
of the port register, since a request then enters one edge after the head
leaves and dispatches one edge later still. It is needed once ``req_ready``
can rise early (C11). A READ's hazard entry protects nothing, because a later
tag writer's first write at t14 always follows the READ's reads at t3 and t5.
The tag re-read at t13 always returns the word that the t3 read saw, because
the set wait lets no other writer of the set run in between. The re-read
saves carrying the 256-bit set word from t3 to t14, and the set wait, not the
re-read, keeps lookups current.

4.3 Counterexamples and testbench cases
---------------------------------------

The counterexamples below are the shortest that Rumur found with one thread,
given as the requests that the testbench sends. Cycle n is the cycle in which
a request is accepted, counted from the first.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Sequence
     - Testbench case
   * - C1
     - A memory read of X begins (D0). SNOOP X with a full mask (D1)
       allocates X dirty. EVICT X sends D1 to memory. Then the FILL of X with
       D0 is sent, misses and installs D0, and READ X returns D0.
     - The mesh stop discards D0, reads again and fills D1. READ X returns
       D1.
   * - C2
     - As C1, but the FILL of X is sent while EVICT X is still in the slice
       (SNOOP X, EVICT X and FILL X accepted back to back). The victim leaves
       after the FILL was sent.
     - The mesh stop holds the FILL until EVICT X is answered, then discards
       it. A directed run also sends SNOOP X, EVICT X, FILL X (D0) and READ X
       back to back, and expects DONE, DONE with victim D1, DONE, and HIT
       with D0.
   * - C3
     - All ways of the bank disabled. A memory read of X begins (D0). SNOOP X
       with a full mask (D1) is accepted, then the FILL of X. The SNOOP sends
       D1 to the victim channel, the ways are enabled again, and the FILL
       installs D0.
     - The mesh stop holds the FILL while the SNOOP is unanswered, then
       discards it. The way disables are cleared between the two lookups.
   * - C4
     - After reset the first request (SNOOP) is accepted in the first
       ``req_ready`` cycle. The mesh stop waits for another ready cycle before
       it grants read credits, and the SNOOP waits for credits forever.
     - A request in the first ``req_ready`` cycle after every core reset,
       with the credits granted after its handshake. It must be answered.
   * - C5
     - The slice ends its sweep and sends a fill credit pulse before the mesh
       stop leaves reset. The pulse is lost.
     - The testbench counts exactly 4 ``fill_credit`` and 4 ``wr_credit``
       pulses after each core reset, none before ``req_ready`` rises.
   * - C6
     - The mesh stop leaves reset and grants a read credit while the slice is
       still in reset. The credit is lost.
     - No ``rd_credit`` or ``vic_credit`` pulse before ``req_ready`` rises,
       then a READ hit in the first ready cycle.
   * - C7
     - A core reset of the slice alone while the mesh stop keeps its credits.
     - Review finding D8: core reset in mid-traffic, then traffic with data
       matched to requests.
   * - C8
     - A tag writer to bank 0 set 0 in cycle 0, and a READ to bank 0 set 1 in
       cycle 10. Dispatched 10 edges apart, the READ's t3 meets the writer's
       t13 re-read.
     - A WRITE or FILL to bank b set s, with its line buffered, then a READ
       and in another run a WRITE to bank b set s' in cycles 8 to 12. Both
       lines read back correctly, and the later response follows the
       writer's by 12 cycles inside the window and by the spacing outside
       it.
   * - C9
     - A tag writer to X in cycle 0 whose entry retires at t5, while the
       writer has not yet written. READ X in cycle 6 would be dispatched 6
       edges after the writer and read the tag before t14.
     - A partial WRITE X in cycle 0 and READ X presented in each of cycles 1
       to 16 in turn. The READ returns the merged line every time, and its
       response follows the WRITE's by at least 15 cycles.
   * - C10
     - A tag writer to X in cycle 0 and READ Y in cycle 2. Without the set
       wait, the READ is dispatched 2 edges after the writer and reads the
       set's tags long before the writer's t14 write.
     - FILL X and FILL Y back to back into a set with one invalid way, then
       READ X and READ Y. X takes the invalid way and Y the PLRU way.
   * - C11
     - With early ``req_ready`` and no wait after a dispatch, READ X and
       READ Y in cycles 0 and 1 are dispatched on adjacent edges and meet on
       the return chain.
     - READ hits back to back, to one bank and to two banks. Each response's
       beats follow the previous one's two cycles later, none lost.
   * - C12
     - A tag writer in cycle 0, the first request after the sweep, in a bank
       whose writer context is not lengthened with the stages. The bank
       writes the line at t12 from write-bus registers that hold none of its
       beats, which arrive at t12 and t13.
     - A FILL and a full-mask SNOOP to a top-row bank as the first request
       after power-up and after a core reset, then WRITE hits behind other
       writers of the bank. Every line reads back with its own data and
       poison.

5. Decisions for the specification
==================================

Writing the models needed the decisions below. Each must be stated in the
specification or in *Irvine-LLC ports and registers*.

1. The mesh stop follows the stale-fill rule of *Irvine-LLC ports and
   registers*, section 9. The rule must count a full-mask SNOOP of the line
   itself (C3). It counts only requests accepted before the FILL, because
   later ones wait behind the FILL at the head and cannot change what it
   installs.
2. The first victim beat of an operation leaves in the same cycle as its
   response (t10), and the mesh stop counts the victim from that beat. Item
   1 relies on it.
3. A memory read that begins after the mesh stop has taken a victim of the
   line returns that victim's data.
4. Requests take effect one at a time in acceptance order, different lines of
   one set included (as *Irvine-LLC ports and registers*, section 8 says).
   Item 1 relies on it. Only the order of responses of different lines is
   free.
5. The mesh stop's first grant of read and victim credits follows the first
   cycle in which it sees ``req_ready`` high after reset, and a handshake
   cycle counts as such a cycle.
6. The mesh stop leaves reset no later than the cycle in which ``req_ready``
   first rises, because the fill and write credit pulses start then and a
   pulse that reaches an end in reset is lost.
7. ``req_ready`` is the registered empty state of the request port
   register, so a request is accepted only at an edge at which the register
   is empty. The wait after a dispatch is then implied, and is kept as a
   guard.
8. *Irvine-LLC specification*, section 4.5 gives how long an operation
   holds its hazard entry, when the head sees the entry free, and the
   earliest dispatch that follows. The port wait holds a head that would be
   dispatched 9, 10 or 11 edges after a tag writer to the same bank.
9. The READ's hazard entry is not needed for order, but it is kept, and a
   later request on the READ's line waits for it as *Irvine-LLC ports and
   registers*, section 8 states.
10. The tag re-read at t13 exists to spare the set word's storage. The set
    wait keeps lookups current and must not be dropped on the strength of
    the re-read.
11. Way disables are registered by the bank at t3 for the compare at t4.
    They reach the bank through a spine stage, one edge after the control
    register, and a change applies to every operation whose t3 comes after
    that.
12. The bank writes a line only from the write-bus registers that the line's
    own beats loaded at t12 and t13, so the bank's re-read and write follow
    them at t13 and t14. Every slot of the bank's writer context moves with
    the write-bus flight, not with the bank's input register.

6. What the models leave out
============================

The message model leaves out data values, byte masks, poison, the codes, tag
parity and its repair, because one ghost bit per copy decides every ownership
question. With one way it has no PLRU choice, and with one set and one bank
no missing-bank ERR (the reserved opcode is modelled). It has no cycle
timing: effects take place at dispatch, responses come in any order, and
freed buffers and received beats return their credits in the same step, so
only the grants after reset are modelled pulse by pulse. The read and victim
channels carry whole lines. The AXI4-Lite port, its reset, the control
registers and error injection are left out, because they do not take part in
the ordering. One core reset per run is enough, since the state after a reset
is the power-up state with memory as the newest copy.

The pipeline model leaves out hit, miss and allocation: every tag writer
writes at t14, which uses the most slots. It leaves out the PLRU, which is
updated at t4 in dispatch order, and poison, merging and the data itself,
whose place in the write-bus registers is kept as a ghost line number. It
starts after the tag sweep, with no reset, so the bank reset's spine stage
and the edges at which the banks enter and leave reset are not modelled.
Responses leave at t10 in dispatch order by construction, so their order is
not checked beyond dispatch order. A READ is not told from an ERR operation
after its data read. With two banks and four lines at most four entries are
in use, so the specification's figure of at most seven entries of eight is
not reached by the model.

Neither model reaches the design's sizes. The message model was run once with
three outstanding requests (section 3), which took 14 minutes and found
nothing new, and is kept at two so that ``make model`` stays under five
minutes.
