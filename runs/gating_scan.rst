Clock gates with scan enable high
=================================

The arbiter's mutant 8 of the release 1.3 draw survived sign-off's mutants in the recorded run and in the release
run (``mutants/mutants.csv`` of the arbiter's run):

.. code-block:: text

   8,all,survived,,rtl/regfile_64x64.sv:26: u_fifo.u_store.scan_en stuck at 0 at pin SE of u_fifo.u_store.u_write_gate

It ties the test enable of the descriptor FIFO's write clock gate low. The testbench holds ``scan_en`` at 0, so in
function the mutant changes nothing, and ``make check-gating`` judged SE at 0 only. The scan check traces every test
enable back to ``scan_en``, but only in a netlist, and nothing took the mutated RTL through synthesis. In shift the
gate would follow ``wen`` alone instead of opening.

Fix
---

``make check-gating`` now runs ``workload`` once more with the testbench's ``scan_en`` forced to 1 from the start, by a
module bound into the testbench under ``+gating_scan_en`` (``tests/gating/scan_enable_hold.sv``). In that run the
check bound into each SRAM wrapper wants one gated edge in every judged cycle and SE at 1, whatever the port's enable.
The RTL only takes ``scan_en`` to the SRAM gates, so the testbench must pass in that run too, and it does. The
testbench and the draw are unchanged.

``make check-gating-scan-negative`` makes a copy of the RTL in the build folder with that gate's SE tied to ``1'b0``,
as mutant 8 has it, and runs ``workload`` in both ways. The functional run passes and the run with ``scan_en`` at 1
fails at the FIFO's write pin, with the testbench still passing:

.. code-block:: text

   PASS gating test=workload,seed=1: 36 pins, 46407 access cycles, each with exactly one gated edge
   ERROR: .../clock_gate_check.sv:66: GATING wateree_tb.dut.u_va.u_fifo.u_store.u_ram.wclk cycle 60: gated edge count 0 with scan_en at 1
   FAIL gating scan_en=1,test=workload,seed=1: simulator exit 1; 10 clock gate error lines;
        wateree_tb.dut.u_va.u_fifo.u_store.u_ram.wclk: 35698 errors; ...: 18824 gated edges in 27261 cycles with scan_en at 1
   PASS gating_scan negative: the bad case fails as expected

The 35,698 errors are the 8,437 cycles without a write, which had no edge, and SE at 0 in all 27,261 judged cycles.

Results
-------

On f4db410 with this change, at 05:21, in this working tree's own build folder:

.. code-block:: text

   PASS gating test=workload,seed=1: 36 pins, 46407 access cycles, each with exactly one gated edge
   ...
   PASS gating scan_en=1,test=workload,seed=1: 36 pins, each with a gated edge in all of its 27261 cycles judged with scan_en at 1
   PASS gating: 12 runs with every gated edge in an access cycle and every access cycle with one, 1 with scan_en at 1
        and a gated edge in every cycle, 36 pins

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 run
     - this change
   * - runs of ``make check-gating``
     - 12
     - 13
   * - access cycles over the functional runs
     - 1,197,376
     - 1,197,376
   * - ``make check-gating``, time
     - 96 s (beside the other checks)
     - 62 s (alone)
   * - arbiter mutant 8
     - survivor, no own check
     - survivor in sign-off's count, killed by ``make check-gating``
   * - negative cases of ``make check-gating``
     - 1 (FIFO read gate enable tied high)
     - 2 (and FIFO write gate SE tied low), each failing as it must

``make check-gating-negative`` still fails on its copy (6 s), and now skips the run with ``scan_en`` at 1, which its
change does not touch.

Not checked
-----------

* Sign-off's mutants were not run again, and sign-off counts no own check, so its count for the arbiter stays at
  28 of 30.
* The negative ties the pin in the source text; the mutant is applied to the RTL as Yosys reads it. Both give SE a
  constant 0 at that gate.
* Only ``workload`` runs with ``scan_en`` at 1, on the behavioural gate model and without cell delays. The inferred
  gates of the netlists are not in the RTL and are still left to the scan check and the equivalence proofs.
