Wateree-VLS specification
=========================

Wateree-VLS chooses, on every core cycle, the next packet that one 400 Gb/s InfiniBand port sends.
The host queue manager posts doorbells that add message bytes to queue pairs (QPs).
Four lane engines keep the ready QPs of each data VL in linked lists and serve them by deficit round-robin (DRR).
The VL arbiter picks among the engines' candidates by the VL arbitration tables and the link's flow-control credits, and writes one 64-bit descriptor per packet to the packet builder.
The adapter has two ports and holds two copies of the block.

The block is built in ASAP7 for 850 MHz (1.176 ns) at the slow corner (SS, 0.63 V, 100 C).
What is seen at the ports and registers, the bus formats and what each reset does are given in the Wateree-VLS interface.
This document gives the design behind them, its floorplan and its clocking.
Figures marked as estimates are first cuts, and are replaced by measured figures as the runs report.

Levels and macros
-----------------

The design has three levels and five hardened partition instances.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - level
     - module
     - instances
     - cells (estimate)
     - macros per instance
   * - top
     - ``wateree``
     - 1
     - 12,000 of its own
     - 2 x ``fakeram_256x128`` (QP attributes)
   * - lane engine
     - ``lane_engine``
     - ``u_le0`` to ``u_le3``
     - 22,000
     - 4 x ``fakeram_256x64`` (QP context), 2 x ``fakeregfile_128x64`` (next pointers)
   * - VL arbiter
     - ``vl_arbiter``
     - ``u_va``
     - 18,000
     - 1 x ``fakeregfile_64x64`` (descriptor FIFO)

The estimates make about 118,000 cells and 27 macros.
Synthesis now gives 9,946 cells of the top's own, 28,474 in each lane engine and 20,870 in the arbiter, 144,712 in all, and the final routed databases hold 15,644, 32,112 and 25,402, 169,494 in all with scan, repair and buffers (run record Project checks on the routed databases).
The fakeram macros are single-port, with one read or one write a cycle and no write mask.
The fakeregfile macros are 1R1W with a bit write mask and separate read and write clocks, which we tie to ``clk``.
Every macro gives its read data in the cycle after the address.
The RTL reaches them only through the wrappers ``sram_sp_256x64``, ``sram_sp_256x128``, ``regfile_128x64`` and ``regfile_64x64``.
The kit gives the macros a typical view only, so every timing figure that involves them is an estimate.

The lane engine has one sizing parameter, ``PREFETCH_DEPTH``, the number of prefetch entries per lane.
It is 2, and may be set from 2 to 4 after the first synthesis to bring the engine nearest its estimate.
A depth of 1 would miss the dequeue loop (section Loops and throughput).

We keep 2. Synthesis of the engine at each legal depth (make prefetch-sweep, at commit 571eed2) gave:

.. list-table::
   :header-rows: 1

   * - ``PREFETCH_DEPTH``
     - 1
     - 2
     - 3
     - 4
   * - cells
     - 25,438
     - 28,504
     - 34,658
     - 41,399

Depth 1 is nearest the estimate of 22,000 cells but misses the loop, and every legal depth is above the estimate, so 2 is the nearest that the loop allows.

Top
---

The top takes doorbells on the west edge, looks up the QP's attributes, and passes each doorbell as an enqueue to the lane engine that owns the QP (QP bits [11:10]).
It also holds the VL15 bypass, the east port stage, the APB slave and the configuration registers.

Doorbell path
~~~~~~~~~~~~~

#. The ``db_*`` pins feed a two-entry skid buffer, so ``db_ready`` comes straight from a flop (gated by the reset, see Resets).
   The format checks are made on the way in, so the head of the buffer carries its verdict in two flags (malformed, and QP 0).
#. At the head of the skid buffer the doorbell is sorted.
   A malformed doorbell is dropped and counted.
   A QP 0 doorbell goes to the VL15 queue, with its block count worked out there (at most 256 + 127 bytes, so six blocks).
   Any other doorbell goes to the two-entry parking queue of its engine, whose ready is registered.
   Each engine has its own parking queue, so doorbells for a stalled engine wait there and in its dispatch queue, and those behind them for other engines and for VL15 go on.
   Only when all of that engine's places are full does the head of the skid buffer wait, and the engine's bounded enqueue wait (section Write-back buffer and banks) ends that.
#. A round-robin over the four parking queues issues one attribute read a cycle.
   QP bit [11] selects the SRAM, bits [10:3] the word and bits [2:0] the 16-bit record (SL, weight, MTU code, parity).
#. One cycle later the record is selected and registered.
#. The record is checked (parity, weight 0, MTU code outside 1 to 5), the SL is mapped to its VL, and the enqueue payload and its byte parity are built.
   A failing doorbell is dropped and counted.
#. The enqueue goes into a four-entry queue of its engine, which drives that engine's 72-bit enqueue bus.
   A slot is reserved when the attribute read is issued and freed when the enqueue leaves or is dropped, so a queue never refuses a push and the lookup never stalls part way.
   Enqueues for engines 2 and 3 cross two more two-entry skid stages, which carry them east past the arbiter.

The intake takes doorbells only once ``CTRL.INTAKE_EN`` is 1, the attribute sweep is over and every engine has raised ``enq_ready`` after its own sweep.

VL15 and east port
~~~~~~~~~~~~~~~~~~

The VL15 queue holds two packets and feeds the arbiter's ``vl15_*`` port, which holds one more.

The east port stage puts the arbiter's descriptors through a two-entry skid buffer towards ``desc_*`` and registers the ``cr_*`` updates towards the arbiter, so no partition port reaches a die pin without a top flop.

APB and configuration
~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_pclk``.
Each access crosses to the core by a four-phase request and acknowledge handshake through ``sync_bit`` synchronizers.
The address and write data are held stable while the request is up, and the read data and error from the acknowledge until the core's next access, so they cross as held values and need no synchronizer of their own.
Neither has a reset: a core reset after the acknowledge leaves them as the APB side takes them.
All configuration lives in the core domain.
Besides the acknowledge, the core sends two levels to the APB side: busy, so a new request waits until the core has closed the previous one, and ready, which is 0 from the core reset until the sweep ends.
The APB side completes an access with ``apb_pslverr`` = 1 whenever it sees ready at 0, also while its request is waiting, which gives the interface's outcome of a core reset alone.
Ready falls with the core's reset synchronizer, at the pin's edge, and the APB side takes the acknowledge one cycle after its synchronizer gives it, so a reset that fell before the acknowledge crossed has reached the ready synchronizer by then and ends the access with an error, and one that fell after it leaves the access its own result.
A request that the core still sees up after its reset and sweep is closed with an error, never carried out.
After its own reset the APB side waits three cycles before it takes an access, so that its synchronizers carry the core's real state and not their reset value.
An access to the attribute table is a read-modify-write of one 128-bit SRAM word.
Accesses to the arbiter's tables, ``HIGH_LIMIT`` and credit state go over the arbiter's ``cfg_*`` port.
The attribute store has one port for the sweep, the APB and the doorbell lookup, in that order of priority, so a lookup waits while an APB access holds the store.

Lane engine
-----------

Stores
~~~~~~

Each engine serves 1,024 QPs (QP bits [9:0]) on eight lanes, one per data VL.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - store
     - macros
     - organisation
   * - QP context
     - 4 x 256x64 single-port
     - bank = QP bits [1:0], word = bits [9:2], 57 data bits and 7 SEC-DED check bits a word
   * - next pointers
     - 2 x 128x64 1R1W
     - file = QP bit [9], word = bits [8:2], masked 16-bit entry = bits [1:0], each entry a pointer with its own SEC-DED

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - context bits
     - field
     - note
   * - [22:0]
     - remaining
     - bytes still to describe
   * - [37:23]
     - deficit
     - 64-byte blocks
   * - [45:38]
     - weight
     - from the doorbell's attribute record
   * - [48:46]
     - MTU code
     -
   * - [55:49]
     - header
     - bytes per packet on the wire
   * - [56]
     - queued
     - the QP is in its lane's list or prefetch

These 57 bits take 7 check bits in a (64, 57) SEC-DED code, so a swept all-zero word is a good code word.
A pointer entry holds the next QP in bits [9:0] and, in bit [10], the parity of the entry's own index, in a (16, 11) SEC-DED code.
The index parity is compared after decoding, so a word read from an address wrong in an odd number of bits, every single-bit address fault among them, is reported as an uncorrectable error. An address wrong in two bits keeps the parity and is not seen.
The end of a list is not stored, since each lane keeps its tail, and the sweep writes every entry as pointer 0 with its index parity.

Single-bit errors are corrected and counted in both stores.
What a double-bit error in a context does at the ports is given in the Wateree-VLS interface, section Partition ports.
The word is never rewritten on such an error, because its queued flag cannot be trusted, and a rewrite could put the QP in its list twice or strand it.
A double-bit error in a pointer is fatal and held until ``rst_n``, because every QP behind it in its lane is lost.

Lanes
~~~~~

Each lane keeps a head entry, ``PREFETCH_DEPTH`` - 1 waiting entries, the head and tail of its list of QPs in the store, and a count of refills in flight.
Each entry holds a QP with a cached copy of its context.
The head entry drives the lane's candidate slot.
A lane asks for a refill while its list is not empty and its entries plus refills in flight are fewer than ``PREFETCH_DEPTH``.

When a QP becomes the head, the lane works out its offer from the cached context: the packet of ``min(remaining, MTU)`` bytes, its blocks on the wire, the last flag, the deficit for this visit (with the quantum added if needed) and the remaining bytes and deficit after the packet.
The offer is frozen until its grant or return.
A doorbell for that QP updates the cached remaining bytes (before and after the packet), weight, MTU and header, but not the offer.
The largest packet is 4,096 bytes with 127 header bytes, which is 66 blocks, so the slot's 7-bit field holds every count.

Grants and returns are registered at the engine's pins one-hot by lane, which keeps a decoder off the grant-to-slot path.
The lane decides from the precomputed figures in the cycle its outcome is registered, so the slot changes on the next edge.

* A grant whose QP has bytes left and whose deficit still covers its next packet keeps the QP at the head with a new offer.
  The covered test is registered a cycle ahead, and a doorbell applied to the head makes it stale for one cycle, so a grant in the cycle after such a doorbell ends the visit, with the deficit kept.
* A grant that empties the QP writes its context back with the queued flag, bytes and deficit cleared, and the next entry becomes the head.
* Any other grant, and every return, ends the visit.
  The QP's cached context is written back with its deficit and bytes, the QP is linked at its list's tail, and the next entry becomes the head.
* A lane with nothing in its list and no refill in flight instead rotates its QPs inside the entries, with no store round trip.
  Without this, one QP alone in its lane would take its next offer through the store, about 7 cycles, and miss the 6-cycle loop.
* When a grant ends a visit and nothing can take the head's place in the next cycle (no waiting entry and no refill landing), the QP stays at the head rather than leave the slot empty, and is offered its next packet at once, as a new visit that gains its quantum if its deficit does not cover that packet.
  If other QPs of the lane are listed or in flight, this visit is only an extension of one packet. Its grant ends the visit, even with deficit left and whether or not a waiting entry or a landing refill is there, and the QP then moves to the tail keeping its deficit. With nothing to take its place, the slot waits for the next QP's refill.
  The next QP thus waits for at most one extension packet, which is the deviation from strict DRR order that the Wateree-VLS interface, section Scheduling, allows.
  The extension's packet is charged as a new visit, gaining the quantum when the deficit does not cover it. A QP whose deficit already covers its next packet pays for it from what it carries. Otherwise it gets one quantum more than strict DRR would give in that round, and at a quantum below one packet, where every visit is one packet, it sends one packet more.
  The bound is set in packets, which the packet builder can check at the ports, rather than by the refill delay. That delay follows from the pause rules of section Write-back buffer and banks and the refill round-robin over eight lanes, so it depends on the mix of doorbells, grants and returns.
  The grant that ends an extension writes the QP back and links it at the tail like any other end of a visit.
  Without the hold, a QP queued just before the head's visit ends, or a refill delayed by the banks, leaves the slot empty for one to three cycles and misses the dequeue loop.
* A returned QP is held the same way, with the same offer under an inverted tag, when it is alone in its lane, or was alone in either of the two cycles before its return was registered. Otherwise the requirements requeue it behind the others, and the slot waits for the next QP's refill.
  A QP appended in those two cycles cannot reach the head within the 6-cycle loop, because its pick, R0, R1 and landing take four cycles from the cycle its list is valid.
  We therefore order the return ahead of such an append, as if the return had taken effect when the arbiter decided it: the returned QP is offered once more, and the appended QP follows it.
  This reading of the requirements' requeue at the tail applies only to an append and a return that meet in the engine within those cycles.
  The held visit is an extension as above, so its grant ends the visit. It is one also when a QP is appended from the cycle that the return is registered to four cycles after it, which an enqueue taken up to two cycles after the return on the engine's pins gives, and the appended QP then follows the extension's grant if it was appended before that grant was registered.
  A QP appended later was queued after the visit had ended, so it waits for the returned QP's next visit, as in DRR. That also holds while the repeated offer waits for its grant, frozen by credits or ``SCHED_EN``.
  Only a return is held for an append of the two cycles before it. The grant of an extension packet moves the QP to the tail whenever the lane is not alone, however recent the append.
* A held QP, after the grant or return that holds it, writes nothing back and is not linked, since it never leaves its entry.
* An append and a move to the tail in one cycle are chained in that order, the appended QP linked behind the old tail and the moving QP behind the appended one.
  A pop of the last listed QP empties the list in R0, so a QP linked in R0's or R1's cycle starts a new list.

