Arbiter mutant, arbitration run and coverage closure
====================================================

These runs answer the arbiter's one surviving mutant, bring the ``arbitration``
run inside a 25% margin of its watchdog, and settle the two coverage lines that
the bench does not reach. The RTL is unchanged (frozen at commit 1a89e39).

Mutant 22
---------

The mutant draw of the arbiter (mutant run ended 15:38, commit a582f6e) leaves one
survivor::

    22,all,survived,,"rtl/va_select.sv:78: bit 1 of a constant inverted in 'if (!rst_n) begin',
    in the logic of u_select.granted_engine_q (Yosys's $mux, pin A, bit 1 of 4)"

The register of the last granted engine then resets to 2 instead of 0. We
answered it by a proof, not by a test, because the proof shows that no port can
differ.

``make prove-engine-reset`` runs ``scripts/reset_value_proof.py``. It copies the
arbiter's RTL into the build folder, makes the mutant's change there
(``granted_engine_q <= 4'd0`` to ``4'd2``) and renames every module of the copy.
Both copies are flattened, their memories mapped to registers, and every
register is cut into its present value (an input) and its next value (an
output). The miter holds one shared set of all 252 registers but the changed
one, loaded from the design as written, and feeds it to both copies. Each copy
keeps its own changed register, both starting from the same power-up value. The
miter asserts that the 22 ports and the next values of all 251 shared registers
agree in every cycle, under any inputs, ``rst_n`` included. So the two designs
stay in step for ever, and no port differs.

* sby with ``abc pdr`` proved it (PASS) in 40 s of wall time, at 17:27 and again
  at 17:31 through the make target. PDR is unbounded: it ends with an inductive
  invariant, not at a depth.
* sby with ``smtbmc yices`` and k-induction to depth 3 did not decide within
  15 minutes on the same miter, nor within 28 minutes on an earlier miter with
  two separate register sets. Those runs count for nothing.
* The negative case, ``make prove-engine-reset-negative``, sets the VL15 flag
  of the last grant at reset (``vl15_q`` to 1). A first choice, the reset value
  of the last granted VL (``granted_vl_q`` to 1), did not decide within 8 minutes
  in the bounded search (``abc bmc3`` to 6 cycles), so it was replaced. With
  ``vl15_q`` the search ends with FAIL and names the sequence count, the
  descriptor FIFO's first word and its write pointer as differing, so the check
  is seen to fail on a change that reaches a port. A further trial, the reset
  value of the last grant's block count (``granted_blocks_q`` to 1), was proved
  equivalent too, so that register's reset value also reaches no port.

The sign-off command's mutant check still counts the mutant as a survivor,
since it does not read this proof.

.. list-table::
   :header-rows: 1

   * - arbiter mutant draw
     - before (ended 15:38, commit a582f6e)
     - after (ended 17:42, commit c003abd)
   * - all
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - control
     - 20 of 20, 100%
     - 20 of 20, 100%
   * - survivor
     - 22
     - 22, proved to change no port

Arbitration run
---------------

The ``arbitration`` run took 130,764 of its 150,000 watchdog cycles. Most of
them are the 96 table walks, each with four APB writes (about 51 core cycles
each), 64 settling cycles and a 384-cycle window. We kept every walk and every
check and shortened the windows.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - table walk window (cycles after settling)
     - 384 after 64
     - 192 after 48
   * - lone engine-lane window
     - 2,048 after 300
     - 1,536 after 200
   * - cycles of the run (``SUMMARY`` line)
     - 130,764
     - 108,562
   * - share of the 150,000-cycle watchdog
     - 87.2%
     - 72.4%
   * - bench simulation time, all twelve runs (``rtl_simulation_s``)
     - 34.6 s
     - 26.0 s

The bench times are from the bench runs ended 16:21 (commit a582f6e) and 17:34
(commit c003abd), both on a machine shared with other jobs, so the 8.6 s
difference is larger than the saving itself. The 22,202 cycles saved are about
1.6 s at the bench's rate of about 13,600 cycles a second.
The run now prints the cycles it used (``arbitration used 108562 of its 150000
watchdog cycles``).

A walk of two entries at weights of 4 to 16 blocks with 4-block packets sees at
least 12 turns of each entry in 192 cycles, and the check keeps its tolerance of
12% and 16 blocks.

Coverage
--------

The top's coverage run ended 17:01 (commit a582f6e) left three lines not reached::

    rtl/le_event_pulse.sv:28  le_event_pulse  if         else if (total > 4'd8)
    rtl/top_counter.sv:39     top_counter     if         end else if (sum[16]) begin
    rtl/top_regs.sv:187       top_regs        cond_then  state_next = req_sync ? Done : Idle;

We added an exclusion with its reason for each of the first two in
``signoff/wateree.toml``.

* The event pulse's backlog grows only in a cycle where both overflow drops of
  an engine fire, one in E0 and one in E2. E0 passes at most one enqueue a
  cycle, so no more than two such cycles can follow each other, and the backlog
  stays below 3. A total above 8 needs a backlog of 7, so no input reaches it.
* A counter saturates after 65,535 events without a clearing write. The fastest
  source is one malformed doorbell a cycle, at least 65,536 cycles, which is
  about 4.8 s of simulation and over the bench's share of time. The bench may
  not preload a counter from inside the design.

With both exclusions the top's coverage run ended 17:51 (commit c003abd and
the exclusions) reaches 100% of 1,152 lines and 99.8% of 488 branches, against
99.7% of 1,159 and 99.4% of 492 before. The arbiter's coverage was not rerun.

The third line, the core side of the APB handshake going back to idle, was
not part of these runs and stays uncovered. Coverage passes with it.

Table walks over all eight VLs
------------------------------

The table walks of the ``arbitration`` run named VLs 0 to 3 only, and their
decoys named VLs 4 to 7 without offers. A table VL bit 2 stuck at 0 then
turned every walked entry into itself, so nothing saw it. We added two parity
sweeps after the old walks. The first runs traffic on VLs 0, 3, 5 and 6 (even
parity) with usable decoys (weights of 1 to 255) on VLs 1, 2, 4 and 7, and the
second swaps the sets. Any one wrong bit of a table VL changes its parity, so a
walked entry loses its offers or a decoy sends on a traffic VL. Decoys above 7
name a traffic VL plus 8, so a lost bit 3 sends too, and the weight-0 decoys
are kept. Each sweep does the 16 quarter walks (four VLs a quarter of the
table apart) in the other table from the first sweep, so every entry of both
tables is walked once.

To stay inside the cycle budget we removed the 63 walks that put every entry
first in a pair with a random later entry at VLs 0 to 3, and moved the 16
quarter walks into the sweeps. The 12 fixed pairs and the wrap, one-bit and
overdraw walks are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - before (bench run ended 17:34, commit c003abd)
     - after (bench run ended 18:16, commit f99b922)
   * - cycles of ``arbitration`` (``SUMMARY`` line)
     - 108,562
     - 106,649
   * - bench simulation time, all twelve runs (``rtl_simulation_s``)
     - 26.0 s
     - 25.75 s

The arbiter's mutant draw rerun on commit f99b922 (ended 18:31) still catches 29 of 30
(all) and 20 of 20 (control), with mutant 22 the one survivor.

To show that the check fails, a scratch copy cleared VL bit 2 of every entry
that the parity sweeps walk. The ``arbitration`` run then failed with 128
errors, the first at cycle 63,836::

    low table entries 0 (VL6 weight 8) 16 (VL3 weight 16) 32 (VL5 weight 16) 48 (VL0 weight 8): VL6 sent 0 of 757 blocks

Not done
--------

* The ``config`` run's table sweeps under traffic still use VL0 and VL3 only.
* No walk now puts every entry first in a pair with a random later entry.
