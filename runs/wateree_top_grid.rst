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

Placement, tree and route trial
-------------------------------

The same top, with the partitions as abstracts, through ``make wateree-groute``
at commit 8de48af:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
   * - 2_place
     - +106.4
     - 0
     - +31.0
     - placement estimate; the worst path is scan_en into a flop's SE pin at the functional period
   * - 3_cts
     - +21.1
     - 0
     - +10.4
     - clk latency 335 to 410 ps, 75 ps of skew with derates
   * - 4_groute
     - +104.0
     - 0
     - +29.8
     - global route estimate; 7.6% of the tracks used, 1 gcell edge over by one track

The one edge over capacity lies at (18.2, 73.0) um, in the 4.3 um channel
between the lower attribute SRAM and LE1, where the SRAM's east pins turn
towards the middle row. It is the pin access risk of the plan, and it needs a
look at detailed routing. The partitions' timing in these runs comes from the
abstracts' flat port timing (120 ps setup, 200 ps clock to output), not from
their own views.