The lane engine's worst path after placement runs within a lane, from the cached bytes after the offered packet to the visit's deficit, through 23 cells, with 40.7 ps of slack at SS after the first clock tree (run record Partition outlines and placed timing).

Refill
~~~~~~

The engine issues one refill a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - pick
     - a round-robin over the lanes that ask and are not being popped picks one, and registers it with its list head. The head cannot change before the pop. No lane is picked while R0 holds one that has not popped
   * - R0
     - pop the list head, unless refills are paused or an enqueue of the same QP is in flight, in which case the lane stays in R0 and tries again in the next cycle. When the write-back buffer holds the QP, its context is taken from there and its bank is not read (the refill then owns that copy), and otherwise the bank is read. Whether the next pointer is read is decided here, since an append may have moved the tail since the pick. The pointer is read from its file, or taken from a pending link in the write-back buffer
   * - R1
     - SRAM read data and SEC-DED decode, into the landing register. The next pointer becomes the list head, so the lane may pop again from the third cycle
   * - land
     - the QP enters the head entry if that is empty or being replaced in this cycle, and otherwise a waiting entry

A refill picked in cycle ``c - 1`` therefore pops in ``c`` and can become the head in ``c + 2``.

Enqueue
~~~~~~~

The enqueue bus feeds a two-entry input buffer, which opens after the engine's sweep.
An enqueue taken on the bus in cycle ``T`` is in E0 from ``T + 1`` and appends in E2 in ``T + 3`` at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - E0
     - check the byte parity, and drop and report a failing enqueue. A QP held in an entry is updated there at once, or a cycle later when that entry has an outcome in this cycle. Any other QP is read from its bank, once a write-back of it that is still in the buffer has drained
   * - E1
     - SRAM read data and SEC-DED decode
   * - E2
     - add the bytes, drop the whole enqueue and report it when the sum passes 8,388,607, and write the new context with the queued flag set into the write-back buffer. A QP that was not queued is appended to its lane's tail

Hazards
~~~~~~~

A QP can be in an entry, in the refill or enqueue pipeline, in the write-back buffer and in its bank at once.
Every read takes the newest copy, and the queued flag comes from it.

* An entry is the newest copy, so an enqueue to a cached QP updates the entry and reads nothing.
* The write-back buffer holds at most one copy of a QP, newer than its bank. A refill that reads it takes the copy over, and an enqueue waits until it has drained.
* An enqueue waits in E0 while the same QP is in R0, R1, the landing register, E1 or E2.
* A refill waits in R0 while the same QP is in E1 or E2.
* A pointer read takes a link that is still pending in the write-back buffer instead of the file, which also covers a read and a write of one entry in one cycle, where the file returns the old value.

A collision with the pipelines therefore stalls for at most the three cycles that the other operation needs to leave, and the only forwarding is from the entries and, for refills, from the write-back buffer.
The pipeline model checks these rules cycle by cycle, with an enqueue and a refill of one QP in flight together.

Write-back buffer and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cycle an engine takes at most one grant, one return and one enqueue, and a grant or return is never refused.
The write-back buffer takes up to three writes a cycle, one each from the grant, the return and the enqueue's E2.
They are registered in an input stage before they take FIFO entries, so the late outcome decision never reaches the FIFO's allocation, and every look-up covers that stage too.
The buffer drains one entry a cycle into its bank, together with its pointer write, so every link reaches the pointer file through the buffer.

The engine reads one context a cycle, for a refill or an enqueue, through one SEC-DED decoder, and refill reads come first.
The drain writes its bank in any cycle where that bank is not read.
Above a watermark of 4 entries the engine issues no new enqueues, and a refill only in a cycle where the drain writes as well, because the refill takes its QP from the buffer or reads another bank than the drain's.
Above the watermark every refill is then matched by a drained entry, so the entries held plus the QPs in the lanes' entries and refills never grow there.
The buffer must therefore still take every write that can arrive, one for each entry of every lane and four for the enqueue pipeline, so it holds 4 + 8 x ``PREFETCH_DEPTH`` + 4 entries (24 at a depth of 2) besides the three of the input stage.
An assertion checks that it never holds more.
Stopping every refill at the watermark, as first planned, emptied the heads of a busy engine for several cycles while the drain only kept pace with the outcomes.

Because refill reads go first, an enqueue can lose the read every cycle to refills under heavy return churn, and the enqueue bus of that engine would stop.
After an enqueue has waited 16 cycles, the engine stops issuing refills until it has gone in.

VL arbiter
----------

The arbiter registers each engine's 256-bit candidate bus at its pins and decides in two stages.

#. The first stage registers, for each data VL and engine, whether the offer is live (valid and not masked) and whether the VL's credits cover it.
   Each credit check is made twice, once against the credits less the previous cycle's grant, and once less this cycle's grant on the same VL as well, should it come.
#. The second stage chooses between VL15, the high table and the low table, walks the chosen table, picks the engine by round-robin within the VL, and registers the grant.
   When the VL was granted in the previous cycle, it uses the second credit check and masks the engine that was granted.

A single stage would have been about 28 logic levels, too many for one cycle at SS, so the eligibility is registered, and the double check stands in for the bypass that the one-cycle-old eligibility needs.
That bypass is still the arbiter's worst path after placement, 23 cells from the previous grant's register to the second credit check, with 35.6 ps of slack at SS after the first clock tree (run record Partition outlines and placed timing).
An engine-lane is masked from its grant or return until its offer tag flips, which is how the arbiter tells a new offer from the old one still on the bus.
It also counts as awaiting from its grant until the new offer is registered.

Each table keeps a pointer to its current entry, the entry's remaining weight in blocks, and a debt for each VL, which serve the rule of the Wateree-VLS interface, section VL arbitration.
A packet may overdraw the current entry, and the entry that the pointer leaves hands its overdraft to the debt of its VL as well.
Debts are never above 0 and stop at 1,920 blocks, so that a weight less its debt and one packet stays within 12 bits.
Without the awaiting state a VL whose offers are all in flight looks empty, its entry is passed over, and a 128:64 weight pair comes out 1:1.
Whether an entry can be used at all (weight above 0 and a data VL) is stored when the entry is written, to keep it off the walk's path.

The limit of high priority is kept in blocks, compared with ``HIGH_LIMIT`` x 64, with each grant added one cycle late, and the count clears when the low table sends or has nothing eligible.
VL15 goes before both tables whenever its one-packet buffer is full.

Returns are made in the second stage, beside the grant, by the rule of the Wateree-VLS interface, section Scheduling.
A grant's blocks are added to its VL's FCTBS on the next edge.

The descriptor is built in the cycle after the grant from the granted slot, the engine and VL numbers and the sequence count, and written into the 64-entry FIFO.
Every descriptor is counted from its decision until it leaves the FIFO, and no decision is made while 64 are held, so the FIFO never overflows.
The packet builder's ready and the credit update only select among values worked out beforehand, since both arrive late in the cycle.
The FIFO's output and a skid register feed the east port stage.

DRR and credits
---------------

The DRR and credit rules at the ports are those of the Wateree-VLS interface, section Scheduling.
This section gives what follows from them inside the design.

DRR counts 64-byte blocks of the packet on the wire, headers and CRCs included.
The quantum is at most 255 x 64 = 16,320 blocks.
A QP gains its quantum only when its deficit is below its next packet, and then holds less than the quantum plus one packet, 16,320 + 66 = 16,386 blocks.
That bound holds through any number of returns, because a return adds nothing, and it needs 15 bits.
A lane assertion checks it on every cached entry.

Every visit of a QP with bytes sends at least one packet unless its VL is short of credits, so a visit never costs a dequeue without a descriptor.
This is what makes the throughput figures below independent of the weights (1 to 255).

The arbiter charges credits with the candidate's block count, the same count that the descriptor carries, so the arbiter's FCTBS and the link's stay equal packet by packet.
Both restart at 0 only at the link's flow-control initialization, which is why ``rst_n`` goes with it.

Loops and throughput
--------------------

Two loops set the rate.
Within an engine, a lane's dequeue to its next dequeue must take at most 5 cycles.
From the arbiter's grant or return to that engine-lane's next candidate registered at the arbiter, the loop may take at most 6 cycles, and we plan it at 5.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - level
     - step
   * - 0
     - arbiter
     - second stage decides, grant register
   * - 1
     - engine
     - input register takes the grant
   * - 2
     - engine
     - the lane loads its next offer into the slot register
   * - 3
     - arbiter
     - input register takes the candidate
   * - 4
     - arbiter
     - first stage registers eligibility
   * - 5
     - arbiter
     - second stage may grant the new offer

Each engine-lane therefore offers at most one candidate every 5 cycles, and each offer gives at most one descriptor.

* One lane active on all four engines gives 4 engine-lanes x 1/5 = 4/5 descriptor a cycle.
  At the 6-cycle bound it would give 4/6, which is exactly the required two descriptors per three cycles.
  Planning the loop at 5 leaves 20% over the goal, so a lost slot now and then does not fail a 3,072-cycle window (2,048 descriptors at the goal, 2,457 at 4/5).
* Two or more lanes on all four engines give at least 8 x 1/5 = 8/5, and the arbiter issues at most one a cycle, so the rate is 1.0.
  This needs a decision on every cycle, with no lost cycle for the same VL twice in a row or for a change of VL or engine.

"Ready QPs spread over the engines" is read as every active lane having ready QPs on all four engines.
Lanes split across engine pairs give 4 engine-lanes and at most 0.8, which the testbench measures as a figure without a goal.

