Wateree-VLS interface
=====================

This note gives everything that is seen at the ports of ``wateree`` and of its two partitions, and every register.
It is written so that a testbench can be built from it alone. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 850 MHz in ``func``
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asynchronous assertion
   * - ``apb_pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low, asynchronous assertion
   * - ``db_valid``, ``db_ready``, ``db_data[63:0]``
     - in, out, in
     - ``clk``
     - doorbells from the host queue manager
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - out, in, out
     - ``clk``
     - descriptors to the packet builder
   * - ``cr_valid``, ``cr_vl[3:0]``, ``cr_fccl[11:0]``
     - in
     - ``clk``
     - flow-control credit limit updates from the link layer, no back-pressure
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB requester side
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB completer side
   * - ``scan_mode``, ``scan_en``
     - in
     - 
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - ``clk``
     - ten core scan chains
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - ``apb_pclk``
     - the APB domain's scan chain

A transfer on a valid/ready interface takes place on a rising edge of ``clk`` where both valid and ready are 1.
A sender never withdraws valid or changes data before the transfer.
``desc_valid`` may stay 1 while ``desc_ready`` is 0, and ``desc_data`` then holds.

Doorbell
~~~~~~~~

One doorbell posts one message of a queue pair (QP) to be sent.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - ``qp``
     - queue pair number, 0 to 4,095. QP 0 is the subnet management QP and goes to VL15
   * - [18:12]
     - ``header``
     - header and CRC bytes that each packet of this QP carries on the wire, 0 to 127
   * - [31:19]
     - reserved
     - must be 0
   * - [63:32]
     - ``bytes``
     - message payload in bytes

A doorbell is dropped, and one counter below counts it, when:

* a reserved bit is 1, ``bytes`` is 0, or ``bytes`` is 8,388,608 or more (``CNT_DROP_MALFORMED``);
* QP 0 posts more than 256 bytes (``CNT_DROP_MALFORMED``);
* the QP's attribute record has bad parity, a weight of 0, or an MTU code outside 1 to 5 (``CNT_DROP_INVALID``);
* the QP's service level maps to VL 8 to 15 (``CNT_DROP_VL``);
* the QP's outstanding bytes and ``bytes`` together exceed 8,388,607 (``CNT_DROP_OVERFLOW``);
* the byte parity of the enqueue bus fails inside a lane engine (``CNT_ENQ_PARITY``).

QP 0 needs no attribute record.

Rules for the queue manager:

* The outstanding bytes of one QP belong to one message. The queue manager posts the next message of a QP only after the descriptor with ``last`` = 1 of the previous one has left on ``desc_*``. Two messages that are merged would be described as one packet. QP 0 is exempt. Each of its doorbells is one packet, and several may be outstanding.
* Doorbells of one QP are taken in the order they are posted. The order between QPs is free.

