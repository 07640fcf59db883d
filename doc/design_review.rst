Wateree-VLS design review
=========================

Before any design work the plan was worked through concrete cases in ordinary traffic, at limits, errors, resets and mode changes, and against its area, pin, timing, clock and power budgets.
Every fault that could be shown with a failing case is listed here with its fix.
The fixed plan was then worked through again, which found the last five rows.
Where the fix is a rule at the ports, it is stated in the Wateree-VLS interface, and the design behind it in the Wateree-VLS specification.

Runs named in code font are runs of the top-level testbench.
The status column says open until every run that covers a row has been made and passed.
"Bench" stands for the whole sign-off runs of the arbiter at 10:30 and of the lane engine at 11:02, which ran the testbench on the RTL of the whole design, and whose bench checks passed all 15 of their items, the twelve runs among them (run record Whole sign-off runs on a clean rebuild).
"Models" stands for the run of both protocol models at commit fb7f00f (run record Protocol models), and for the rows of the loop change their run on commit b585c4f, and "reference model" for its 35 tests, which passed at 09:35 on commit 43e0c12.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DRR visits that send nothing: weight 8 at MTU 4,096 sends once in 8 visits, so one lane gives 0.10 descriptor a cycle, and weight 0 never sends
     - misses both throughput goals
     - DRR in 64-byte blocks on the wire, quantum of weight x 64 blocks, a QP at the head gains at least its next packet, weight 0 and MTU codes outside 1 to 5 make the record invalid
     - ``workload`` (weights 1 to 255), ``one_lane`` (weight 1, 66-block packets), ``errors`` (unconfigured QP, weight 0), reference model
     - pass (bench, reference model)
   * - Deficit without bound: a lone QP on a starved VL gains a quantum at every return, and a 15-bit deficit wraps by the third
     - RTL re-spin
     - quantum added only when the deficit does not cover the next packet, bound of one quantum plus one packet
     - ``starvation`` (three rounds, then a weight 1:3 pair shares by weight), lane assertion on the bound, message model
     - pass (bench with its assertions, models)
   * - Offer changed under its grant: a doorbell lands as the last 100 bytes are granted, the entry now offers 4,096 and the grant charges them, so 3,996 bytes are never described
     - data loss
     - offer frozen from loading to its outcome, grant charges the frozen length, offer tag ends the arbiter's mask
     - ``races`` (a second doorbell in each cycle from the first one's intake to past its grant), lane assertions on the slot, pipeline model
     - pass (bench with its assertions, models)
   * - Credits charged on payload: a 4,096-byte packet is 65 blocks on the wire, so charging 64 overruns the receiver by a block a packet
     - breaks the link's credit rule
     - header bytes in the doorbell, block count in the candidate and the descriptor, arbiter charges it
     - ``credits`` (64 blocks free: a 64-block packet goes, a 65-block packet waits), message model
     - pass (bench, models)
   * - Credits across a core reset alone: FCTBS restarts at 0 while the link's does not, the half-window test refuses every packet, and updates during the sweep are lost
     - breaks the link's credit rule
     - half-window test, ``rst_n`` only with the link's flow-control initialization (a retrain otherwise), ``cr_*`` taken from the first cycle after reset
     - ``reset_core`` (credit update in the first cycle after the reset), ``credits`` (limits across the FCTBS wrap)
     - pass (bench)
   * - Context read overtakes a pending write: a doorbell reads the stale SRAM copy of a QP that has just drained, skips the append, and the QP is stranded
     - lost bytes, hung QP
     - every context read takes the newest copy, with its queued flag, enqueues update cached entries, pointer writes forwarded to refills
     - ``races`` (doorbells to one QP as it drains), pipeline model
     - pass (bench, models)
   * - Write-back buffer overflow: every QP in one bank, every VL starved, refill reads always win the bank
     - corrupt contexts
     - write-backs first above a watermark, room for every outcome in flight above it. Every return writes the context back, since the pipeline model shows that a doorbell to the cached copy is lost otherwise
     - ``starvation`` (engine 0 with every QP in bank 0, every offer returned), engine assertion on the buffer bound
     - pass (bench) with its assertions
   * - Lone QP misses the loop: one QP per engine on one lane takes its next offer through the store in 7 cycles, 4/7 = 0.571
     - misses the one-lane goal
     - a lane with no more QPs than prefetch entries rotates them in the prefetch, no depth chosen that misses the loop
     - ``one_lane`` (one QP alone in its lane, two rotating, one QP per engine), ``make check-loops``
     - pass (bench rates); open for the loop itself, which ``make check-loops`` shows one cycle late where a new QP joins a rotating pair, and later under write-back buffer and bank contention
   * - No margin on the one-lane goal: at exactly 6 cycles a window holds exactly 2,048 descriptors, and "spread over the engines" is undefined
     - misses a goal
     - loop planned at 5 cycles (0.8), every active lane on all four engines, split lanes measured without a goal
     - ``workload`` (multi-lane, one-lane and split-lane figures)
     - pass (bench): 1.0, 0.8001 and 0.8001
   * - Arbiter decision too long: credit compare, eligibility, table walk and grant are about 28 levels, 1,100 ps against 990 ps
     - misses the clock
     - two stages with eligibility registered, bypass for the VL granted last, SLVT for the cone only if placed timing needs it
     - placed timing of the arbiter at SS, ``workload`` at full rate
     - pass: setup slack of 65.6 ps at SS in the arbiter's whole sign-off runs of 09:06 and 10:30, and 39.3 ps in the flat timing of the whole design at 12:22 on commit 06b2319 (run record Whole sign-off runs on a clean rebuild)
   * - Macro derate: the macros have a typical view only and need 10%, not 5%
     - fails the constraint check at every level
     - 10% early and late in every mode, 240 ps clock-to-output in budgets
     - early sign-off of every level in CI
     - pass: the sdc check passes in the whole sign-off runs of all three levels (run record Whole sign-off runs on a clean rebuild)
   * - Ports take transfers after the reset pin falls: ``db_ready`` stays 1 for three or four edges and is random at power-up
     - breaks the reset rule
     - asynchronous-clear synchronizers outside scan gate the pin handshakes, ``set_max_delay`` from each reset pin
     - ``reset_core``, ``reset_apb``, ``reset_both`` (mid-traffic, minimum length, random start), four-state reset check
     - pass (bench), and the four-state check found ``db_ready`` and ``desc_valid`` 0 throughout reset from an unknown state (run record Project checks on the routed databases)
   * - Mirrored engines' pins off track: a 165 um engine with an 8 um gap puts the mirrored copies' pins off the M5 tracks
     - floorplan re-spin
     - M5 tracks moved by half a pitch at every level, engine pins on M5 only, widths and origins on 4.32 um, heights odd multiples of 2.16 um
     - floorplan check in CI, pins on track in four orientations
     - pass: the floor plan check passes on all three placed levels, with 2,477 partition pins on the top's tracks, in the CI run of 11:48 on a clean checkout of commit 06b2319
   * - Pointer files not swept, and read-during-write and double errors undefined, so an unwritten entry can decode as a good pointer
     - minor
     - both files swept, same-cycle read returns the old value and the engine forwards, double error fatal until ``rst_n``
     - ``reset_both`` (random start), ``errors`` (single and double pointer errors)
     - pass (bench)
   * - Top M8 straps meet partition M6 pins only where they overlap, and the mirrored copies move them
     - minor
     - partition M6 straps on a 4.32 um pattern that reads the same in four orientations, every M8 strap laid over one of its own net, and M7 landings reaching the next straps of that net
     - grid and IR checks at the top
     - pass: 1.10% on VDD and 1.52% on VSS against the top's 2.0%, with the partitions' current, in the top's whole sign-off run of 11:46 after the mesh was widened and given a second M8 set (run record Whole sign-off runs on a clean rebuild)
   * - Enqueue starved by pointer writes: see below
     - hang, VL15 blocked
     - engine pauses refill reads after an enqueue has waited 16 cycles, top parks doorbells per engine so VL15 passes a stalled engine
     - ``starvation`` (engine 0 with every QP in pointer file 0, new QPs appended and a VL15 doorbell behind them), pipeline model
     - pass (bench, models)
   * - Refill overlaps an enqueue to the same QP: the sum is in flight, not among the sources of the newest copy, and the doorbell's bytes are lost
     - data loss
     - enqueues and refills in flight are part of the hazard check, and the later one stalls until the earlier has left
     - pipeline model with the collision, ``races``
     - pass (bench, models)
   * - Byte count overflow: the 23-bit remaining count cannot hold what doorbells may post, and the outcome was undefined
     - data loss
     - outstanding bytes of a QP limited to 8,388,607, a doorbell that would pass it dropped whole and counted
     - ``errors`` (8,388,607 bytes outstanding, then one byte more)
     - pass (bench)
   * - Weights lost at full rate: see below
     - breaks the VL arbitration rule
     - arbiter tells an awaiting VL from an empty one, keeps the entry and serves a later eligible entry, charged to a debt of that entry's VL that its next turn repays
     - ``arbitration`` (low table 128:64 at full rate, ratio checked)
     - pass (bench)
   * - Messages merged: a second message of a QP posted before the first has left is described in the same packets
     - data corruption, breaks the link's credit rule
     - no design change: the queue manager keeps one message outstanding per QP, a rule of the interface
     - ``races`` (next message in the cycle after the last descriptor leaves)
     - pass (bench)

Enqueue starved by pointer writes.
Every QP of one engine is below 512, so all of them share one pointer file.
Eight lanes hold long lists and no VL has data credits, so each offer is returned, and returns write the file's one write port every cycle.
An enqueue that must append a QP waits for ever, the engine's enqueue bus stops, and the top's dispatch stops ``db_*``.
A QP 0 doorbell behind it then never reaches the VL15 bypass, although VL15 needs no credits.
With the fix, the wait is bounded because paused refills stop the offers, the returns and their pointer writes, and the top's per-engine parking lets doorbells for other engines and VL15 pass a stalled one.

Weights lost at full rate.
Two VLs are active at 128:64 blocks.
After each grant the granted engine-lane is masked until its next offer arrives, so for a few cycles the VL shows no eligible candidate.
An arbiter that takes this as an empty VL moves to the next entry, and both VLs come out 1:1.

Messages merged.
The engine keeps one remaining count per QP, so a second message posted early is added to the first, packets are cut across the message boundary, and the packet builder cannot build them with the block count that was charged.
The block cannot tell two messages from one, so the rule stays with the queue manager.

Review of the loop change
-------------------------

The lane engine was changed after the RTL freeze so that both loops are held in more traffic: a granted head with nothing to replace it is offered again, a picked lane that cannot pop stays in R0, a refill that finds its QP in the write-back buffer reads no bank, and above the watermark a refill issues while the drain writes in the same cycle.
The change was reviewed from the requirements and the changed sections of the specification alone.
Each finding was then checked against the RTL, and the rows below give what that showed.
"Loop run" stands for ``make check-loops`` at 22:08 on the sources of commit 656ac22, and "function run" for the sign-off command's lock, design, bench, coverage and mutant groups of the lane engine and the top on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A returned head held while another QP of its lane is listed or in flight is offered again before that QP, although the requirements requeue a returned QP at its lane's tail
     - breaks a requirement
     - a returned head is held only when alone in its lane (commit 6051452), so loops that start at a return reach 7 cycles where the next QP has not landed
     - loop run (returns column), ``starvation``, ``credits``
     - closed; the loop after returns is open
   * - The loops are not held by construction: a doorbell to the list head stalls its refill for up to two cycles, and if the current head empties meanwhile the slot is empty
     - breaks a requirement in rare traffic
     - none in this change; the specification's section Loops and throughput names the traffic that the store cannot serve, and this case is listed beside it
     - loop run (not seen in any run)
     - open
   * - A refill held in R0 for the drain's bank blocks every other lane, also those whose refill would hit the buffer or read another bank
     - performance only
     - none; with every QP in one bank the others conflict too, and the pause ends when the drain brings the buffer to the watermark
     - loop run, ``one_lane`` part with one bank
     - open
   * - The enqueue starvation pause and a refill of the same QP held in R0 wait on each other
     - deadlock, if it happened
     - none needed: a paused R0 is not valid, so it does not hold back an enqueue of its QP, which goes in and ends the pause; R0 then stalls behind E1 and E2 and takes the new copy from the buffer
     - ``races``, ``starvation``, pipeline model
     - pass (function run)
   * - A held QP's new visit after a doorbell to it uses the stale registered covered test and gains no quantum
     - unfairness without bound
     - none needed: the held visit's deficit comes from the live offer logic, and only the decision to go on uses the registered test
     - lane assertion on the deficit bound, ``races``
     - pass (function run)
   * - A pop that empties the list and an append in the same cycle, or an append and a visit's end in the same cycle, strand a QP or a link
     - data loss
     - none needed: the appended QP becomes the list head without a link, and the append is ordered before the head's move to the tail
     - pipeline model, ``races``
     - pass (function run)
   * - A refill that takes the buffer's copy leaves the entry's link pending
     - lost or doubled link
     - none needed: the whole entry is dropped, and its link is dead once the QP's predecessor has popped; one match per QP and per link is asserted
     - write-back buffer assertions, pipeline model
     - pass (function run)
   * - A dropped landing (uncorrectable context) leaves its refill counted in flight, and the hold would count it as a landing
     - lane stops
     - none needed: a dropped landing leaves the count of refills in flight, and the hold tests only a valid landing
     - ``errors``
     - pass (function run)
   * - The extension's precedence over a covered next packet is not stated
     - documentation
     - the specification's section Lanes says that an extension ends at the first grant that finds a replacement, even with deficit left
     - lane RTL
     - closed
   * - The index parity of a pointer entry was said to make any read from a wrong address uncorrectable
     - documentation
     - the specification now says that it is compared after decoding and catches addresses wrong in an odd number of bits only
     - none
     - closed
   * - The paths into the context SRAM's enable and the pick now pass the buffer look-up, the drain's bank and the R0 hold
     - timing
     - none needed: the lane engine routed with 60.8 ps of setup slack at SS at commit 95b8b51, against 48.5 ps before, and its whole sign-off run on commit c834daf met setup with 58.2 ps, on a path inside a lane
     - whole sign-off runs on commit c834daf (run record Whole sign-off after the loop change)
     - pass

The review also raised points outside the change, on which the changed sections are silent: the deficit rule when one quantum does not cover a packet (stated in the Wateree-VLS interface, section Scheduling), a queued QP whose VL changes, the ports after a fatal pointer error, and the reset state.
They were not checked again here.

Review of the return order change
---------------------------------

The lane engine was changed again so that a QP alone in its lane, returned in the two cycles after another QP of the lane was appended, keeps its offer, and the appended QP follows it (commit 1b83757).
The change was reviewed from the requirements and the changed sections of the specification and the interface alone, and each finding was then checked against the RTL.
"Loop run" stands for ``make check-loops`` at 01:28 on commit 151b792, whose ``credits`` run holds a directed case of a return that meets an append on every lane of every engine.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A return that is not held meets the pop of the last listed QP, and the return's link would go into the popped QP's pointer entry
     - lost QP, if it happened
     - none needed: the pop of the tail empties the list in R0, so the moving QP starts a new list; the specification's section Lanes now says so
     - pipeline model (store list well formed, run of 01:48), loop run
     - pass
   * - An append and a move to the tail in one cycle would both link behind the old tail
     - lost QP, if it happened
     - none needed: the two are chained, append first; stated in section Lanes
     - pipeline model, ``races``
     - pass
   * - Whether a held return writes its context back and links it is not stated
     - doubled QP or buffer overflow, depending on the reading
     - a held QP writes nothing and is not linked, since only an exit writes; stated in section Lanes
     - lane RTL, write-back buffer assertions
     - closed
   * - A refill dropped for an uncorrectable context could stay counted in flight and keep the lane from being alone
     - lane stops
     - none needed: a dropped landing leaves the count (row of the loop change above)
     - ``errors``
     - pass
   * - "With its offer unchanged" could be read as a slot whose tag does not flip, which the arbiter would mask for ever
     - deadlock, if built from that text
     - the specification now says the same offer under an inverted tag
     - lane assertion on the tag, loop run
     - closed
   * - The requirements requeue a returned QP at its lane's tail in the engine, and the appended QP is already listed when the return is registered
     - reading of a requirement
     - kept: the return is taken as effective when the arbiter decided it, for an append and a return that meet within two cycles only; the specification states this reading, and the requirements' grant loop is not affected
     - directed case in ``credits``
     - open to the customer's reading
   * - The loop from a return still misses 6 cycles when the refill round-robin is busy or paused
     - the specification's bound
     - none in this change; the bound stays, and the traffic that misses it is named in section Loops and throughput
     - loop run (``one_lane``, ``starvation``)
     - open
   * - The old rule gave 8 cycles for an append in the cycle before a return, and the text said 7
     - documentation
     - the specification now says that the monitors stop at 7 and the old rule would have taken 8
     - none
     - closed
   * - The interface's window counted cycles from the enqueue bus, but the bus-to-E0 latency was not given
     - documentation
     - section Enqueue now gives E0 at ``T + 1`` and the append at ``T + 3`` at the earliest, matching the trace of ``errors`` (enqueue at 5014, append at 5017)
     - loop run
     - closed
   * - An earlier enqueue delayed by the engine's wait cannot be placed from the ports
     - documentation
     - the interface now fixes the order for an enqueue in ``P - 4`` or later and for an earlier one that did not wait, and leaves it free only for an earlier one that waited
     - none at the ports
     - closed
   * - The interface's condition used "no refill in flight", which the ports do not show
     - documentation
     - restated in port terms (every other QP of the lane granted in full or dropped)
     - none
     - closed
   * - A doorbell to the held QP changes its MTU, and the repeated offer keeps the old length
     - documentation
     - the interface now says that the repeated offer keeps its length and blocks
     - none
     - closed
   * - The length of an extension is bounded only by the refill delay, which is not bounded under pauses
     - fairness, documentation
     - an extension is one packet since the change reviewed in section Review of the extension bound
     - see that section
     - closed
   * - At the top, the order is free over a wider window than the design uses
     - documentation
     - none; the top's doorbell-to-enqueue latency is not stated in cycles
     - none
     - open
   * - The hold term gains two bits of history per lane on the outcome-to-slot path
     - timing
     - none needed: both bits are registers, and the lane engine routed with 57.2 ps of setup slack at SS and 12.0 ps of hold at FF at commit 1b83757 (build of 01:01, no router violations)
     - partition build of 01:01, whole sign-off runs
     - pass
   * - At ``PREFETCH_DEPTH`` = 1 a held head fills the lane, which never asks for a refill, so an extension never ends
     - starvation, at depth 1 only
     - none in the RTL; the specification says the engine is built and verified at a depth of 2 only
     - none
     - open
   * - The pipeline model does not hold the new rule, which reads lane state two cycles old and decides links and write-backs
     - verification gap
     - both models now hold the rule, the pipeline model with a check that a held return overtakes only an append of its two cycles and a rejected three-cycle history that fails on it
     - ``make model`` at 01:48 on commit 524b38c (run record Protocol models)
     - pass
   * - The reset value of the history bits is not stated
     - four-state simulation
     - none needed: the RTL resets both
     - reset runs
     - pass


Review of the extension bound
-----------------------------

Under bank pauses the lane engine sent three packets of one QP in a row at weight 1, one of the visit and two of its extension, while the interface promised the next QP at most one extension packet.
An extension went on until a grant found the next QP's context in the lane, so its length followed the refill delay, and the refill can be paused for enqueues as long as the traffic keeps them waiting.
Two readings were measured by ``make check-loops`` on scratch copies of the lane engine: an extension of at most one packet, which keeps the interface's sentence, and one of at most two, which would change it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - loops over their bounds in ``one_lane`` (dequeue / grant / after a return)
     - release 1.1
     - one packet
     - two packets
   * - loops over their bounds
     - 31 / 25 / 642
     - 271 / 225 / 639
     - 37 / 28 / 656
   * - longest dequeue and grant loop
     - 17 cycles
     - 18 cycles
     - 17 cycles
   * - descriptors a cycle, one lane / several lanes
     - 0.8001 / 1.0
     - 0.8001 / 1.0
     - not measured

Every other run of the loop check gave the same figures under both readings as at release 1.1, and ``starvation`` keeps its 1,278 loops over the bound after returns.
We chose one packet. The loop targets are missed under either reading and stay in the pending list, the throughput does not change, and the longest loop grows by one cycle, while a bound of two packets would weaken a promise that the packet builder and the host already hold.
The change was then reviewed from the requirements and the changed sections of the specification and the interface alone, and each finding was checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - The slot now waits for the refill after an extension, so loops over their bounds in ``one_lane`` rise from 31 and 25 to 271 and 225
     - loops
     - none in this change; the reading was chosen as above, and the loops stay in the pending list
     - ``make check-loops``
     - open
   * - At a quantum below one packet every visit is one packet, so an extension is a whole visit more and the QP sends one packet more in that round
     - fairness
     - none in the RTL; the interface now says that a QP can send one packet more in a round, only when the next QP's fetch is late. Charging the extension to the next visit as a debt would remove it
     - none
     - open
   * - The interface's condition (the next QP has not reached the engine) is not the specification's (listed or in flight), and a QP queued just after the hold gets no bound
     - interface
     - the interface now names a QP queued in the engine whose context has not been fetched, and says that a QP queued after the visit has ended waits for the next visit, as in DRR
     - interface, section Scheduling
     - closed
   * - The interface says the packet is drawn from the next quantum, while the RTL charges it as a new visit
     - interface
     - the interface and the specification now say that the packet is charged as a new visit, gaining the quantum when the deficit does not cover it
     - interface, section Scheduling
     - closed
   * - The bullet on held QPs could be read to cover the grant that ends an extension, which must write the QP back and link it
     - documentation
     - the specification now says that this grant writes back and links like any other end of a visit, and the held-QP bullet names only the outcome that holds
     - specification, section Lanes
     - closed
   * - The reason given for a bound in packets overstates the refill delay, which the pause rules do bound
     - documentation
     - the specification now gives the reason as a bound that the ports can check, and the refill delay as dependent on the traffic mix; no bound in cycles was derived
     - specification, section Lanes
     - closed
   * - The extension and the return order depart from the requirements' DRR order, and only the project's own interface allows them
     - fairness
     - both are now listed in the integration notes, section Known limitations, for the packet builder and the host to accept
     - integration notes
     - open
   * - An uncorrectable context on the refill awaited after an extension is not tested
     - verification
     - none in this change; a dropped landing leaves the lane to its next listed QP (row above on dropped landings), but no case injects one during an extension
     - none
     - open
   * - The one-lane throughput figure does not move, so it may be set by something other than the loops and would not show the misses
     - verification
     - none; what sets the figure was not examined in this change
     - none
     - open
   * - The effect at other prefetch depths is not stated
     - loops, at depths other than 2
     - none; an extension now ends after one packet at any depth, but the engine is built and verified at a depth of 2 only
     - none
     - open
   * - The scoreboard's DRR check let the quantum and two more packets pass in a row, so it could not see an extension of two packets
     - verification
     - the bound is now exactly one visit and one extension packet; the bank pause case reaches it on every lane of engine 0, and a copy of the RTL whose extension may take a second packet fails it
     - ``starvation`` (bank pause case) and ``make check-drr-bound-negative`` (run record Extension bound)
     - closed
   * - The new terms of the visit's end and of the hold lie beside the engine's worst path, the deficit update
     - timing
     - none needed: rebuilt inside the released floorplan, the worst path is still the deficit update behind a wait count, at +52.9 ps in the flow's report, and the engine has +66.3 ps of setup at SS and +12.4 ps of hold at FF at sign-off
     - the lane engine's whole run in the recorded run of 17:00 on commit bde6e37 (run record Extension bound)
     - pass

Review of the clock gating change
---------------------------------

Release 1.3 puts every SRAM clock pin behind a clock gate enabled by its port's access, and lets synthesis gate register groups that share a load enable (specification, section Power).
The change was reviewed from the requirements and the specification's section Power alone, before any layout of the gated design had been judged.
Each finding was then checked against the RTL, the flow and the runs, and the rows below give what that showed.
"Recorded run" stands for the whole sign-off runs of release 1.3 (run record Release 1.3 power).

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A gate stuck open, its enable or test enable at 1, passes the locked testbench, since the testbench sees only that no access is lost
     - verification
     - an own check bound into the four SRAM wrapper types asserts in every cycle after reset that the gated clock pulses exactly when the port's enable is high and that the test enable is 0, and counts both on each of the 36 clock pins
     - ``make check-gating`` on all twelve runs, and ``make check-gating-negative`` with one gate's enable tied high
     - pass (``make check-gating`` and its negative)
   * - The enable of an SRAM gate must settle before the gate's clock, which comes one gate delay earlier than the macro's, and the plan gave no figure
     - timing
     - every level's final timing reports the gate enables as a class of their own at both corners, and no gate enable has an exception
     - the final reports of every level and sign-off's slack check in the recorded run
     - pass: worst gate enable setup at SS / hold at FF +86.8 / +79.0 ps (lane engine), +60.1 / +42.4 ps (arbiter), +253.1 / +54.6 ps (top)
   * - The macros' behaviour on an edge without an enable, the read and write clocks of a register file gated apart, and whether sweep, configuration and error injection accesses still reach the macros
     - function
     - each gate's enable is the very net on the macro's enable pin, so every access, sweep and injected write included, opens its gate; the models act only on an edge with their enable, and a read of the word written in the same cycle still returns the old word, since both gated clocks rise on the same edge of ``clk``
     - the testbench on the RTL and on both netlists of every level (sign-off's bench and gate simulation), ``make check-gating``
     - pass (bench, gate simulation, ``make check-gating``)
   * - ``ICGx1`` driving a macro's 25 fF clock pin
     - timing, electrical
     - found at the first top layout, where the first attribute SRAM's clock had a 658 ps edge and its inputs missed setup by 52 ps at global route; layout now sizes every gate that clocks a macro to ``ICGx5`` and places it beside the clock pin
     - sign-off's electrical and clocks checks in the recorded run
     - pass
   * - Gates on port registers move their clock latency, against the port budgets and the partitions' registers facing each other
     - timing
     - the port budgets count from the built tree, as before, and the tree balances gated and free flops
     - sign-off's clocks and slack checks at every level, and flat timing across the levels, in the recorded run
     - pass
   * - Gate enables inside the dequeue and grant loops lose the gate's lead
     - timing
     - none needed: the loops count cycles, which a gate does not change, and the enables are timed as above
     - ``make check-loops`` against release 1.2, and the timing rows above
     - pass: the check's lines are those of release 1.2, still open as ``loops``
   * - Synthesis might gate a synchronizer or a crossing's holding register
     - crossings
     - none found: the synchronizer flops have no load enable, so they get no gate
     - sign-off's crossings check in the recorded run
     - pass
   * - The arbiter's margin below its release 1.2 power is small, and its descriptor FIFO moves a word in 69% of the cycles
     - power
     - the measured figure decides; 22 gates of the FIFO's output and skid data cost 38 uW by the estimate, and they are kept, since synthesis does not know the rates
     - sign-off's power check in the recorded run
     - pass: 9.34 mW against 12.83 mW
   * - ``scan_en`` must reach every gate's test enable in time, and at-speed capture is not stated
     - test
     - the enable tree drives every gate's ``SE`` pin and is timed in ``shift`` with the flops' enables; capture is timed as ``func``, where ``scan_en`` is held at 0, and there is no at-speed capture mode
     - the enable tree's shift timing in every level's final reports, sign-off's ``shift`` mode
     - pass
   * - A gate whose test enable stayed tied low would break a chain only when its functional enable is 0 in the flushed state
     - test
     - the scan check now traces every gate's test enable back to ``scan_en`` and fails on one that does not reach it, and ``make check-scan-gate-negative`` shows that on a copy with one gate's test enable tied low, which the flush alone passed
     - ``make check-scan`` and ``make check-scan-gate-negative``
     - pass
   * - The gated clocks switch a delta after ``clk`` in a simulation without delays, which can race
     - verification
     - none needed: the gated flops and macros sample values that change only in the nonblocking region of the ``clk`` edge
     - sign-off's gate simulation of both netlists of every level, ``make check-gating``
     - pass
   * - The equivalence proof must prove the inferred gates, in CI too, and the gates' latches start unknown
     - verification
     - the placed lane engine is proved with synthesis' hints in CI, and sign-off proves every level's final netlist against synthesis and the RTL; the four-state reset check reads the gate model
     - CI, sign-off's equiv and rtl checks, ``make check-xprop``
     - pass (``make equiv-final`` at every level, and its negative)
   * - The whole block's figure was given as a sum of rounded figures
     - documentation
     - the specification now gives the unrounded sum
     - specification, section Power
     - closed
   * - The gates of SRAMs are open in shift, where the macros are not scanned and take random writes
     - test
     - none: as at release 1.2, when their clocks ran on every edge, the tables are swept at the next core reset, and power in shift is not a requirement
     - none
     - accepted
   * - The expected figures leave out the balancing and hold buffers, the gated nets and the gates' leakage
     - power
     - the sign-off power check of the gated layout replaces the estimate
     - sign-off's power check in the recorded run
     - pass

Review of the spare cells and the metal-only ECO stage
------------------------------------------------------

Release 1.4 adds spare cell clusters to every level and a scripted metal-only ECO stage (specification, section Spare cells).
The change was reviewed from the requirements and the specification's sections Floorplan and Spare cells alone, before any level with spares had been signed off.
Each finding was then checked against the flow and the runs, and the rows below give what that showed.
"Recorded run" stands for the whole sign-off runs of release 1.4 (run record Release 1.4), and "dry run" for the rehearsal ECOs of that record.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A patch is the whole fan-in cone of each changed register, so a change to an enable that loads many bits (a prefetch entry's load mux, or an enable behind an inferred clock gate) takes far more spares than the gates that changed, and the stage fails
     - function
     - none in this release: the patch is cut at registers, ports and macro pins, whose names survive synthesis, since no tool here finds equivalent internal nets. The specification states the limit, and the stage fails naming the first gate that finds no spare, rather than mapping far away
     - dry run (patches of a few gates), the stage's failure message
     - open (limit stated)
   * - One XOR2 and one AO22 a cluster cover only one compare or select fix, not the two the plan claimed
     - function
     - two XOR2, two AO22 and two buffers a cluster; the plan now says what a cluster covers and that wide fixes (a 12-bit compare, a parity column) are out of the spares' scope
     - specification, section Spare cells; flow step counts by kind
     - fixed
   * - A new APB register at the top has only spare flops on ``clk``, which would make an unsynchronized crossing, and the spare flop has no reset
     - function
     - the top's cluster nearest the ``apb_pclk`` registers holds two more spare flops on ``apb_pclk``; the APB registers use a synchronous reset, which a spare gate gives
     - flow log of the top's placement, sign-off's crossings check in the recorded run
     - pass (crossings passed at the top)
   * - A spare flop taken into use is unscanned, which breaks full scan, and a plain flop can never join a chain
     - test
     - the spare flops are scan flops (``SDFHx1``) with data, scan data and scan enable tied; a fix that uses one stitches it into the nearest chain in metal
     - ``make check-scan`` in the recorded run (chains as released)
     - pass (chains as released); stitching a used spare is not rehearsed
   * - The 1% count included the cluster ties, and without them the lane engine and the arbiter fell under 1%
     - documentation
     - ties are no longer counted; 18, 13 and 10 clusters of 17 spares give 1.21%, 1.25% and 1.81% of the synthesized cells
     - specification, section Spare cells; flow logs
     - fixed
   * - The clock load of the spare flops was counted for one lane engine, and no figure was given
     - documentation
     - counts per level and for the whole block (1,617 spares, 97 flops); the spares' power is a class of its own in ``make power-classes``
     - ``make power-classes`` on the recorded run
     - pass (0.019, 0.013 and 0.011 mW)
   * - The reach was not stated, and the top's channel logic cannot have a cluster within 77 um, worth about 200 ps of a one-gate patch at SS
     - timing
     - reach measured by the flow step for logic outside and inside the keep-outs; the ECO stage refuses a spare beyond its reach limit, so a fix in the top's channels fails there and needs a base-layer change
     - flow logs (reach), ECO stage limit
     - pass (20.7, 21.5 and 46.3 um; channel logic up to 82.6 um)
   * - Once the base layers are frozen, a patch cannot be resized, retimed with faster cells or padded for hold beyond the spare buffers
     - timing
     - none: spares are RVT for leakage; two buffers a cluster serve hold; sign-off's timing of the patched layout decides, and a fix that misses needs a base-layer change
     - dry run timing group
     - accepted
   * - The frozen check with base layers does not show that other nets' wires stayed, and a partition ECO makes the top's pin-access copies, budgets and flat timing stale
     - verification
     - the dry run's record compares ``nets_rerouted`` with the patch's nets and lists the changed layers; after a partition ECO its views are written again and the top's checks and flat timing rerun (specification, section Spare cells)
     - dry run record
     - pass (lane engine 12 nets rerouted for 11 of the patch, top 11 for 11; partition views after an ECO not rehearsed)

Review of the return order, reset result and SRAM derate repairs
----------------------------------------------------------------

Four faults were found against the requirements after release 1.4: a returned QP held alone kept the head for a whole visit when a QP of its lane was enqueued just before or after the return, a core reset after the APB acknowledge had crossed replaced the access's result with an error, flat timing and the hand-off derated only the attribute SRAMs, and the loop figures that the pending list gave were exceeded at the lane engine's pins.
Each repair was worked through the cases of the interface's sections Partition ports and Resets, the locked testbench's runs that meet them, and the constraints of every session that reads the top's SDC, before the layout was run again.
"Recorded run" stands for the whole sign-off runs of the repaired design (run record Repairs after release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 22 10

   * - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - Marking every held return as an extension, as the first repair did, breaks the testbench's races run, which freezes a returned packet with ``SCHED_EN`` at 0, enqueues the lane's other QP long after the return and expects the returned QP's whole next visit, as DRR gives a QP queued after the visit ended
     - function
     - the held return becomes an extension only for an append from the cycle the return is registered to four cycles after it (enqueues taken from ``P - 2`` to ``P + 2``); the interface's return rule ends at ``P + 2`` and no later than ``G - 3``
     - the testbench's races run; ``make check-hold`` with a repeated offer granted 40 cycles late
     - pass
   * - The grant of an extension packet could be held for a second extension when a QP had been appended in the two cycles before it
     - function
     - only a return is held for a recent append
     - ``make check-hold`` (second copy of ``make check-hold-negative``)
     - pass
   * - Keeping the read data and error through a core reset, as the second repair did, lets an access whose acknowledge was raised just before the reset, but had not crossed, end with its own result, where the interface gives an error; the testbench's ``reset_core`` run (seed 10) saw it three APB cycles after the reset
     - function
     - ready falls with the core reset synchronizer's output at the pin's edge, and the APB side takes the acknowledge one cycle after its synchronizer gives it; an access takes one APB cycle more
     - the testbench's ``reset_core``, ``reset_apb`` and ``reset_both`` runs; ``make check-apb-reset``
     - pass
   * - Ready now reaches the APB synchronizer through a gate with the reset synchronizer's output, which the crossing check must accept as a synchronized level
     - timing
     - none needed: the gate is on the core side of the synchronizer, and the reset pin's path has its set_max_delay bound
     - sign-off's crossings and constrained checks in the recorded run
     - pass
   * - A derate line for the partitions' SRAM types would name nothing in the top's own session, which times the partitions by their views, and the constraints check refuses a name that matches nothing
     - timing
     - the derates are set for each SRAM type that the session has loaded, and the top's timing appends them to every SDC it writes, so flat timing and the hand-off carry all four types
     - sign-off's sdc check at the top; flat timing's derate check and ``make flat-timing-derate-negative``
     - pass
   * - The partition abstracts have no cut layers, so the top can drop a via onto a partition pin closer than the cut spacing to the partition's own via on that pin's net; the first whole run after the repairs found one V5 pair 32 nm apart
     - layout
     - the pin-access copies of the partitions' LEFs carry their V4 and V5 cuts within 1 um of the outline, as drawn, and the router keeps its cut spacing from them
     - sign-off's drc check in the recorded run; a space check of the merged GDS near the partition edges
     - pass (177 of 882 windows judged)
   * - No bound on the loops follows from the store's rules short of a hand argument of some hundreds of cycles, and the maxima at the lane engine's pins grow with the run's length
     - documentation
     - the pending row, the integration notes and the README give the worst seen in named runs and say that no bound is known; ``make check-loop-figures`` fails when the figures stated are lower than those measured
     - ``make check-loop-figures`` and its negative
     - open (loops stay missed)