Inside the engine, a visit that ends in cycle ``t`` (the outcome in the engine's input register) puts a waiting entry at the head at once, and the lane asks for a refill from ``t + 1``, when it can be picked.
The lane's next outcome comes in ``t + 5`` at the earliest, and a refill that pops in cycle ``c`` can become the head in ``c + 2``, so the pop may come as late as ``t + 3``, one cycle after the earliest.
That one cycle covers the round-robin among lanes or a stall behind an enqueue of the same QP.
A lane that asks alone pops again three cycles after its pop, which an assertion in the engine checks, and under contention the round-robin adds at most one turn of the other lanes.
Contention stays low at full rate, because the arbiter grants one packet a cycle across all four engines.
Refill reads come before enqueue reads and the drain, so they lose no cycle to a bank conflict.
A refill that is paused keeps its place in R0, so the round-robin does not send its lane to the back, and a granted head with nothing to replace it is held (section Lanes), so a QP queued late or a delayed refill does not leave the slot empty.
A returned QP with other QPs in its lane is requeued behind them, as the requirements ask, so after a return the lane's slot waits for the next QP's refill, and the loop from a return can take 7 cycles when that QP was not yet in the lane's entries.
A QP appended in the two cycles before a return to a lane that was alone is the exception, since the return is ordered ahead of it (section Lanes).
Before that change, an append in the cycle before the return would have taken 8 cycles.

The loops hold only while the engine's store keeps up with the visits that end, since each costs a refill and a write-back, and a refill that misses the write-back buffer reads its bank.
Two kinds of traffic ask for more than the engine has, and both loops are then missed by a cycle or more:

* Every QP of a busy engine in one context bank, with every grant ending a visit. One dequeue a cycle then needs a read and a write of that bank each cycle, where a single-port bank gives one access, and only the refills that find their QP still in the write-back buffer save both.
* Grants and returns on one engine in the same cycles, each ending a visit. That needs two refills a cycle, and the engine issues one.

Holding the loops there would take a second context port or banks by lane, and a second refill pipeline, which the floorplan does not hold.
With ``PREFETCH_DEPTH`` = 1 there is no waiting entry, every visit that ends waits three cycles for the store, and the loop is missed, so the depth is at least 2.
A held head at that depth would also fill the lane's one place, so the lane would never ask for a refill and an extension would not end. The RTL is built and verified at a depth of 2 only.

The workload run of the testbench measures ``desc_per_cycle_multi_lane`` (goal at least 1.0) and ``desc_per_cycle_one_lane`` (goal at least 0.6666) over windows of 3,072 cycles in steady state, with the packet builder always ready, credits never short, every active lane on all four engines, and weights from 1 to 255.
In the lane engine's sign-off run of 06:36 on the RTL, the testbench measured 1.0 with two or more lanes, 0.8001 with one lane, and 0.8001 with two lanes split over engine pairs, as the loop predicts (run record Partition sign-off runs).

The loops themselves are measured by white-box monitors at the partition pins (``make check-loops``), which the sign-off testbench may not hold.
Each loop is counted to the lane's next offer, however late, and a loop that a reset or an engine error cuts short is counted apart.
The recorded run of 17:00 on commit bde6e37, with the one-packet extension, gave these maxima, each with the engine, lane and cycle of the grant or return that started it (run record Extension bound gives release 1.1's beside them).
The dequeue and grant loops are seen on the same nets at the top and agree in every run.

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loop max (bound 5)
     - grant loop max after grants (bound 6)
     - started at
     - grant loop max after returns (bound 6)
     - started at
     - loops over the bound (dequeue, after grants, after returns)
   * - ``workload``
     - 5
     - 5
     - engine 0 lane 3, cycle 5,306
     - none
     -
     - 0, 0, 0
   * - ``one_lane``
     - 18
     - 18
     - engine 1 lane 0, cycle 27,659
     - 18
     - engine 2 lane 4, cycle 71,160
     - 271, 225, 639
   * - ``starvation``
     - 5
     - 5
     - engine 2 lane 0, cycle 7,729
     - 25
     - engine 0 lane 2, cycle 7,324
     - 0, 0, 1,278
   * - ``credits``
     - 5
     - 5
     - engine 0 lane 7, cycle 1,344
     - 6
     - engine 2 lane 7, cycle 32,697
     - 0, 0, 0
   * - ``arbitration``
     - 5
     - 5
     - engine 0 lane 0, cycle 7,508
     - none
     -
     - 0, 0, 0
   * - ``config``
     - 5
     - 5
     - engine 0 lane 0, cycle 2,245
     - none
     -
     - 0, 0, 0
   * - ``errors``
     - 5
     - 5
     - engine 0 lane 1, cycle 2,959
     - 5
     - engine 0 lane 7, cycle 4,923
     - 0, 0, 0
   * - ``vl15``
     - 5
     - 5
     - engine 0 lane 0, cycle 3,775
     - 5
     - engine 0 lane 1, cycle 8,136
     - 0, 0, 0
   * - ``races``
     - 5
     - 5
     - engine 0 lane 2, cycle 1,025
     - 5
     - engine 1 lane 3, cycle 2,440
     - 0, 0, 0
   * - ``reset_core``
     - 5
     - 5
     - engine 0 lane 0, cycle 13,860
     - none
     -
     - 0, 0, 0
   * - ``reset_apb``
     - 5
     - 5
     - engine 0 lane 0, cycle 2,091
     - none
     -
     - 0, 0, 0
   * - ``reset_both``
     - 5
     - 5
     - engine 0 lane 0, cycle 3,461
     - none
     -
     - 0, 0, 0

The workload run printed ``FIGURE loop_dequeue_max_cycles 5`` and ``FIGURE loop_grant_max_cycles 5``, and has no returns.
Loops that start at a grant kept both bounds in every run but ``one_lane``, which takes up to 18 cycles in exactly the two kinds of traffic above: its part with three QPs in every lane of one engine and one bank, and the part of its burst where lanes 4 to 7 are returned.
Loops that start at a return take up to 18 cycles in ``one_lane`` and 25 in ``starvation``, where an engine gets a return in almost every cycle with its QPs in one bank, so its one refill a cycle cannot serve every returned lane in time.
``make check-loops`` fails in those two runs (run records Loop monitors and Causes of the loop misses).
The loops cut by the engine error of ``errors`` and by the core resets of ``reset_core`` and ``reset_both`` were within their bounds when cut, and no loop was left open at the end of a run.
Before the head hold, the R0 hold and the refills above the watermark, on commit 2bdeca8, the workload run itself missed both loops.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - clock
     - period
     - reaches
   * - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - everything but the APB slave
   * - ``apb_pclk``
     - 10 ns
     - the APB slave and its half of the handshake, asynchronous to ``clk``

In ``func`` both ``scan_mode`` and ``scan_en`` are 0, set by case analysis.
In ``shift`` ``scan_mode`` is 1 and ``scan_en`` is left free, with the shift budget of 4.0 ns as its input delay, so that ``shift`` times the shift paths, the capture paths at the tester's clock and the enable tree to every scan enable pin.
Both clocks run at 100 MHz in ``shift``, still asynchronous to each other. At the top ``scan_en`` has the shift budget against each clock, and its paths from one clock's delay into the other clock's flops are bounded by one shift period, without clock latency.
Every clock has 35 ps setup and 8 ps hold uncertainty in every mode, and cells and nets get 5% OCV.
The macros have a typical view only (0.7 V), so every mode's constraints derate them by 10%, early and late, and budgets take 240 ps for their clock-to-output.

The only crossings are the APB handshake (request and acknowledge through ``sync_bit``, with the data held stable) and the reset synchronizers.
Every path between the two clocks is bounded to 1,176 ps, one core cycle, without clock latency, and has no hold check.
The bound keeps the held data ahead of the request or acknowledge that announces it, which crosses through two flops.

Resets
------

What each reset alone does is in the Wateree-VLS interface, section Resets.
This section gives why the reset logic is built the way it is.

ASAP7 scan flops have no asynchronous reset, so every flop resets synchronously, except the reset synchronizers.
``rst_n`` and ``apb_presetn`` are asynchronous at the pins.
Each goes to a two-stage ``reset_sync`` in its own domain, built from non-scan flops with an asynchronous clear (``DFFASRHQNx1``).
It asserts with the pin, also at power-up before any clock edge, and releases on the second clock edge.
These four flops are not scan flops and stay out of the chains, so shifting never disturbs a reset.

A synchronous reset reaches the port flops only after the synchronizer and the distribution stages, two or more edges after the pin falls.
Without more, ``db_ready`` would stay 1 for those edges and take doorbells that the reset then loses, and at power-up the handshake flops would hold random values.
The handshake outputs at the pins (``db_ready``, ``desc_valid`` and ``apb_pready``) are therefore ANDed with the synchronizer output of their domain close to the pin.
They fall within gate delays of the reset pin.
The paths from ``rst_n`` are bounded to 1,176 ps and those from ``apb_presetn`` to 5,000 ps, and neither has a hold check.

The core reset is distributed as a registered, synchronous reset, one stage for each cycle of reach across the die.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - destination
     - stages after the synchronizer
     - note
   * - top flops
     - 1
     -
   * - ``u_le0``, ``u_le1``, ``u_va``
     - 2
     - at the partition's ``rst_n`` pin
   * - ``u_le2``, ``u_le3``
     - 3
     - at the partition's ``rst_n`` pin

These stages are the reset itself and take no reset term.
Every core flop sees the reset for the length of the pin's pulse plus the synchronizer's two release edges, delayed by its depth in the tree.
The depths differ by two edges, so the minimum length of ``rst_n`` must exceed that spread for all core flops to be in reset together, and no transfer between levels leaves a flop that is still running for one that is already in reset.
The interface's 8 cycles of ``clk`` leave several edges over that.
At the release the top leaves reset two edges before the east engines.
Nothing crosses in that gap, because the intake waits for every engine's ``enq_ready`` and the arbiter grants only offers it has registered.

A partition does not register its ``rst_n`` pin again. The pin is driven straight from the top's last reset stage, and inside the partition it is a buffer tree built by the timing repair, which adds no clock edge.
The testbench runs ``reset_core``, ``reset_apb`` and ``reset_both`` apply each reset at the interface's minimum length, and pass.

After the core reset every SRAM-backed table is swept to a known state with good check bits, all in parallel over 256 cycles: the attribute table (zero records, which are invalid), the lane engines' contexts and both pointer files.
No port takes a transfer until the sweep ends, except ``cr_*``, whose state is in flops.
``STATUS`` bit 0 reports the end of the sweep.

An update in the first cycle after the pin rises arrives while the top's distributed reset, and the arbiter's one edge behind it, are still held.
The east port stage therefore takes updates in a register without reset, and while the arbiter is in reset, and until the line has drained, passes them through a four-stage delay line, also without reset, instead of the direct path.
No update is lost and none overtakes an earlier one.
Neither holds anything longer than four cycles, so their power-up values are gone before the reset ends.

Floorplan
---------

Sizes
~~~~~

The first cut of the outlines came from the cell estimates at about 0.127 um2 a cell, the macros' LEF sizes and 56% utilization.
The first synthesis gave far more cells than estimated, 30,597 in the lane engine and 27,325 in the arbiter, which would have filled the first-cut outlines to 67% and 88% before scan and repair.
The outlines were widened, and the arbiter's made taller, then lowered twice as its RTL shrank, on the same grids (run record Partition outlines and placed timing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - lane engine
     - VL arbiter
   * - cells (estimate)
     - 22,000
     - 18,000
   * - cells of the first synthesis
     - 30,597
     - 27,325
   * - macros, um
     - 4 x 16.72 x 42.0, 2 x 8.36 x 33.6
     - 1 x 8.36 x 28.0
   * - macro area, um2
     - 3,371
     - 234
   * - first-cut outline, um
     - 164.16 x 66.96
     - 125.28 x 36.72
   * - outline, um
     - 194.40 x 71.28 (45 x 4.32 by 33 x 2.16)
     - 151.20 x 41.04 (35 x 4.32 by 19 x 2.16)
   * - cell area after global placement, um2
     - 4,433
     - 3,322
   * - utilization after global placement
     - 56.3%
     - 57.3%

Utilization counts the cells and macros inside each outline, and the project's floorplan check measures it.
The partitions start at 56% because the die is cost-bound.
The engine's height holds the 42 um context SRAMs and a strip of logic along its inner edge, and the arbiter's holds the 28 um FIFO macro with its halos and rows of logic above and below.
The top's own cells (12,000 estimated, 9,946 synthesized) and its two attribute SRAMs (2,809 um2) sit in the middle row, the channels and the west column.

The die follows from the rows and columns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - width, um
     - height, um
   * - edge margin (south, north)
     -
     - 2 x 2.16
   * - west column (attribute SRAMs, 16.72 um wide, from x = 0.54)
     - 21.60
     -
   * - two engines and the gap between them
     - 2 x 194.40 + 4.32
     -
   * - east margin
     - 2.16
     -
   * - two engine rows, the arbiter row and two row channels
     -
     - 2 x 71.28 + 41.04 + 2 x 6.48
   * - die
     - 416.88
     - 200.88

The die is 83,743 um2, with a ratio of 2.08:1.

Placement
~~~~~~~~~

.. code-block:: text

    +----+----------------------+--+----------------------+
    |attr|   LE0 (R0)           |  |   LE2 (MY)           |   north row
    |SRAM|  enq pins    cand pins  cand pins   enq pins   |
    | MY +------------+---------------------+-------------+
    |    | top west   |     VA (R0)         |  top east   |   middle row
    |attr| (dispatch, |  FIFO macro         | (enq 2/3,   |---> desc, cr
    |SRAM|  VL15, cfg)|                     |  port stage)|
    | MY +------------+---------------------+-------------+
    |    |  enq pins    cand pins  cand pins   enq pins   |
    |    |   LE1 (MX)           |  |   LE3 (R180)         |   south row
    +----+-----+----------------+--+---------+------------+
     APB, rst, scan             clk (south, centre)

The candidate buses decide the floorplan.
One lane engine design is placed in four orientations (R0 north-west, MY north-east, MX south-west, R180 south-east), and each faces the arbiter across a row channel.
Its 264 candidate, grant and return pins sit at the inner end of the edge that faces the middle row, on every second M5 track from 1 um inside that end (skipping the supply straps), so they cross the channel to the arbiter's pins as straight vertical hops.
Its enqueue pins sit at the outer end of the same edge, followed by the reset, error and scan pins.

Inside the engine the data flows from the enqueue pins past the stores to the candidate pins.
The context SRAMs stand along the outer edge in pairs, the two of a pair mirrored so that their pin edges face a shared channel (18.14 um) that opens to the logic below, and the pointer files follow as a pair with a 21.6 um channel.
The pointer files' pins are small squares along their pin edges, so the east file stands 0.108 um short of the 0.432 um grid, which puts their centres midway between M5 tracks, and a soft 3.24 um strip beside each pin edge is kept clear of cells for the nets that run along it.
On the grid the strip alone left 59 router violations, the east file 0.108 um east of the grid (pin centres on M5 tracks) 350, and 0.108 um short of it none (run record Partition routing and hand-off views).

The arbiter keeps R0 and is centred under the gap between the engines of a row.
Its pins for each engine stand exactly across the channel from that engine's, mirrored for engines 2 and 3.
The FIFO macro sits near its east edge, where descriptors leave, and its VL15, configuration, reset and scan pins face the top's west logic on M4.
The top's own logic takes the rest of the middle row and the west column.
The attribute SRAMs stand in the west column, centred on the middle row and mirrored so that their pins face east, and their pin access is checked at the first global route.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - top pins
     - edge
     - position
   * - ``db_*``
     - west
     - within the height of the middle row, on M6, 0.2 um clear of the top's M6 straps
   * - ``desc_*``, ``cr_*``
     - east
     - within the height of the middle row, on M6, 0.2 um clear of the top's M6 straps
   * - ``apb_*``, ``scan_*``, ``rst_n``, ``apb_pclk``
     - south
     - under the west column
   * - ``clk``
     - south
     - on the M5 track nearest the centre of the gap between LE1 and LE3

Grids
~~~~~

A pin of a mirrored copy must land on the track of the pin it faces, and a mirrored copy's tracks are its own reflected.
With the kit's M5 track offset of a quarter pitch, a reflection about a multiple of the pitch lands half a pitch off.
We therefore move the M5 tracks by half a pitch (offset 0.024 um) at every level, so that a track reflects onto a track about any multiple of 0.048 um, and the partitions' signal pins towards the arbiter are on M5 only.

* The x grid is 0.432 um, the least common multiple of the site width (0.054), the M1 and M3 pitch (0.036) and the M5 pitch (0.048).
* Partition widths and x origins are multiples of 4.32 um (ten steps of that grid), which is also the pitch of the partitions' M5 and M6 supply straps, so the straps and the pin slots, which keep clear of the straps, fall on one pattern in all four orientations.
* The y grid is 2.16 um, the least common multiple of the row height (0.270) and the M4 pitch (0.048), which is eight rows.
* Partition heights are odd multiples of 2.16 um, so the M6 straps (VDD at 1.08 + 4.32k and VSS at 3.24 + 4.32k from the lower edge) read the same in an MX copy.
* The row channels are 6.48 um, also an odd multiple of 2.16 um, which puts every partition's lower edge on the same phase of the 4.32 um supply pattern.

The floorplan check in CI verifies that every partition pin is on track in all four orientations.

Channels
~~~~~~~~

Channels between partitions are at most 8 um, because the die is cost-bound.
The row channels are 6.48 um and the gap between the engines of a row is 4.32 um.

The top routes on M1 to M7, and over a partition only M7, which is vertical.
The top's east-west wires therefore run in the row channels.
Their main load is the enqueue buses of engines 2 and 3 (74 wires each), carried past the arbiter to the top's east logic.
A 6.48 um channel holds 135 M4 and 101 M6 tracks, less the top's straps, so a bus in each row channel takes about a third of the horizontal tracks, with room left for repeaters and scan.
The candidate buses cross the channels on M5 and take no tracks along them.
The 4.32 um gap carries the clock and a few top nets north and south.

The first global route trial of the top, with the partitions as abstracts, left one gcell edge over capacity by one track, in the 4.3 um channel between the lower attribute SRAM and LE1, where the SRAM's east pins turn towards the middle row.
With the present placement the top routes there without overflow, and detailed routing ends with no violation, 193,517 um of wire on M1 to M7 (run record Top power grid, section Placement, tree and routing, commit 6a8f023).
Routed on the partitions' own views, the top met 7,101 router violations against their abstracts, which obstruct M1 to M6 over the whole outline up to the pins.
It now routes against copies whose obstructions within 1 um of the outline are the partitions' own metal, read from their GDS, with no violation (run record Top to GDS on the partitions' own views).

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - supply
   * - partitions
     - M1 to M6
     - M5 strap pairs and M6 straps on a 4.32 um pitch, pins on M6
   * - top
     - M1 to M7 (clock on M4 to M7)
     - M5 pairs and M6 straps in its own area, M7 landings, M8 and M9 mesh over the die

Spare cells
~~~~~~~~~~~

Every level carries spare cells from its base layers, so that a late logic fix can be made by changing metal and vias only.
The spares stand in clusters of 17, and every cluster holds the kinds below.

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 46

   * - kind
     - cell
     - per cluster
     - what a fix would use it for
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity of an enable or a flag, the second input of a mux select
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - a hold delay or a long wire to a new load
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - qualifying an enable, a valid or an error condition, and OR-ing a new condition into a status or error bit
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - set and hold terms of a sticky flag or a state bit, and the arbiter's priority terms
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 2
     - a counter or pointer bit, parity, a compare
   * - AO22 (2:1 mux with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - a select between two sources, such as a read-data field of an APB register or a pick of the arbiter
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a new state, status or configuration bit, with a synchronous reset from a gate
   * - tie high, tie low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - a constant for a disabled feature or a changed reset value
   * - cluster tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds the inputs of the cluster's other spares, not a spare itself

The kit's library at this site has no 2:1 mux, so the AO22 with one of the inverters stands for it.
The likeliest late fixes in the lane engine are to an enable or a counter of the prefetch and the write-back buffer, and to the status and error paths of the stores (parity and ECC flags).
In the arbiter they are to the selection terms and the credit and deficit compares, and at the top to the dispatch of doorbells and to the APB registers and their read data.
A typical fix of this kind needs about three two-input gates, a compare or count bit, a select, an inverter and now and then one new register, so a cluster covers about two fixes of gates alone, or one that needs a new register.
A wide fix, such as a 12-bit compare or a column of a parity matrix, needs the XOR gates of several clusters and is not what the spares are sized for.
Every spare is an RVT x1 or x2 cell, for leakage. A fix on a path that closed with SLVT cells is slower in spares (an RVT NAND2 is about 1.5 times an SLVT one at SS), and the frozen base allows no resizing afterwards.

Count and places
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - lane engine
     - VL arbiter
     - top
   * - synthesized cells (release 1.3)
     - 25,201
     - 17,613
     - 9,483
   * - clusters
     - 18
     - 13
     - 10
   * - spare cells, cluster ties not counted
     - 306 (1.21%)
     - 221 (1.25%)
     - 172 (1.81%)
   * - spare flops on ``clk`` (on ``apb_pclk``)
     - 18
     - 13
     - 10 (2)
   * - largest distance from a logic cell outside the keep-outs to a cluster, um
     - 20.7
     - 21.5
     - 46.3
   * - the same for logic cells in the keep-outs, um
     - 23.2 (115 cells)
     - none in them
     - 82.6 (2,256 cells)
   * - largest distance from a point of a free row to a cluster, um
     - 25.3
     - 21.4
     - 125.8

The clusters are placed by a flow step after the last global placement and before detailed placement and the clock tree, at every level.
The bounding box of the level's logic is cut into a grid with about three bins a cluster, and each bin that holds at least a fifth of the mean count of logic cells gets an anchor at its logic cell nearest the bin's centroid.
The fullest bin gets the first cluster, and each further cluster goes to the anchor farthest from those already taken, so that the largest distance from any logic cell to a cluster stays small.
No anchor may stand in a keep-out: a placement blockage grown by 0.5 um (the pointer files' pin strips in the lane engine), a macro or partition grown by 1.08 um, or a channel of under 12 um between two macros or partitions that face each other (the top's row channels and engine gap, and the gap between the attribute SRAMs).
The cells of a cluster are laid out in two rows from the anchor and legalized with the rest by detailed placement.
The step has no random input, so a level built twice gets the same spares in the same places.
The whole block holds 1,617 spares (four lane engines, the arbiter and the top), 97 of them flops.
The top's row channels and engine gap hold 2,256 of its cells, port stages and repeaters of the buses that cross them, and no cluster may stand there, so a fix to them reaches a cluster in the middle row up to 82.6 um away.
The reach from row points is larger than from logic cells because the rows of the channels and of the top's empty corners count too.
The figures are the flow's own report after detailed placement in the recorded build of release 1.4 (partitions on commit 0bfa239, the top on 69673ea).
The top's cluster nearest the mean place of the ``apb_pclk`` registers gets two more scan flops, clocked by ``apb_pclk``, so that a new APB register needs no crossing.

Ties and keeping
^^^^^^^^^^^^^^^^

* Every input of a spare gate hangs on the cluster tie's net (``spare_cNN_low``), and every output is open.
* Gates, cluster ties and their nets carry ``dont_touch`` in the database, so no repair sizes, buffers or removes them.
* The flop has no ``dont_touch``, because the tree builder stops on a sink that has one (ODB-0370).
  Its data, scan data and scan enable inputs are on the cluster tie, and its clock pin is joined to ``clk`` before the tree is built, so the tree balances it like any register.
  A fix then reconnects only its data and output, with no new clock wire and no unbalanced branch.
  The clock load that this costs is one flop's clock pin a cluster, 97 in the whole block, and the run record gives its power.
* The spare flops are scan flops outside the chains, since they are placed after the chains are stitched.
  The chains and their lengths stay as released.
  A fix that takes a spare flop into use must also stitch it into the nearest chain (its scan enable to ``scan_en``, its scan input from one flop of the chain and its output to the next), which is again metal only, to keep full scan.
* Every spare is named ``spare_cNN_KIND`` (``spare_c03_nand1``, say), so reports, the scan check and a frozen comparison can name them by pattern.

Each check treats the spares as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - spares
   * - scan flush and gate trace
     - outside every chain, no clock gate among them, so the traced chains and gates are those of release 1.3
   * - sign-off ``equiv`` and ``rtl``, ``make equiv-final``
     - cells that drive nothing, so no output, register or macro input of the RTL depends on them; the spare flops are registers with no fan-out
   * - sign-off ``structure``
     - judged as they stand, with no entry of their own
   * - LVS
     - ordinary cells of the netlist and the layout
   * - SLVT share
     - counted as RVT cells in the share
   * - power and IR drop
     - leakage of every spare and the clock pins of the spare flops, in the level's own figures
   * - utilization
     - counted as cells of the level

Metal-only changes
^^^^^^^^^^^^^^^^^^

A fix to a released level is made on its final database by ``make LEVEL-eco-metal``.
The changed RTL is synthesized twice, as usual for the sign-off comparison and once with only the spare kinds for the patch.
The patch is the fan-in cone of every register, output and macro input whose next-state function changed, down to registers, ports and macro outputs, which keep their names.
Each gate and flop of the patch is mapped onto the nearest free spare of its kind, and the stage fails, naming the gate, when no spare of that kind is left within reach.
Only the patch's nets are routed again, and the run record compares the nets that the router touched with the patch's own.
Because the patch is a whole cone down to registers, a change inside a wide cone (a load mux on many bits, or an enable behind a clock gate that synthesis inferred) takes far more spares than the gates that changed, and the stage then fails rather than spreading over distant clusters.
After a fix to a partition, its views are written again and the top's checks, flat timing and hand-off are run on them.
Sign-off judges the result with its frozen comparison against the base database, which must keep the base layers (the same cells in the same places, fill included), the pins, their order and the outline.

Power
-----

The sign-off power check prices each level at TT from the activity of the testbench's ``workload`` run on the final netlist, over the whole run (32,359 ns, 27,516 cycles of ``clk``).
To what a macro's Liberty states it adds the limits' estimate for that macro (2.0 mW per 256x64, 3.0 mW per 256x128 and 1.5 mW per 1R1W macro, 51.5 mW in all), and the top counts each partition at the figure of that partition's own run.
The lane engine's own run takes its activity from ``u_le0`` alone, so the top counts ``u_le0`` four times.
Glitches are not counted, since the activity comes from a run without cell delays.

Release 1.2 has no clock gate.
The macro views charge 1.345 pJ on each edge of each clock pin, with or without an access, and every SRAM clock pin toggles on every edge.

Power by class at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 sign-off runs of commit fd6afa9 (20:02 to 21:28 on 2026-12-24, the build of the release run) split as below, in mW.
``make power-classes`` splits each level's sign-off folder this way (``scripts/power_classes.py``), and the tables of these runs are kept in ``runs/power``.
A buffer or inverter counts as clock tree when its output net is reached from a clock port through buffers, inverters and clock gates in the final netlist.
The SRAM clock pins are priced from the macro Liberty's energy on each edge and the pin's toggle rate in the activity.
In every level the classes add up to the run's power within 0.01%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - lane engine
     - VL arbiter
     - top, own
   * - SRAM clock pins
     - 18.30
     - 4.58
     - 4.58
   * - SRAM other pins and leakage
     - 0.77
     - 0.14
     - 0.26
   * - SRAM estimates of the limits
     - 11.00
     - 1.50
     - 6.00
   * - flops
     - 4.48
     - 4.29
     - 2.90
   * - latches
     - 0.00
     - 0.00
     - 0.01
   * - clock gates
     - 0
     - 0
     - 0
   * - clock tree
     - 2.32
     - 1.86
     - 1.50
   * - logic
     - 0.12
     - 0.46
     - 0.13
   * - leakage of the standard cells
     - 0.01
     - 0.01
     - 0.00
   * - total
     - 37.00
     - 12.83
     - 15.38

The whole block is 176.23 mW, the sum of the unrounded figures of 15.38, 4 x 37.00 and 12.83 mW.
Of that, the SRAM clock pins take 82.35 mW (47%) and the limits' estimates, which no clock gate changes, 51.5 mW (29%).
A flop's power is nearly all in its clock pin. An SDFHx1 that holds its state draws 1.03 uW in the lane engine's table, 1.21 fJ a cycle, and the clock tree's switching carries the pin's capacitance besides.

SRAM port access rates
~~~~~~~~~~~~~~~~~~~~~~

We count, for every SRAM port, the cycles with an access: ``ce`` of the single-port SRAMs, and ``ren`` and ``wen`` of the register files.
``make access-rates`` runs the twelve runs of the testbench in the simulator on the RTL, with counters bound into the SRAM wrappers and the pointer store (``tests/power/access_count.sv``, which the sign-off testbench does not include), and ``scripts/access_rates.py`` prints every instance.
The table below comes from its run on the RTL of commit 28fc007, which is release 1.2's RTL without clock gates and has the function of release 1.3.
A rate is the share of all ``clk`` cycles of the run, reset and sweep included, as in the power window.
The first column is the enable pin's duty in the release 1.2 sign-off activity of ``workload`` on the final netlist, of ``u_le0`` for the engines.
The other columns give, for the engines, the highest of the four.
The simulator draws other random numbers than the sign-off command's, so its ``workload`` run takes 27,321 cycles against 27,516, and its rates differ from the duties by up to 0.22 points.
All figures are in percent.

.. list-table::
   :header-rows: 1

   * - port
     - 1.2 duty
     - ``workload``
     - ``one_lane``
     - ``starvation``
     - ``credits``
     - ``arbitration``
     - ``config``
     - ``errors``
     - ``vl15``
     - ``races``
     - ``reset_core``
     - ``reset_apb``
     - ``reset_both``
   * - context bank 0, ``ce``
     - 1.52
     - 1.62
     - 5.45
     - 12.35
     - 3.26
     - 0.80
     - 2.07
     - 4.79
     - 3.46
     - 3.12
     - 30.72
     - 4.14
     - 33.38
   * - context bank 1, ``ce``
     - 1.53
     - 1.52
     - 5.79
     - 5.83
     - 1.98
     - 0.84
     - 2.05
     - 4.25
     - 4.00
     - 4.71
     - 30.68
     - 5.15
     - 33.31
   * - context bank 2, ``ce``
     - 1.86
     - 2.11
     - 5.58
     - 4.24
     - 2.00
     - 0.88
     - 0.93
     - 4.45
     - 3.40
     - 2.88
     - 30.74
     - 4.86
     - 33.34
   * - context bank 3, ``ce``
     - 1.58
     - 1.82
     - 6.10
     - 4.29
     - 2.00
     - 0.86
     - 0.95
     - 4.38
     - 3.52
     - 3.32
     - 30.70
     - 4.35
     - 33.32
   * - pointer file 0, ``ren``
     - 0.01
     - 0.01
     - 5.63
     - 6.16
     - 0.01
     - 0.02
     - 0.00
     - 0.55
     - 0.00
     - 0.03
     - 0.00
     - 0.00
     - 0.00
   * - pointer file 0, ``wen``
     - 0.69
     - 0.69
     - 5.89
     - 6.69
     - 0.40
     - 0.20
     - 0.43
     - 2.56
     - 1.95
     - 0.70
     - 17.14
     - 1.06
     - 18.54
   * - pointer file 1, ``ren``
     - 0.05
     - 0.11
     - 4.18
     - 1.27
     - 0.00
     - 0.00
     - 0.00
     - 0.92
     - 0.00
     - 1.20
     - 0.00
     - 0.00
     - 0.00
   * - pointer file 1, ``wen``
     - 0.73
     - 0.79
     - 4.44
     - 1.81
     - 0.40
     - 0.19
     - 0.43
     - 2.94
     - 1.95
     - 1.88
     - 17.14
     - 1.06
     - 18.54
   * - descriptor FIFO, ``ren``
     - 68.68
     - 68.90
     - 41.45
     - 14.80
     - 8.16
     - 63.56
     - 91.20
     - 26.72
     - 34.41
     - 23.16
     - 4.93
     - 85.88
     - 8.00
   * - descriptor FIFO, ``wen``
     - 68.68
     - 68.90
     - 41.45
     - 14.80
     - 8.16
     - 63.56
     - 91.20
     - 26.72
     - 34.41
     - 23.16
     - 5.05
     - 85.88
     - 8.01
   * - attribute SRAM 0, ``ce``
     - 2.48
     - 2.58
     - 1.38
     - 7.29
     - 2.44
     - 1.77
     - 2.78
     - 4.83
     - 4.43
     - 4.59
     - 30.79
     - 3.80
     - 33.44
   * - attribute SRAM 1, ``ce``
     - 2.49
     - 2.51
     - 1.66
     - 2.33
     - 2.04
     - 1.75
     - 2.78
     - 4.66
     - 4.33
     - 4.77
     - 30.80
     - 3.80
     - 33.43
   * - cycles
     - 27,516
     - 27,321
     - 72,499
     - 34,438
     - 47,338
     - 105,407
     - 43,987
     - 33,382
     - 9,506
     - 27,669
     - 56,317
     - 17,338
     - 26,402

In ``workload`` every engine port is accessed in at most 2.2% of the cycles and each attribute SRAM in 2.6%, while the descriptor FIFO is written and read once for each descriptor, in 68.9% of the cycles.
The reset runs are the busiest for the engines and the attribute table, because every core reset sweeps each table for 256 cycles.

Clock gating plan
~~~~~~~~~~~~~~~~~

Release 1.3 gates clocks in two ways, and aims at 125 mW or less for the whole block at the workload, with every level below its release 1.2 figure.

* Every SRAM clock pin is driven by its own ``ICGx1_ASAP7_75t_R`` in the SRAM wrapper, which layout sizes to ``ICGx5_ASAP7_75t_R`` beside the macro's clock pin (section Clock tree), enabled in the cycles with an access on that port: ``ce`` for ``sram_sp_256x64`` and ``sram_sp_256x128``, ``ren`` for the read clock and ``wen`` for the write clock of ``regfile_128x64`` and ``regfile_64x64``.
  That is 36 gates for the 36 clock pins of the 27 macros.
  The gates are instances in the RTL, because synthesis infers a gate only from a register's load enable and never for a macro's clock pin.
  The macro still sees its enable, and it does nothing on an edge without it, so the gated clock changes no function.
* Registers with a common load enable are gated by gates that synthesis infers.
  The RTL keeps every register and its path as written, and synthesis chooses the groups and their enables.
  A group gets a gate from 4 flops on (section Break-even of a register gate).
  The equivalence proof reads synthesis' hints, which name every inferred gate and its enable, since a gate changes the clock of its flops and the proof must know why that keeps the function.
* Every gate has its test enable (``SE``) on ``scan_en``, and the enable tree of section Scan drives every gate's ``SE`` pin.
* Layout may size a gate to ``ICGx2`` to ``ICGx5``. The ``DC`` forms stay barred, as does every other cell that was barred at release 1.2.

The gate's enable is timed as a setup and hold check at the gate's ``ENA`` pin against the gate's own clock, which the flop's load enable was not.
The context banks' enables are decided late in the cycle (the refill and enqueue issue), so that check at SS, and the gate's delay ahead of each SRAM clock pin within the 240 ps budget of the SRAMs' clock-to-output, are reported as a class of their own in every level's final timing (run record Release 1.3 power).
No gate enable has a timing exception.

Scan and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The gate's latch is open while ``clk`` is low and holds ``ENA`` or ``SE`` through the high phase, and ``GCLK`` is ``clk`` ANDed with the latch.

* In shift ``scan_en`` is 1, so every gate is open on every edge, whatever its functional enable holds, and every chain shifts on every edge as it did without gates.
* In capture ``scan_en`` is 0, so each gate follows its functional enable, computed from the state just shifted in. A flop whose group is disabled keeps its value, as its load enable would have kept it, so the captured state is the one the design reaches in function from that state.
* ``scan_en`` must settle at every gate's ``SE`` pin before the rising edge, like the enables, so the ``shift`` constraints time it there.
* The SRAMs are not scanned. In shift their gates are open, and their enables come from shifting flops, as at release 1.2, where their clocks ran on every edge. The tables are swept at the next core reset.

Reads whose data is not used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated SRAM clock pulses in every cycle with an access, so a read whose word no cycle uses costs a clock pulse for nothing.
We read the RTL of each reader: ``le_ctx_store`` with the refill and enqueue issue of ``lane_engine``, ``le_ptr_store``, ``top_attr_store`` with ``top_lookup`` and ``top_regs``, and ``va_desc_fifo``.

* Next-pointer files. A refill reads the popped head's entry also when the write-back buffer holds a pending write of that entry (``forward``). The pointer store then takes the forwarded pointer, and neither the word read nor its error flags are used.
  The counters count these reads. In ``workload`` they are 3 of 3 reads of file 0 and 30 of 31 of file 1 in ``u_le0``, below 3 uW of clock power for each engine. In ``one_lane`` they are at most 3,207 of 4,081 and 2,816 of 2,880, 4.4% and 3.9% of the cycles, about 0.19 mW for the engine.
  Release 1.3 takes these reads away: a file's ``ren`` is ``read && !forward`` for its half of the QPs, so the read port's gate stays shut in a forwarded cycle. The decode already takes the forwarded pointer and masks the error flags in that case, so the outputs do not change, and the loop and throughput figures are those of release 1.2 (run record Release 1.3 power).
* Context banks. A refill reads a bank only when the write-back buffer does not hold its QP (``r0_sram``), and an enqueue only when neither a prefetch entry nor the buffer holds it (``e0_sram``). Every word read goes to the landing register or to E2 and is used. None found.
* Attribute SRAMs. A lookup reads only for a granted doorbell, whose record is checked, and a register access reads the word that it returns or merges. None found.
* Descriptor FIFO. A read is issued only when its word finds a free output or skid register. None found.

Break-even of a register gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-gate-energy`` has the timer's own power engine, which the sign-off power check uses, price a flop's clock pin and ``ICGx1_ASAP7_75t_R`` from the typical Liberty, at 850 MHz with 20 ps at the clock port (``scripts/clock_gate_energy.py``).
An SDFHx1 that holds its state then draws 1.0287 uW, against 1.0285 uW for such a flop in the lane engine's release 1.2 table.
Energies a cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - internal, fJ
     - pin capacitance, fF
     - with the pin's C V^2, fJ
   * - ``SDFHx1_ASAP7_75t_R`` (9,864 flops in the three levels' tables)
     - 1.210
     - 0.476
     - 1.443
   * - ``SDFHx2_ASAP7_75t_R`` (1,215)
     - 1.209
     - 0.466
     - 1.438
   * - ``SDFHx4_ASAP7_75t_R`` (203)
     - 1.715
     - 0.626
     - 2.022
   * - ``SDFHx1_ASAP7_75t_L`` (44)
     - 1.252
     - 0.492
     - 1.493
   * - ``DFFHQNx1_ASAP7_75t_R`` (none)
     - 1.174
     - 0.475
     - 1.406
   * - gate, enabled (with its ``GCLK`` arc)
     - 0.961
     -
     -
   * - gate, disabled
     - 0.337
     -
     -
   * - gate's ``CLK`` pin on the tree
     -
     - 2.139
     - 1.048
   * - one toggle of the gate's ``ENA``
     - 0.312
     -
     -

The ``GCLK`` output switches the pins of its flops and its wire only in enabled cycles, which is the flops' own C V^2 at the rate r.
A gate on n flops whose load enable is active in a share r of the cycles pays when n (1 - r) E_flop > r E_enabled + (1 - r) E_disabled + E_pin + 2 r (1 - r) E_toggle, where the last term takes the enable as independent from cycle to cycle.
The gate's wire is taken as the wire that its flops had on the tree, and the load enable's multiplexer that the gate replaces is not counted, which favours no gate.
For SDFHx1 the smallest group that pays is:

.. list-table::
   :header-rows: 1

   * - r
     - 0
     - 0.25
     - 0.5
     - 0.75
   * - gate's own energy a cycle, fJ
     - 1.39
     - 1.66
     - 1.85
     - 1.97
   * - n_min
     - 1
     - 2
     - 3
     - 6

We take 4 flops as the smallest group.
A group of 4 pays while its enable is active in less than 66% of the cycles, 2 only below 39% and 3 below 56%, and synthesis does not know the rates.
A gate on a group that is always enabled costs its own 2.0 fJ a cycle (1.7 uW), and each gate adds an enable path with a clock gating check, so smaller groups would add checks for little gain.

Register groups and their enable rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``workload`` at gate level on the synthesized netlists of commit 0db2d80, whose synthesis infers gates for groups of 4 bits or more, with every clock gate replaced by a model that counts the cycles it is open (``make gate-rates``, ``scripts/gate_rates.py`` with ``tests/power/clock_gate_count.v``).
The run passes, and its SRAM gates open in exactly the cycles that the RTL's counters count, 1.62% for context bank 0 of ``u_le0``.
Every gate's flops and duty are kept in ``runs/power``.
The saving is each gate's flops' clock energy in its closed cycles less the gate's own energy, at the energies of section Break-even of a register gate, which makes it an estimate on a netlist without scan flops or clock tree.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 12 30 12

   * - level
     - gates on SRAMs, inferred
     - flops behind inferred gates
     - mean duty, by flops
     - flops by duty up to 1%, 10%, 25%, 50%, 66%, 100%
     - saving, mW
   * - lane engine (``u_le0``)
     - 8, 691
     - 3,947 of 4,473
     - 0.71%
     - 3,507, 440, 0, 0, 0, 0
     - 3.87
   * - VL arbiter
     - 2, 506
     - 2,335 of 4,129
     - 7.51%
     - 1,912, 76, 155, 64, 0, 128
     - 1.97
   * - top
     - 2, 236
     - 1,342 of 2,845
     - 0.81%
     - 1,116, 226, 0, 0, 0, 0
     - 1.31

The other three engines differ from ``u_le0`` by less than 0.01 mW.
Only 22 gates cost more than they save, all in the arbiter: those of the descriptor FIFO's output and skid data registers (128 flops), which load whenever the output register is free or the skid register is empty, so in every cycle of a workload whose packet builder is always ready. Together they cost 38 uW.

Expected power at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a gate, an SRAM clock pin takes its 2.69 pJ only in the cycles with an access, so its power scales with the port's access rate.
The table prices the SRAM clock pins at the release 1.2 duties of the workload, with each gate's own energy at its rate, and takes the register gates' saving from the gate-level run above.
It keeps the flops, clock tree and logic otherwise at their release 1.2 power, all figures in mW.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 12 10 14 18

   * - level
     - release 1.2
     - SRAM clock pins, 1.2
     - with gates
     - SRAM gates
     - register gates' saving
     - expected
   * - lane engine
     - 37.00
     - 18.30
     - 0.18
     - 0.01
     - 3.87
     - 15.03
   * - VL arbiter
     - 12.83
     - 4.58
     - 3.14
     - 0.00
     - 1.97
     - 9.43
   * - top, own
     - 15.38
     - 4.58
     - 0.11
     - 0.00
     - 1.31
     - 9.61
   * - whole block
     - 176.23
     - 82.35
     - 3.99
     - 0.04
     - 18.75
     - 79.15

The target is 125 mW or less for the whole block at the workload, with every level below its release 1.2 figure.
The SRAM gates alone bring the block to 97.9 mW, 27.1 mW (22%) under the target, and with the register gates the estimate is 79.2 mW, 45.9 mW (37%) under it.
The arbiter keeps the least margin to its release 1.2 figure, 1.43 mW with the SRAM gates alone and 3.40 mW with both, since its FIFO is accessed in 69% of the cycles.
These figures are estimates. The sign-off power check of the release 1.3 layout gives the figures that count, with scan flops, the clock tree and the gates' wires.

The sign-off power checks of the release 1.3 layout give 14.39 mW for each lane engine, 9.34 mW for the arbiter and 9.64 mW for the top's own cells, 76.56 mW for the whole block, 48.4 mW (39%) under the target (run record Release 1.3 power).
Every level is below its release 1.2 figure.

Power grid and IR drop
----------------------

Each partition has M5 strap pairs and M6 straps on a 4.32 um pitch, with its supply pins on M6.
The top's M8 straps (2.0 um wide, the widest the rules allow) run east-west on a 12.96 um pitch for each net, VDD on 3.24 + 12.96j and VSS 6.48 um above.
Because every partition's lower edge is on the same phase of the 4.32 um pattern, each M8 strap lies directly over a partition M6 strap of its own net, in all four orientations.
They are joined by via stacks through M7 landings (0.544 um wide, every 10.8 um for each net).
A landing reaches from under its M8 strap to the M6 straps of its own net 4.32 um above and below (9.03 um in all), so every partition strap of that net is joined in every landing column, and 3.9 um of M7 stays open between the landings of a column for the top's signals.
Landings only as long as the M8 strap's footprint joined one partition strap in three and, in the planning drop estimate, left 3.55% on VDD and 9.41% on VSS, against 0.96% and 1.36% with the present landings (run record Top power grid, estimates on planning abstracts at 211 mW).
A second M8 set copies each of these straps 3.24 um south, with its vias to M7 and M9. It lies inside the landings of its own net, so it needs no more M7, and it halves the east-west resistance of the mesh.
The M9 straps (2.0 um wide) run north-south on an 8.64 um pitch for each net, VSS 4.32 um east of VDD.
The sign-off drop analysis draws each partition's whole current at one point of its pins.
With 1.6 um M8 and M9 straps and one M8 set it read 2.27% on VSS, against 2.0%, and with both changes 1.52% (run record Whole sign-off runs on a clean rebuild).
In its own area the top has M5 pairs and M6 straps under the M8 straps.

The mesh is fed from 16 um bumps in a checkerboard of 21.6 um, so the bumps of each net are 43.2 um apart, and every bump is centred on an M9 strap of its own net.
The IR analysis models each bump as source points every 3.6 um along the M9 strap under it.

The drop inside a partition adds to the drop of the top's mesh at that partition's pins, so the 3% limit of static IR drop is shared out.
The top has 2.0%, and each partition 1.0%, of the supply.
The top takes the larger share because it carries the current of the whole die from the bumps, while a partition carries only its own over a short M6 and M5 grid.

Macro power is taken as 2.0 mW per 256x64, 3.0 mW per 256x128 and 1.5 mW per 1R1W macro (estimates).
That is 11.0 mW per lane engine, 1.5 mW for the arbiter and 6.0 mW for the top's attribute SRAMs, 51.5 mW in all.
Cell power comes from the activity of the testbench's ``workload`` run.
The planning abstracts carry 42 mW for each lane engine and 32 mW for the arbiter, estimates from the slow libraries at 10% input activity.

The sign-off power check gives 37.0 mW for one lane engine and 12.9 mW for the arbiter at the workload's activity, and both partitions' drop checks pass (run record Partition sign-off runs, runs of 06:36 and 06:50).

.. note:: value from the sign-off run of the top: its power, and the worst static drop of each level.

Clock tree
----------

``clk`` enters at the south edge in the gap between LE1 and LE3 and rises in that gap to the die centre.
All five partition clock pins sit near the centre: each engine's at the inner corner of the edge that faces the middle row, and the arbiter's at the middle of its south edge.
The top's tree balances those pins against each partition's own insertion delay, read from the partition's timing views, so that a port register in one partition and the register it faces in another see the same edge within the skew allowance of the port budgets.
The attribute SRAMs' clocks come from the register tree, not from the tree that feeds the partition pins, which arrives a partition's insertion delay early, and each SRAM has a buffer of its own beside the nearest leaf buffer, so that the leaf keeps its load and slew.
``apb_pclk`` reaches only the APB slave and its synchronizers in the south-west, with a small tree of its own.

The tree is built through the clock gates of section Power, so each gate's flops are balanced with the free ones, and a gate's own clock pin sits one gate delay earlier in the tree than its flops.
Every gate that clocks a macro is sized to ``ICGx5_ASAP7_75t_R`` and placed beside the macro's clock pin before the tree is built, because an ``ICGx1`` placed freely gave the top's first attribute SRAM a 658 ps clock edge.
At the top, the attribute SRAMs' gates, not the SRAM pins, hang on the buffers beside the nearest leaf.

On the final layout, with the partitions' registers taken at their pin arrival plus their views' largest insertion delay, the top's registers are clocked at 389 to 407 ps and the partitions' at 408 to 416 ps at the slow corner, and at 209 to 224 ps against 225 to 237 ps at the fast corner (run record Top to GDS on the partitions' own views).
Hung directly on a leaf, the SRAMs had raised that leaf's slew to 107 ps at TT, against a limit of 60 ps, which is why each has its own buffer.

Port budgets
------------

Top ports, each valid/ready interface giving its outside share to both directions:

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 24

   * - port group
     - edge
     - clock
     - budget in ``func``
   * - ``db_*``
     - west
     - ``clk``
     - 530 ps in and out
   * - ``desc_*``
     - east
     - ``clk``
     - 470 ps in and out
   * - ``cr_*``
     - east
     - ``clk``
     - 590 ps in
   * - ``apb_*``
     - south, west part
     - ``apb_pclk``
     - 4.0 ns in and out
   * - ``scan_*``
     - south, west part
     - ``clk``, ``apb_pclk``
     - 4.0 ns in and out in ``shift``
   * - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - south
     -
     -

In ``shift`` every port is held to 4.0 ns in and out at 100 MHz.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

Every partition port is registered inside the partition, on both sides of a channel, so a path between partitions is a clock-to-output, an output buffer, a channel wire and an input register.
One set of budgets serves every neighbour, so one lane engine set holds in all four positions.
In ``shift`` every partition port has 4.0 ns either way.
Every partition input has a minimum delay of 0, so hold at the inputs is repaired once the tree is built: the arbiter took 1,978 hold buffers for its 1,100 inputs and the lane engine 100 (run record Partition outlines and placed timing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition budget in ``func``
     - outside share
     - left inside
   * - output
     - 741 ps
     - 400 ps to the pin
   * - input
     - 500 ps
     - 641 ps from the pin
   * - ``scan_out``, launched by a lockup latch on the clock's low phase
     - 300 ps
     -

The inside shares are the 1,176 ps cycle less the 35 ps setup uncertainty and the outside share.
The budgets count from the mean clock arrival at the partition's registers, so the flow reads them only once the tree is built and the wires are estimated or extracted; read on ideal wires, the reference register was one clocked 30 ps early, and the arbiter's inputs read up to -26 ps of hold (run record Partition routing and hand-off views).
A source partition's output reaches its pin by 400 ps and the destination takes it from 500 ps, so 100 ps remain for the channel wire and the clock skew between the two partitions' pins.

The top's own timing on its final layout, with the partitions by their views, meets with 41.2 ps of setup slack at SS and 16.8 ps of hold slack at FF in ``func`` (run record Top to GDS on the partitions' own views).
Flat timing over the routed netlists of all three levels with each level's extracted parasitics meets in both modes at both corners, with 50.8 ps of setup and 10.8 ps of hold slack in ``func`` at worst (run record Project checks on the routed databases).
Of the 52,430 setup endpoints in ``func``, 2,071 have their worst path across a partition edge, and the worst of these keeps 211.7 ps at the slow corner.
The worst crossing hold path keeps 59.6 ps at the fast corner.

Scan
----

Full scan.
Flops are swapped to scan flops after the floorplan, and the chains are stitched by location after the first global placement.

* Each partition has two chains (``scan_in[1:0]``, ``scan_out[1:0]``), ordered along a serpentine of 5.4 um bands from the south edge upwards and cut to equal length.
* Each chain ends in a lockup latch open on the clock's low phase before its scan output, since it leaves the partition there and the next flop sits under another insertion delay.
* The top has ten ``clk`` chains, two through each partition.
  Chain ``n`` runs from ``scan_in[n]`` through half of its share of the top's flops, a lockup latch, the partition's own chain, and the other half to ``scan_out[n]``.
  Each top flop joins the chain whose partition entry is nearest, up to an equal share.
* The ``apb_pclk`` flops form their own chain (``scan_apb_in``, ``scan_apb_out``).
* ``scan_out`` is gated by ``scan_mode``, so it is constant in ``func``.
* ``scan_en`` has its own buffer tree, two levels under the port, whose last buffers each drive a group of at most 24 scan enable pins, grouped by halving the area along its longer side.
* The layout's repairs run in ``func`` with ``scan_en`` at 0, and a ``shift`` pass after each repair stage mends the enable tree's slew and the hold of the shift paths, with ``scan_en`` free as in the ``shift`` constraints.
* Every clock gate has its test enable on ``scan_en``, so ``scan_en`` reaches the scan flops and the gates (section Power). The gates that synthesis infers come with their test enable tied low, and the scan swap moves it to ``scan_en``.
* The four reset synchronizer flops are not in any chain.

The chains as stitched (run record Project checks on the routed databases, commit 35a1c89):

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - level
     - chains
     - flops per chain
     - lockup latches per chain
   * - lane engine
     - 2
     - 2,224 and 2,225
     - 1
   * - VL arbiter
     - 2
     - 2,064 and 2,065
     - 1
   * - top, ``clk``
     - 10
     - 2,340 to 2,501
     - 2
   * - top, ``apb_pclk``
     - 1
     - 88
     - 0

The project's scan check traces every chain in the stitched netlist and shifts patterns through it in the simulator, and every chain came out after exactly its traced length.
It also traces the SE of every clock gate back to ``scan_en`` through buffers, because the flush alone misses a gate whose SE is tied low in two common cases.
A macro's gate clocks no flop, and a gate that synthesis inferred for registers with a synchronous reset takes that reset into its enable, so it is open while the flush holds the reset.
On the final DEFs of the partitions and the top (runs of 23:58 to 00:09 on commit f6689d3) the trace found 699 gates in the lane engine, 508 in the arbiter and 3,542 in the top with its partitions, each with SE on ``scan_en``, and every chain shifted.
Of the lane engine's 691 inferred gates, 679 clock registers with a synchronous reset.
A copy of the lane engine's final DEF with SE tied low at the gate of context bank 2 and at the first inferred gate passed the shift on both chains and failed the trace (``make check-scan-gate-negative``, 00:13 on commit 9b4d940).

Verification
------------

The specification and a reference model come before the RTL.
The self-checking testbench is written from the specification, independently of the RTL, in twelve runs. They were planned at about 15 s in all and took 30.4 s of simulation in the top's whole sign-off run of 11:46, and 31.0 s with the burst of ``one_lane`` in the top's bench run of 17:50 on commit 59ff46d. With the lane cases at the end of ``errors`` they took 29.1 s in the arbiter's bench run of 17:57 on commit 3dc0824, where ``errors`` took 28,460 cycles and 1.65 s. With the lane cases added to ``starvation``, ``races`` and ``errors`` they took 27.1 s in the top's bench run of 23:11 on commit 9c64383, where these runs took 23,043, 27,678 and 33,382 cycles. The runs of commit 83b530a, which differ only in a shorter stream and window in the refill case of ``starvation``, took 37.5 s in the top's bench run of 22:59 on a more heavily loaded machine, so the figure moves with the load and the margin to the limit of 40 s is small. With the case of a return that meets an append at the end of ``credits`` they took 28.7 s in the top's bench run of 01:27 on commit 151b792, where ``credits`` took 39,914 of its 150,000 watchdog cycles and 2.2 s. With the two cases of the run record Top mutants 0 and 93 at the end of ``starvation`` they took 33.6 s in the top's bench, coverage and mutant run of 08:30 on commit 8874d91, against 33.4 s for commit 62db8d9 in a bench and coverage run at 08:23, and ``starvation`` grew from 23,196 to 28,298 cycles and from 1.7 to 2.1 s.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - item
     - what it covers
     - how it runs
   * - reference model
     - transaction-level model of records, drops, DRR, frozen offers, credits, tables with the awaiting rule, ``HIGH_LIMIT``, VL15 and the descriptor check, with its own tests
     - ``model/wateree_ref.py``, tests run in CI
   * - message model
     - engine, arbiter and credit updates at the smallest size where requests collide: credit rule, packet order per QP, deadlock
     - Murphi, ``make model``
   * - pipeline model
     - one engine's pipeline cycle by cycle, with enqueue, grant, return and refill colliding on one QP and one lane's tail, including an enqueue and a refill of one QP in flight together
     - Murphi, ``make model``
   * - ``workload``
     - the throughput figures (multi-lane, one-lane, split lanes) at weights 1 to 255, and the activity for power
     - testbench
   * - ``one_lane``
     - a QP alone in its lane, two rotating in the prefetch, visits of one packet from the store, a burst of outcomes on every lane of one engine
     - testbench
   * - ``starvation``
     - three rounds of returns, one engine with every QP in one bank and one pointer file, appends and VL15 behind them, deficit bound, a QP that lands in the waiting entry while the head is deep in its visit (its visits counted packet by packet), a QP that lands in the waiting entry after two returned QPs rotated through it, a context error armed while refills take copies from the write-back buffer and a doorbell stream holds its drain (exactly one corrected error), refills of one lane while doorbells stream to listed QPs of another lane of its engine, the DRR order of one lane while a doorbell a cycle that overflows its QP streams to the store, and the DRR order of every lane of one engine with three QPs a lane in one bank
     - testbench
   * - ``credits``
     - block counts against the credit limit, FCTBS wrap, ignored updates, credits returned in small steps, returns to one lane alone and to every lane at once, and a QP alone in its lane and returned again and again while a second QP of the lane is posted at twelve consecutive offsets, on every lane of every engine, with nothing sent on a VL without credits and both messages sent whole and in order, and the same on each lane of engine 0 with credits for the second QP alone, where the second QP's first descriptor must come in one cycle for four consecutive offsets
     - testbench
   * - ``arbitration``
     - table weights at full rate, also where packets overdraw an entry, ``HIGH_LIMIT`` at 0, 1 and no limit, skipped entries, every entry read back, table walks over all eight VLs with usable decoys, a VL offered by one engine-lane alone. Table walks are measured over 192 cycles and the lone engine-lane over 1,536. The run takes 106,649 of its 150,000 watchdog cycles (bench run ended 18:16 on commit f99b922)
     - testbench
   * - ``config``
     - tables, map, attributes and enables written under traffic, each table swept two neighbouring entries at a time
     - testbench
   * - ``errors``
     - malformed doorbells, invalid records, VL above 7, byte overflow, ECC errors injected through ``ERR_INJECT``, then lanes filled with scheduling off and checked packet by packet, with a short head offer under more posted bytes, a second doorbell to the waiting entry at weight 64 and refills from the write-back buffer, then lanes 1 and 4 of every engine filled the same way, with a doorbell that raises the waiting entry's weight from 2 to 64 and a single context error in a word that waits in the store
     - testbench
   * - ``vl15``
     - VL15 ahead of data, behind a full FIFO, with scheduling off and every data VL returning
     - testbench
   * - ``races``
     - doorbells to one QP in every cycle around its grant and as it drains, back-to-back messages, small doorbells in every cycle to three QPs of one lane that each pop from the store at every visit
     - testbench
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - each reset alone in mid-traffic, both together, at minimum length, from a random start and in each cycle of an APB access, with every port used in the first cycle after
     - testbench
   * - store error sweep
     - the swept stores read back, and single errors at every context and pointer bit and double errors, flipped through a backdoor in the store macro models into the held lanes of ``errors``
     - white-box, ``make check-ecc`` (simulator, at four shifts of its flips, with a check of every context store read against the last context written) in ``make checks``, and at the same four shifts, without the store check, an extra bench of the top's sign-off configuration, which the sign-off command counts in coverage and mutants except at a release
   * - own scripts
     - scan shift through every chain, four-state run with no unknown control output after reset, flat timing across the levels, SLVT share, utilization, skew and insertion delay, floorplan check
     - ``scripts/``, CI and ``make signoff``
   * - loop monitors
     - both loops of section Loops and throughput at the partition pins, in every run of the testbench, with the maxima, the loops over the bound and a histogram per run
     - ``make check-loops``, in ``make checks``
   * - loop traffic
     - one lane engine at its pins with its 48 QPs in one context bank, a grant in almost every cycle, returns and enqueues, both loops of section Loops and throughput counted as in its table, against the figures of the pending row ``loops``
     - ``tests/loops``, ``make check-loop-figures`` (simulator, seeds 1 to 3 of 20,000,000 cycles) in ``make checks``
   * - held return
     - one lane engine at its pins, a QP alone in its lane and a new QP enqueued in every cycle around a held return and around a grant that ends a visit, with the repeated offer granted 2, 5 or 40 cycles after it shows, against the order of the interface's section Partition ports
     - ``tests/lanes``, ``make check-hold`` at prefetch depths 2 and 4 in ``make checks``, and at depth 2 an extra bench of the lane engine's sign-off configuration
   * - APB under a core reset
     - reads and writes of local registers and a table entry with ``rst_n`` falling at 0.5 ns steps from the request to an APB cycle after the synchronized acknowledge, each access's own result or an error as the interface's section Resets gives it, and the block answering after each reset
     - ``tests/apb``, ``make check-apb-reset`` with a probe of the acknowledge in ``make checks``, and without it an extra bench of the top's sign-off configuration
   * - SRAM clock gates
     - every one of the 36 macro clock pins gets one gated edge in each cycle with its enable (``ce``, ``ren`` or ``wen``) set and none in any other, with the gate's SE at 0, in every run of the testbench from four cycles after the first reset on, and one gated edge in every cycle, with SE at 1, in ``workload`` run again with ``scan_en`` held at 1
     - checks bound into the SRAM wrappers, ``make check-gating``, in ``make checks``
   * - sign-off
     - everything else, at every level
     - ``signoff``

The loop monitors reach inside the top, which the sign-off bench must not do, so they are built only with ``LOOP_MONITORS`` defined, and ``make check-loops`` runs the twelve runs that way in the simulator (run record Loop monitors).
Its negative cases, a workload run stopped before its loop lines and a credits run on a copy of the RTL whose lane 0 is picked for its refill a cycle late, must both fail.
The sign-off bench is built without them.

The clock gate checks reach inside the SRAM wrappers too, so only ``make check-gating`` binds them in, and it runs the twelve runs with them and then ``workload`` once more with the testbench's ``scan_en`` forced to 1, as in shift.
In its run of 23:46 on commit facd6ea every run passed, with 46,407 access cycles over the 36 pins in ``workload`` and 1,197,376 over the twelve runs, each with exactly one gated edge.
Its negative case, a copy of the RTL whose descriptor FIFO read gate has its enable tied high, passes the testbench and fails the check at that pin (``make check-gating-negative``).
A second one ties the test enable of that FIFO's write gate low, as the arbiter's mutant 8 does: ``workload`` passes on it and the run with ``scan_en`` at 1 fails at that pin (``make check-gating-scan-negative``, run record Clock gates with scan enable high).

The testbench has these known limits:

* The pointer files' read ports are seldom clocked, because a read that a pending write forwards leaves its gate shut. In the run of ``make check-gating`` above, ``workload`` read file 0 of each engine never and file 1 once, and the twelve runs read each of these ports 65 to 3,146 times.
* The clock gate checks take an access to be what the wrapper's enable says. An enable set in a cycle whose read data is never used passes, so they show that each gate follows its enable, not that the enables are as few as they could be.
* The clock gate checks run on the behavioural gate model without delays and take the enable as it was just before the clock edge, as the model's latch does. A shortened gated pulse, a glitch within one time step and the kit cell's own timing are not seen, and the gates that synthesis infers for register groups are not in the RTL, so these checks never see them.
* The testbench holds ``scan_en`` at 0, so only the clock gate checks' extra run of ``workload``, with ``scan_en`` forced to 1, sees SE at 1 on the SRAM gates. That every inferred gate's SE is on ``scan_en`` is left to the scan check.
* ``make check-loops`` fails. In its recorded run of 17:00 on commit bde6e37 the grant loop after returns took up to 18 cycles in ``one_lane`` (639 loops over the bound) and 25 in ``starvation`` (1,278), where one engine gets a return in almost every cycle with its QPs in one bank, and both loops were missed after grants in ``one_lane`` (271 dequeue and 225 grant loops, up to 18 cycles, against 31 and 25 of up to 17 cycles before the extension became one packet), in its part with every QP of an engine in one bank and in the returned part of its burst (section Loops and throughput). Every other run kept 5 and 6 or less. The sign-off bench does not measure the loops.
* The loop monitors measure how often a lane offers, not which QP it offers. A scratch copy of the RTL that never refills lane 0 kept every loop at 5 cycles, because the held head is offered again, and only the bench's drain checks failed it.
* The top's ports show neither the returns nor an order between a returned QP and a QP whose enqueue meets its return, since the interface leaves that order free. The case at the end of ``credits`` therefore checks at the ports only that nothing is sent without credits and that both messages are sent whole and in order, and sweeps the second doorbell over twelve consecutive offsets, more than a return period. The order itself shows only as the loop after the return in ``make check-loops``, whose run of 01:28 on commit 151b792 measured at most 6 cycles in the case. In runs of 01:22 on that commit, two scratch copies of the RTL (not committed) took the return order out of lane 2, one without the two cycles of history and one holding no returned QP. Each missed the loop 16 times in the case, four times on lane 2 of every engine, each read as 7 cycles by the monitors of that time, which stopped counting one cycle over the bound. With the monitors but without the case, both kept the bounds in ``credits``, ``errors``, ``races`` and ``vl15``. A scratch copy of the case that gives the VLs credits where it should take them away fails its check of packets sent without credits.
* Mutant 22 of the arbiter's draw, the reset value of the register of the last granted engine, survives in the sign-off command's count. ``make prove-engine-reset`` proves that it changes no port: a miter of the arbiter against a copy with that reset value, which shares every other register, is proved by PDR under any inputs (run record Arbiter mutant, arbitration run and coverage closure), so the testbench cannot catch it. Its negative case, the VL15 flag of the last grant set at reset, fails the search as it must (18:05 on the merged branch). Both run in ``make checks`` and ``make checks-negative``.
* Mutant 103 of the lane engine's control draw at release 1.1, which is 104 in the draw since the extension change, removes the enqueue byte parity check, and no testbench of the top can catch it. The top builds that parity from the payload it assembles after its own record checks, every queue and stage between the lookup and the engine holds that payload with its parity, and no ``ERR_INJECT`` bit reaches the enqueue bus. ``make prove-enqueue-parity`` proves that no sequence at the top's ports gives an engine a bad enqueue: the top is cut where its enqueue path begins, at 17 nets that become free inputs in every cycle, and what is left (the lookup's payload build and queues, the east stages and each engine's intake) is proved by k-induction of depth 12, with the parity of every stored queue and intake word, 32 words in all, as the invariant beside the four engines' checks. Its negative, a copy of the queue that flips the top bit of every word it stores, fails on the first queue's head word. Both run in ``make checks`` and ``make checks-negative`` (run record Release 1.2). The check guards only the bus between the partitions. In the lane engine's draw of the recorded run of 17:00 on commit bde6e37, 30 of 30 of the draw of all and 19 of 20 of the control draw were caught, and 104 was the only survivor.
* In the lane engine's draw of the whole sign-off run on commit 86f69bd (28 of 30 and 17 of 20), mutants 27 and 29 of the draw of all and 95, 103 and 108 of the control draw survived. Each changed only when a lane's next candidate is offered. Since commit e88b0d9 the return order window at the end of ``credits`` catches 27 (a held return stuck off in lane 2) and 108 (the return order history stuck off in lane 1). The interface fixes the order at the engine's pins, so an enqueue taken from four cycles before a return on is offered after the returned QP's repeated offer. With the lone QP's credits short and the second QP's covered, the second QP's first descriptor then comes in one cycle for every offset of that window whose QP reaches the head in time, which is four offsets at a return period of 5 or 6 cycles. The RTL gives runs of four (41 45 45 45 45 46 50 50 50 50 51 55 cycles on every lane), scratch copies of 27 and 108 in every lane give runs of three and two. Since commit ebe71ce ``starvation`` catches 95 and 29 through the scoreboard's DRR bound on engine 0. Mutant 95 (a refill that waits for any enqueue in E2) is caught by a doorbell a cycle to QPs listed behind a QP that keeps its visit, each of which would overflow its QP and is dropped in E2, so a lane that needs a refill at every visit gets none and its held head sends 5 packets in a row, against 1 on the RTL. Mutant 29 (the R0 hold stuck off) is caught by three QPs in every lane of engine 0 in one bank at one packet a visit, where refills pause often and a pick that leaves R0 sends its lane to the back of the round-robin, so a head sends 7 packets in a row, against 3 on the RTL. The mutant run of 10:04 on commit ebe71ce, with the bench's twelve runs at 31.9 s, gives 30 of 30 and 19 of 20, and only 103 survives.
* At the top, the mutant run of 08:30 on commit 8874d91 caught 27 of 30 of the draw of all and 20 of 20 of the control draw, against 26 of 30 and 19 of 20 at 06:25 on commit 62db8d9. Only the store mutants 7, 13 and 21 below survive. Mutant 0 (engine 2's refill reads the write-back buffer's copy but leaves it to drain) and mutant 93 (a QP that lands in the waiting entry of lane 4 of engine 0 keeps the entry's previous deficit) are caught in ``starvation`` by the two cases of the run record Top mutants 0 and 93. Mutant 93 shows only after a rotation has left a deficit in the entry, which no earlier case did. Mutant 0 shows at the ports only through a lost ``ERR_INJECT`` error, since the stale copy is always overwritten before its word is read. No case makes a refill meet two copies of one QP, which the mutant would merge, and in a scratch search of 144 traffic mixes on engine 2 none did (same record).
* Mutant 98 of the lane engine's control draw (a refill that does not wait for an enqueue of its QP in E1) is caught by the refill case under an enqueue stream in ``starvation``, which loses bytes with it. The case in ``races`` with doorbells around refills was written for it, but runs later, so the command's run does not show whether it catches it alone.
* The sign-off testbench works through the ports only, so its ECC errors are the ``ERR_INJECT`` injections, which flip bit 0, or bits 0 and 1, of the next word written. Top mutants 7, 13 and 21 therefore survive. Mutant 7 changes only the correction of context bit 42, and mutant 13 only that of one pointer bit under a syndrome other than that of bit 0, so neither differs under an injection, and a double error is never corrected. Mutant 21 changes the check bits that the sweep writes into pointer entries, and an entry is read only after an append has written its link, so a swept entry is never read. The white-box ``make check-ecc`` kills lane engine 18 and top 13 and 21 on scratch copies of the RTL with their changes, which the sign-off testbench passes, and top 7 only as a broader copy in which engine 2's context decoder corrects nothing (run record Mutant closure). As the top's extra bench, with the flips turned by 0 to 3 steps so that single errors reach every context and pointer bit of every engine, it catches 13 and 21 in the command's own mutant runs, which count it except at a release (run record Release 1.4, section After the release). Mutant 7 survives it: the shift-3 run flips context bit 42 of a weight-2 QP in engine 2, bit 4 of its weight, and passes with the correction removed, so that run's checks at the ports do not see the QP's weight. ``make check-ecc`` therefore binds a check into every engine's context store that compares each read not reported fatal with the last context written for its QP. It fails a copy of the RTL without bit 42's correction at the shift that reaches the bit in each engine, engine 2 at shift 3 (``make check-ecc-negative``). The command's mutant builds flatten the design, so the check can't be bound there and the command's count does not include it.
* Which mutants the random parts of a run catch depends on the shared random stream, so an edit elsewhere in the testbench can move them. The table cases that the arbiter's score rests on are deterministic sweeps for that reason.
* The table walks of ``arbitration`` run traffic on the VLs of even parity (0, 3, 5 and 6) with usable decoys on the others, then the two sets swapped, so any one wrong bit of a table VL is seen. Since they replaced the walks that put every entry first in a pair with a random later entry, each entry is first in a walk only as one of four entries a quarter of the table apart. The ``config`` run's sweeps under traffic still use VL0 and VL3 only.
* The lone engine-lane case of ``arbitration`` expects a packet at least every 6 cycles, which holds for the planned 5-cycle loop; a design at the 6-cycle bound of the interface could fail it.
* The two counter saturation branches (``top_counter`` and ``le_event_pulse``) are excluded from coverage in the top's sign-off configuration, with their reasons. A counter needs 65,535 events to saturate, and the event pulse's backlog cannot reach its limit.

Protocol models
~~~~~~~~~~~~~~~

The block enforces the link's credit rule and the packet order of each QP, so both are model-checked in Murphi, and ``make model`` runs the models with a five-minute limit each.

The message model has one lane engine, the arbiter and the link, at the smallest size where requests collide: two QPs on one lane, at quanta 1 and 2. Three QPs did not finish within five minutes (over 14 million states), and a second lane never interacts with the first at this level.
Sizes are scaled down: payload in units of 2 per block, an MTU of 2 units, a header of 1, messages of up to 3, a credit window of 8 with its half-window test at 4, and a receiver buffer of 4 blocks.
The link coalesces credit updates, so the arbiter may see an older limit than the link's.

Since the lane engine change of commits 95b8b51 and 6051452 a visit that a grant ends with no waiting entry and no landing refill keeps its QP at the head.
A held grant starts a new visit of the same QP, with the quantum added if its deficit does not cover the next packet. A returned QP alone in its lane is held with its offer unchanged.
Since commit 1b83757 a returned QP is also held when a second QP was appended to its lane in the two cycles before the return, and it then stays ahead of that QP. Otherwise a return moves its QP to the tail as before.
While another QP waits, the held visit is extended, and it ends at the first grant that finds a replacement, with the deficit kept.
Whether a replacement is there depends on the pipeline's timing, which this model does not have, so it is a free input at every outcome of a lane with two QPs. A lane with one QP never has one.
For the same reason the model does not know whether an append came within two cycles of a return. After a QP is appended to a lane of one QP, the lane's next outcome, if it is a return, holds the returned QP ahead of the new one or requeues it behind, as a free choice.
This covers every order that the RTL allows and more. An outcome comes at least two cycles after the previous one of its lane, so an append in the window never comes before that previous outcome. One in the same cycle is reached by taking the two steps in the other order.

The model checks ownership (a QP is in at most one place of one list, queued exactly when listed, and never lost with bytes left), data (bytes conserved, the deficit bound, the frozen offer covered by the deficit), credits (the receiver's buffer never overdrawn) and deadlock (every QP drains).
It leaves out the other engines, the arbitration tables, VL15, errors and resets, which the testbench covers.
With two QPs it has no return held ahead of two appended QPs.
Because the replacement may stay away for any number of outcomes, the model also bounds neither the length of an extended visit nor how long the other QP waits behind it.

Six rejected rules are kept as variants that must fail on the check named:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rejected rule
     - fails on
   * - plain DRR, a quantum at every visit
     - deficit below quantum plus one largest packet
   * - the offer follows a doorbell, with no new tag
     - bytes conserved
   * - credits charged on payload only
     - receiver buffer never overdrawn
   * - no mask between an outcome and the next tag
     - descriptor for a QP with nothing posted
   * - an enqueue appends a QP that is already queued
     - QP in at most one list place
   * - a QP alone in its lane offered again without a new tag
     - every QP drains

The pipeline model follows one lane engine cycle by cycle, each rule firing one clock, on the stages of this specification (pick, R0, R1, landing, E0 to E2, the write-back buffer with its links, one bank read a cycle) and with only the stalls and forwarding that it states.
It has one lane of three QPs in full at a prefetch depth of 2, payload of up to 2 units per QP, a write-back buffer of 5 entries with a watermark of 2, and a refill pause after an enqueue has waited 2 cycles.
A second configuration adds the other lanes as a source of refill reads and returns (two offers, every one returned), with two QPs in the full lane.

The model follows the lane engine RTL of commit 1b83757. Commit 95b8b51 changed four rules against the sections above:

* A visit that ends with no waiting entry and no landing refill keeps its QP at the head, and while other QPs wait the visit is extended until the first grant that finds a replacement. The model has no DRR, so whether a grant keeps the head is a free input, which an extended visit with a replacement overrides.
* A pick that cannot pop, because refills are paused or an enqueue of its QP is in E1 or E2, stays in R0 and is tried again in the next cycle, and no new pick is made meanwhile. An enqueue waits for the pick of its QP only while refills may pop.
* A refill whose QP has a copy in the write-back buffer takes that copy and reads no bank. The copy becomes a hole, which keeps its place and its count until the drain passes it in a cycle of its own.
* Above the watermark a refill still issues when the drain holds a valid entry and writes it in the same cycle. With one bank this is a refill that takes its copy from the buffer. Enqueues still stop at the watermark.

Commit 1b83757 also holds a returned head when its lane was alone (nothing listed and no refill in flight) in one of the two cycles before the return, if no waiting entry and no landing refill is there.
The model keeps the alone condition of those two cycles in two registers, shifted in every cycle as in the RTL, and a held return that finds the lane no longer alone marks the visit extended.
While the lane is alone the two registers decide nothing for the next two cycles, so the model clears them in the state it stores. This keeps the state count down and changes no hold.
A held return that finds the lane not alone must come within two cycles of an append to the lane, so that a QP appended earlier stays ahead of it, as the Wateree-VLS interface, section Scheduling, requires.
The model checks this against two more registers, which record the appends of the last two cycles and take no part in the lane's rules.
Covers show a return held after an append, and one held when the lane was alone only two cycles before, so both registers take part.

In the second configuration a pick of the other lanes may find its QP in the write-back buffer, as the oldest or the newest of their write-backs there, and then takes it like a refill of the full lane.
Both the buffer depth and the enqueue wait bound of 7 cycles are still the least that hold: with the other lanes, 4 entries overflow (10,530 states) and a bound of 6 fails (68,739 states), in runs of 02:03 on commit 524b38c with those constants changed.

The model checks a well-formed store list, a QP in at most one list place, no QP lost with bytes left, at most one copy of a QP in the write-back buffer, a picked lane that still requests with the same head, bytes conserved, a bounded enqueue wait, a held return that overtakes only a recent append, and deadlock (every QP drains).
It leaves out DRR and packet sizes, which the message model covers, the other lanes' own lists, all banks but one, the input stage of the write-back buffer, errors, and prefetch depths other than 2, with these consequences:

* With one bank, a refill above the watermark never reads a bank other than the drain's, so that half of the new watermark rule is not modelled.
* Without the input stage a write-back can drain in the cycle after it is made, one cycle earlier than in the RTL.
* The other lanes' picks take only the oldest or the newest of their write-backs in the buffer.
* At a prefetch depth of 2 a head now leaves only when a replacement is in the lane, so the lane is never popped in the same cycle. The case of an exit, an append and the pop of the last store entry in one cycle is therefore no longer reached.
* The order check looks at the newest append only. A rule that let a held return overtake an older QP together with one appended in the window would pass it.

Thirteen rejected rules are kept as variants that must fail:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rejected rule
     - fails on
   * - no check of the enqueue and refill pipelines against each other
     - write-back buffer holds at most one copy of a QP
   * - a return does not write its context back
     - bytes conserved
   * - no forwarding of a pending link to a refill's pointer read
     - store list well formed
   * - no pause of refills for a waiting enqueue (second configuration)
     - enqueue waits without bound
   * - a refill reads the bank past a copy in the write-back buffer
     - bytes conserved
   * - a refill does not wait for an enqueue of its QP in E1 or E2
     - bytes conserved
   * - an enqueue waits only for the enqueue stages, not for a refill of its QP
     - bytes conserved
   * - an enqueue reads the bank past a copy in the write-back buffer
     - bytes conserved
   * - no watermark: refills and enqueues go on however full the write-back buffer is (second configuration)
     - write-back buffer overflow
   * - above the watermark a refill issues whenever the drain holds an entry, also when it reads the drain's bank (second configuration)
     - write-back buffer overflow
   * - an enqueue waits for the pick of its QP also while refills are paused
     - enqueue waits without bound
   * - the pick may take the lane that is popped in the same cycle
     - picked lane still requests with the same head
   * - a returned head is held when its lane was alone in one of the three cycles before
     - held return overtakes only a recent append

The first rejected rule failed on a QP in two list places before the pick stage was modelled.
With the pick stage, the refill that takes the first enqueue's copy comes a cycle later, so the second enqueue's copy reaches the buffer first.
The second rejected rule is why a return that moves its QP to the tail writes the context back: an enqueue may have changed the cached copy while the QP waited for its outcome. A held QP stays in its entry, which stays the newest copy.
The sixth and seventh are the two orders in which a refill and an enqueue of one QP can collide.
The tenth is the bank test of the new watermark rule. A refill that reads the drain's bank stops the drain, and outcomes then fill the buffer past its depth.
The eleventh is why the enqueue's hazard takes the pick only while refills may pop. Once an enqueue has waited long enough to pause the refills, a held pick of its own QP and the enqueue would otherwise wait for each other for ever.
The thirteenth looks three cycles back. In its counterexample QP 1 is appended behind QP 0, alone at the head, and is picked and issued at once. QP 0's return in the third cycle after the append is then held while QP 1's refill is in R1, one cycle from landing, so QP 1 is overtaken although it could have been offered in time.

Before the order check was added, no rule that holds more returns, or holds them otherwise, broke a check.
We tried these on scratch copies of the model, in both configurations, in runs of 01:04 to 01:47 before commit 08af86e: a history of three cycles, a history that feeds itself once set, a history of the list alone with refills in flight left out, every return held that nothing can replace, a return held also while a refill lands or while the waiting entry is full, a held return that does not mark the visit extended, and a rotation inside the prefetch for a lane that was alone.
Each passed every check. The run of the self-feeding history still ended in an error, because the cover of a return held two cycles after an append was never hit.
A held return changes the lane's registers as a held grant does, less the charge, or as a grant that keeps its head, and the model allows those too, so these rules change only the order of QPs. Of the checks only the order check sees that, and of these rules only the three-cycle history was run against it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - model and rules
     - states
     - time
   * - message model, the specification's rules
     - 3,333,120
     - 75 s
   * - message model, six rejected rules
     - 339 to 3,380,160
     - 0 to 112 s
   * - pipeline model, collisions (3 QPs, one lane, one bank)
     - 2,037,036
     - 171 s
   * - pipeline model, other lanes (2 QPs and the other lanes' reads and returns)
     - 768,900
     - 178 s
   * - pipeline model, thirteen rejected rules
     - 217 to 489,706
     - 0 to 76 s

The figures come from the ``make model`` run of 01:48 to 02:00 on commit 524b38c, on two threads, which took 12 min 15 s in all while sign-off runs loaded the machine (load average 14 to 16 on 15 cores).
Each run stayed within its limit, the specification's rules gave no error with every cover point hit, and every rejected rule failed on the check it is kept for.
Against the run on commit b585c4f, before the return rule of commit 1b83757, the message model has 11% more states, and the pipeline model 19% more in the collisions configuration and 7% more with the other lanes.
More than half of each pipeline run with no error goes to the proof of deadlock freedom, which the checker makes on one thread after it has explored the states (about 94 s of 171 s and 110 s of 178 s in this run, from the last progress line of the exploration).
At 171 s and 178 s on a loaded machine, both pipeline configurations used under 60% of their limit.

Neither model found a fault in these rules. The counterexamples of the message model's rejected rules and of the pipeline model's first nine are covered by the testbench runs ``races`` (second doorbells to a QP at every offset around its offer and outcome), ``starvation`` (a lone QP returned for three rounds, every QP of an engine in one bank), ``credits`` (64 blocks free against a 65-block packet) and ``one_lane``.
The counterexamples of rejected rules 10 to 13, and the first rule's new one (two doorbells for an idle QP in consecutive cycles), have not been matched to a testbench case.

RTL freeze
----------

We froze the RTL at commit 1a89e39. Every level was built from it to GDS and through a whole sign-off run.
Later changes to the function go as ECOs on the frozen databases, with the RTL change as a patch, unless a change is needed for a failing test. The lane engine changed once that way, for the loops (commits 95b8b51 and 6051452, with the review of the loop change in the review table), and was rebuilt from its RTL inside its frozen outline.
The top's power mesh was strengthened after the freeze, which changed no outline and no RTL.
The floorplan gives these outlines (figures of the whole sign-off runs of the arbiter and the lane engine at 10:30 and 11:02 on commit 1769015, and of the top at 11:46 on commit 06b2319):

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um2)
     - utilization
   * - ``wateree`` (die)
     - 416.88
     - 200.88
     - 83,743
     - 81.5% with the partitions and SRAMs, 23.6% of the top's own area
   * - ``lane_engine``
     - 194.40
     - 71.28
     - 13,857
     - 58.2%
   * - ``vl_arbiter``
     - 151.20
     - 41.04
     - 6,205
     - 62.6%