``db_ready`` is 0 while the core is in reset, while the tables are swept after it, while ``CTRL.INTAKE_EN`` is 0, while the doorbell at the head of the intake belongs to an engine whose six queue places (two parking, four dispatch) are full, and while the doorbell at the head is a QP 0 doorbell and the three places of the VL15 path (two in the top's queue, one in the arbiter) are full. Doorbells for other engines and for VL15 are not held back before an engine's places are full, nor data doorbells before the VL15 path's are.

Descriptor
~~~~~~~~~~

One descriptor describes one packet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - ``qp``
     - queue pair number
   * - [24:12]
     - ``length``
     - payload bytes of the packet, 1 to 4,096
   * - [31:25]
     - ``blocks``
     - 64-byte flow-control blocks of the packet on the wire, ``ceil((length + header) / 64)``. Binding for the packet builder, since the credits were charged with it
   * - [35:32]
     - ``vl``
     - virtual lane, 0 to 7 or 15
   * - [36]
     - ``last``
     - this packet ends the QP's outstanding bytes
   * - [63:37]
     - ``sequence``
     - count of descriptors issued since the core reset, modulo 2\ :sup:`27`

Packets of one QP leave in order, and their lengths add up to the bytes posted.
A QP of MTU ``m`` sends packets of ``min(remaining, m)`` bytes.
A VL15 doorbell gives exactly one descriptor, with ``vl`` = 15, ``last`` = 1 and the doorbell's ``bytes`` as its length.

Credit update
~~~~~~~~~~~~~

A transfer with ``cr_valid`` = 1 sets the flow-control credit limit (FCCL) of data VL ``cr_vl`` to ``cr_fccl``.
Updates for VL 8 to 15 are ignored, since VL15 is not flow-controlled.
Both FCCL and the total blocks sent (FCTBS) of every data VL are 0 after the core reset.
A packet of ``B`` blocks on VL ``v`` may be issued only when ``(FCCL[v] - (FCTBS[v] + B)) mod 4096 <= 2048``, and its issue adds ``B`` to ``FCTBS[v]`` modulo 4,096.
An update takes effect for decisions from the fourth cycle after its transfer, or from the eighth when it is delayed. An update is delayed when its transfer comes in the first three cycles after ``rst_n`` rises (or the first four, as the reset synchronizer resolves), or within four cycles after a delayed update, so a stream of updates that never pauses for four cycles after the core reset stays delayed. An update presented while ``rst_n`` is 0 may be taken or ignored. A decision in the cycles before uses the earlier limit, so an update never lets more blocks go than the newer limit allows.

Scheduling
~~~~~~~~~~

* A VL15 packet is decided ahead of every data packet. Data descriptors decided before it still leave first, up to 63 held with it in the arbiter (which holds at most 64 decided descriptors) and 2 in the top's port stage.
* Among data VLs, the VL arbitration tables choose the VL (below), and within a VL the four lane engines take turns.
* Within one engine and VL, ready QPs are served by deficit round-robin. The quantum of a QP is ``weight`` x 64 blocks. A QP at the head of its lane whose deficit does not cover its next packet first gains its quantum, or enough to cover that packet where the quantum falls short, so its deficit never falls below 0. It then sends packets while its deficit covers them, and moves to the tail of its lane keeping its deficit. A QP whose bytes run out leaves the lane and its deficit is cleared. A doorbell that updates a QP's offered entry in the cycle before that offer's grant ends the visit after the grant, and the QP moves to the tail keeping its deficit. Traffic that keeps the one-message rule of the doorbell interface never meets this case.
  When a visit ends on a grant while the lane's next QP is queued in the engine but its context has not yet been fetched, the QP is offered one further packet, charged as a new visit (it gains its quantum if its deficit does not cover that packet), and then moves to the tail. The next QP thus waits for at most one such packet, however long its fetch takes. A QP can therefore send one packet more in a round than strict DRR allows, and only when the next QP's fetch is late. A QP queued after the visit has ended waits for the whole of the next visit, as in DRR.
* A packet that the VL's credits do not cover is returned to its engine, and its QP moves to the tail of its lane with its bytes unchanged and the deficit of that visit, including a quantum gained for the returned packet.
  The return comes in the first decision that finds the credits, less the grants already decided, short of the packet, whichever VL the tables serve, while ``SCHED_EN`` is 1. Each engine gets at most one return a cycle, its lanes taken in turn.
  A doorbell that makes a second QP of a lane ready while the lane's only QP has an offer out may meet that offer's return in the engine. The order of the two QPs' next offers is then free: the returned QP may be offered once more first, or move behind the new QP. The lane engine's port rules below give the exact order at the engine.

VL arbitration
~~~~~~~~~~~~~~

There are two tables of 64 entries, high and low priority. Each entry names a data VL and a weight in 64-byte blocks. An entry of weight 0, or whose VL is above 7, is never used.
The arbiter serves the current entry of a table while its remaining weight is above 0, charging each packet's blocks, and then moves to the next entry that has an eligible packet.
A packet is eligible when an engine offers it on that VL and the VL's credits cover it.
An entry whose VL offers nothing (no engine has a QP ready on it) is skipped without a lost cycle.
While the current entry's VL has offers in flight (a grant whose next offer has not yet arrived), the arbiter keeps that entry, and serves the first later entry that has an eligible packet. That packet is charged as a debt to its VL in that table, and an entry of that VL starts its next turn at its weight less the debt. Weights that cover at least one packet of their VL therefore hold their ratio at full rate, per VL when a VL has several entries in one table. A return does not count as in flight, so a VL without credits is skipped. An entry always sends at least one packet when its turn comes, as in the link's own arbitration.
The high table is served first. ``HIGH_LIMIT`` counts, in units of 4,096 bytes, what the high table may send while the low table has an eligible packet: after that much the low table sends one packet. 255 means no limit, and 0 allows one high-priority packet between low-priority ones.

Registers
---------

Registers are 32 bits wide, at word addresses on ``apb_paddr[11:0]``. Every access waits on the core clock domain, so ``apb_pready`` is 0 for a few cycles of each clock.
An access to an address not listed, or a write to a read-only register, completes with ``apb_pslverr`` = 1 and changes nothing. So does any access while the core is in reset or sweeping its tables.
Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5741_0100
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``INTAKE_EN``, doorbells are taken (reset 1). [1] ``SCHED_EN``, data VLs are scheduled (reset 1). VL15 is scheduled either way
   * - 0x008
     - ``STATUS``
     - RO
     - [0] sweep done, which reads 1 since accesses during the sweep fail. [7:4] pointer store fatal error, one bit per engine, held until the core reset
   * - 0x00C
     - ``ERR_INJECT``
     - RW
     - [1:0] engine. [2] store: 0 context, 1 next pointer. [3] 0 single-bit, 1 double-bit error. [4] inject: a write with this bit set sends the error to that store of that engine, which puts it into its next write. The bit reads 0. [8] attribute parity: the next ``ATTR_DATA`` write stores the wrong parity, and the bit then clears
   * - 0x010
     - ``ATTR_INDEX``
     - RW
     - [11:0] the QP whose attribute record ``ATTR_DATA`` reaches
   * - 0x014
     - ``ATTR_DATA``
     - RW
     - [3:0] ``SL``, [11:4] ``WEIGHT``, [14:12] ``MTU`` (1 = 256, 2 = 512, 3 = 1,024, 4 = 2,048, 5 = 4,096 bytes). A write stores the record with its parity, the XOR of bits [14:0]. A read returns the record, with [15] its stored parity and [16] 1 when the parity is bad
   * - 0x020
     - ``SL2VL_LO``
     - RW
     - VL of SL ``n`` in bits [4n+3:4n], for SL 0 to 7 (reset 0x7654_3210)
   * - 0x024
     - ``SL2VL_HI``
     - RW
     - VL of SL ``n + 8`` in bits [4n+3:4n] (reset 0x7654_3210)
   * - 0x030
     - ``HIGH_LIMIT``
     - RW
     - [7:0] limit of high priority (reset 0)
   * - 0x040
     - ``CNT_DROP_INVALID``
     - RW
     - [15:0] doorbells dropped for an invalid attribute record
   * - 0x044
     - ``CNT_DROP_VL``
     - RW
     - [15:0] doorbells dropped for a VL above 7
   * - 0x048
     - ``CNT_DROP_MALFORMED``
     - RW
     - [15:0] malformed doorbells
   * - 0x04C
     - ``CNT_DROP_OVERFLOW``
     - RW
     - [15:0] doorbells that would overflow a QP's outstanding bytes
   * - 0x050
     - ``CNT_ECC_CORRECTED``
     - RW
     - [15:0] reads that corrected a single-bit error in a context or pointer store
   * - 0x054
     - ``CNT_ECC_FATAL``
     - RW
     - [15:0] reads that found a double-bit error in a context store
   * - 0x058
     - ``CNT_ENQ_PARITY``
     - RW
     - [15:0] enqueues dropped for bad byte parity
   * - 0x080 + 4v
     - ``CREDIT_VLv``
     - RO
     - data VL ``v`` (0 to 7): [11:0] FCTBS, [27:16] FCCL
   * - 0x100 + 4i
     - ``VLARB_HIGH_i``
     - RW
     - entry ``i`` (0 to 63) of the high table: [3:0] VL, [15:8] weight (reset 0)
   * - 0x200 + 4i
     - ``VLARB_LOW_i``
     - RW
     - entry ``i`` of the low table (reset: entries 0 to 7 name VL 0 to 7 with weight 64, the rest 0)

Counters saturate at 0xFFFF, and any write clears them. A clearing write and an event less than three cycles apart are in free order.
A write to ``CTRL``, a table entry, ``SL2VL``, ``HIGH_LIMIT`` or an attribute record under traffic takes effect for the doorbells and decisions that follow its completion. Those in flight use either value. Data descriptors decided before a write that clears ``SCHED_EN`` still leave.

Partition ports
---------------

Every partition port is registered inside the partition, apart from ``clk`` and ``rst_n``. The top drives each partition's ``rst_n`` straight from a register of its own reset tree.

``lane_engine``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset, synchronous and active low
   * - ``enq_valid``, ``enq_ready``, ``enq_data[71:0]``
     - in, out, in
     - enqueue of one doorbell
   * - ``cand_data[255:0]``
     - out
     - one 32-bit candidate for each lane, lane ``n`` at ``[32n+31:32n]``
   * - ``grant_valid``, ``grant_lane[2:0]``
     - in
     - the lane's candidate was issued
   * - ``ret_valid``, ``ret_lane[2:0]``
     - in
     - the lane's candidate was returned for want of credits
   * - ``err_inject[3:0]``
     - in
     - one-cycle pulses: [0] single-bit context error, [1] double-bit context error, [2] single-bit pointer error, [3] double-bit pointer error, each on the next write to that store
   * - ``err_ctx_corrected``, ``err_ptr_corrected``, ``err_ctx_fatal``, ``err_enq_parity``, ``err_enq_overflow``
     - out
     - one-cycle event pulses
   * - ``err_ptr_fatal``
     - out
     - a double-bit pointer error, held until ``rst_n``
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains

Enqueue bus (``enq_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - QP number. The engine uses [9:0]
   * - [34:12]
     - bytes, 1 to 8,388,607
   * - [41:35]
     - header bytes
   * - [44:42]
     - lane (data VL)
   * - [52:45]
     - DRR weight, 1 to 255
   * - [55:53]
     - MTU code, 1 to 5
   * - [63:56]
     - 0
   * - [71:64]
     - even byte parity, bit ``64 + n`` is the XOR of ``[8n+7:8n]``

Candidate slot of one lane:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [1]
     - offer tag
   * - [2]
     - last: the packet ends the QP's outstanding bytes
   * - [12:3]
     - QP within the engine (QP bits [9:0])
   * - [24:13]
     - length - 1
   * - [31:25]
     - blocks on the wire

An offer is frozen from the cycle it appears until its grant or return. After each grant or return of a lane, the lane's slot changes exactly once with its tag inverted, either to the next offer or to valid = 0. A lane's slot never changes otherwise while valid is 1.
A grant and a return may arrive for different lanes of one engine in one cycle. A grant or return is never refused.
For a grant in cycle ``G`` that ends a visit, a new QP of the lane counts as queued in the engine (section Scheduling) when its enqueue was taken in ``G - 3`` or earlier and did not wait in the engine. One taken later waits for the granted QP's whole next visit, and either may occur when the enqueue waited.
A return in cycle ``P`` on the engine's pins, for a lane whose only ready QP is the returned one (every other QP taken for that lane has had all its bytes granted or was dropped with ``err_ctx_fatal``), gives that QP's same offer again, with its tag inverted. This also holds when the enqueue of a new QP of that lane is taken in ``P - 4`` or later, up to ``P + 2`` and no later than ``G - 3`` for the grant ``G`` of the repeated offer, and the new QP is then offered right after that grant. The new QP of an enqueue taken from ``P + 3`` on, while the repeated offer waits for its grant, is queued after the visit has ended and waits for the returned QP's whole next visit. The new QP of an enqueue taken before ``P - 4`` is offered first when the enqueue did not wait in the engine, and either order may occur when it did. The repeated offer keeps its length and blocks, like any offer on ``cand_data``, whatever a doorbell changed meanwhile.
A lane's next candidate, or its valid = 0, is on ``cand_data`` from the second rising edge of ``clk`` after its grant or return is on the engine's pins. The registered grant is thus turned into a new slot in one cycle.
An enqueue for a QP that is already queued adds its bytes, and its weight, MTU and header apply to the packets offered after it. The QP stays on the lane it is on, whatever lane the enqueue names, and an offer already on ``cand_data`` keeps its length and blocks.
A context word with an uncorrectable error gives an ``err_ctx_fatal`` pulse at each read. A refill that reads it drops the QP from its lane, and an enqueue that reads it is dropped. The word is not rewritten, so the QP stays out of service until ``rst_n``, unless a copy of its context that was cached before the error is written back over it.

``vl_arbiter``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset, synchronous and active low
   * - ``le0_cand[255:0]`` .. ``le3_cand[255:0]``
     - in
     - candidate buses of the four engines
   * - ``leN_grant_valid``, ``leN_grant_lane[2:0]``
     - out
     - grant to engine ``N``
   * - ``leN_ret_valid``, ``leN_ret_lane[2:0]``
     - out
     - return to engine ``N``
   * - ``vl15_valid``, ``vl15_ready``, ``vl15_data[19:0]``
     - in, out, in
     - a VL15 packet: [12:0] length, [19:13] blocks
   * - ``cr_valid``, ``cr_vl[3:0]``, ``cr_fccl[11:0]``
     - in
     - credit updates
   * - ``sched_en``
     - in
     - data VLs may be granted
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - out, in, out
     - descriptors
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``
     - in
     - configuration access, one at a time
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - the access is done, with read data
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains

Configuration addresses: 0x00 to 0x3F high table entries, 0x40 to 0x7F low table entries ([3:0] VL, [15:8] weight), 0x80 ``HIGH_LIMIT``, 0x90 to 0x97 credit state of VL 0 to 7 ([11:0] FCTBS, [27:16] FCCL, read-only).
``cfg_valid`` stays 1 until ``cfg_ack``, and is then 0 for at least one cycle before the next access.
``cfg_ack`` is 1 for one cycle, and ``cfg_rdata`` holds from then until the next access ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 cycles of ``clk`` and 4 of ``apb_pclk``
     - the whole core domain: queues, contexts, credits, counters and configuration. The tables are swept after it
   * - ``apb_presetn``
     - 4 cycles of ``apb_pclk`` and 4 of ``clk``
     - the APB slave and its half of the handshake

``rst_n`` is asserted together with the link's flow-control initialization, because both sides restart FCTBS at 0. A core reset while the link stays up needs a link retrain.

While ``rst_n`` is 0, ``db_ready`` and ``desc_valid`` are 0 within gate delays of the pin, also at power-up, and stay 0 until the sweep ends.
``apb_pready`` is 0 while ``apb_presetn`` is 0.
``cr_*`` updates are taken from the first cycle after ``rst_n`` rises.

A reset of one domain alone:

* ``rst_n`` alone, with an APB access waiting on the core: the access completes with ``apb_pslverr`` = 1, and a write may or may not take effect. An access whose acknowledge had already crossed to the APB side when ``rst_n`` fell completes with its own result. Accesses during the reset and the sweep complete with ``apb_pslverr`` = 1.
* ``apb_presetn`` alone, with an access being carried out in the core: the access in the core completes or is dropped whole, never in part. The core is otherwise unaffected, and traffic goes on.
