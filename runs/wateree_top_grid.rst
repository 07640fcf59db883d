Top power grid: M7 landings and the static drop
===============================================

The top's M8 straps meet the partitions' M6 supply straps through via stacks on
M7 landings. In the first grid each landing covered only the footprint of its
M8 strap (1.6 um), so it joined the one M6 strap of its net under that strap,
one in three of the partition's straps of that net.

We ran the flow's own drop estimate (``make wateree-ir``) on the placed top with
the partitions as planning abstracts. Each abstract carries its planned power
(42 mW per lane engine, 32 mW for the arbiter), and the mesh is fed at the bump
points of ``signoff/wateree_bumps.toml``. The analysis draws a hardened block's
current at one point of its supply pins, and only the straps joined to the grid
carry it away:

.. code-block:: text

   [WARNING PSM-9101] Net VDD: 5 pin(s) of blocks have metal that no wire or via
   joins to a source, most of all u_le0/VDD (64.7 % of its area).
   Worstcase IR drop: 2.49e-02 V
   Percentage drop  : 3.55 %

The landings now reach the M6 straps of their own net 4.32 um above and below
the M8 strap (9.03 um in all), so every partition strap is joined in every
landing column, and 3.9 um of M7 stays open between the landings of a column.

.. list-table::
   :header-rows: 1

   * - landing
     - V6 via stacks (VDD, VSS)
     - worst drop VDD
     - worst drop VSS
   * - M8 footprint, 1.6 um
     - 682, 632
     - 24.9 mV (3.55%)
     - 65.8 mV (9.41%)
   * - to the next M6 straps, 9.03 um
     - 1624, 1536
     - 6.7 mV (0.96%)
     - 9.5 mV (1.36%)
   * - full M7 straps, for comparison
     - 
     - 6.1 mV (0.87%)
     - 9.0 mV (1.29%)

Both rails are now inside the top's 2.0% share at 211 mW. The figures come from
commit 2bd9d1e. They rest on the planning abstracts and on cell power from the
slow libraries at 10% input activity, so they are estimates. The sign-off drop
analysis has not run on the top yet, since the top is not routed, and the
partitions' own views, whose M5 and M6 grids spread the current, are not yet
written.

Placement, tree and routing
---------------------------

The same top, with the partitions as abstracts, through ``make wateree-route``
at commit 6a8f023:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
   * - 2_place
     - +54.5
     - 0
     - +28.5
     - placement estimate; the worst path is scan_en into a flop's SE pin at the functional period
   * - 3_cts
     - +7.2
     - 0
     - +12.3
     - clk latency 344 to 422 ps
   * - 4_route
     - +17.9
     - 0
     - +11.5
     - global route estimate, no overflow; detailed route with no violation, 193,517 um of wire on M1 to M7

The first detailed route left 11 faults, all shorts, spacing and end-of-line
keep-outs between west and east pins on M6 and the top's own M6 supply straps,
which run out to those edges under every M8 strap:

.. code-block:: text

   violation type: Short  srcs: net:db_data[3] net:VDD
   violation type: Short  srcs: net:desc_data[63] net:VSS
   [WARNING DRT-9910] 11 violations are left after 4 rounds; this layout does not close.

The pin placement now keeps 0.2 um clear of each strap on both edges, and the
top routes with no violation. An earlier route trial, at commit 8de48af, had one
gcell edge over capacity by one track at (18.2, 73.0) um, in the 4.3 um channel
between the lower attribute SRAM and LE1, where the SRAM's pins turn towards the
middle row; the present placement routes there without overflow. The
partitions' timing in these runs comes from the abstracts' flat port timing
(120 ps setup, 200 ps clock to output), not from their own views, and
extraction and sign-off timing have not run on the top.
