.. list-table::
   :header-rows: 1

   * - figure
     - lane_engine before
     - lane_engine after
     - vl_arbiter before
     - vl_arbiter after
     - wateree before
     - wateree after
   * - power, mW
     - 37.00
     - 14.39
     - 12.83
     - 9.34
     - 176.23
     - 76.56
   * - macros and partitions, mW
     - 30.07
     - 11.96
     - 6.21
     - 4.78
     - 171.68
     - 73.29
   * - flops, latches and gates, mW
     - 4.48
     - 0.60
     - 4.29
     - 2.10
     - 2.91
     - 1.62
   * - clock tree, mW
     - 2.31
     - 1.70
     - 1.85
     - 1.95
     - 1.50
     - 1.51
   * - logic, mW
     - 0.13
     - 0.14
     - 0.47
     - 0.51
     - 0.13
     - 0.14
   * - leakage, mW
     - 0.784
     - 0.784
     - 0.134
     - 0.136
     - 0.260
     - 0.267
   * - workload energy, nJ
     - 1197.4
     - 465.8
     - 415.0
     - 302.3
     - 5702.5
     - 2477.2
   * - setup slack, func SS, ps
     - +66.3
     - +66.7
     - +54.6
     - +67.5
     - +89.4
     - +116.5
   * - hold slack, func FF, ps
     - +12.4
     - +9.3
     - +7.9
     - +10.5
     - +13.8
     - +10.6
   * - setup slack, shift SS, ps
     - +840.5
     - +832.8
     - +846.6
     - +847.8
     - +581.9
     - +842.8
   * - hold slack, shift FF, ps
     - +12.4
     - +9.3
     - +7.9
     - +10.5
     - +13.8
     - +10.6
   * - clock insertion delay, SS, ps
     - 281.7
     - 278.0
     - 279.1
     - 217.1
     - 383.1
     - 419.0
   * - clock skew, SS, ps
     - 18.5
     - 40.7
     - 12.2
     - 18.0
     - 33.2
     - 32.7
   * - port register skew, ps
     - 11.5
     - 25.4
     - 7.4
     - 9.2
     - 14.2
     - 15.0
   * - cells, synthesized
     - 28,526
     - 25,195
     - 20,870
     - 17,612
     - 9,946
     - 9,476
   * - cells, placed
     - 32,002
     - 28,227
     - 25,649
     - 22,680
     - 15,837
     - 16,229
   * - registers
     - 4,473
     - 4,473
     - 4,129
     - 4,129
     - 2,845
     - 2,845
   * - clock gates
     - 0
     - 699
     - 0
     - 508
     - 0
     - 238

Macros, mW from the macro Liberty (the limits' estimates aside):

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - before
     - after
   * - lane_engine
     - u_ctx_store.g_bank[0].u_sram.u_ram
     - 2.416
     - 0.164
   * - lane_engine
     - u_ctx_store.g_bank[1].u_sram.u_ram
     - 2.416
     - 0.164
   * - lane_engine
     - u_ctx_store.g_bank[2].u_sram.u_ram
     - 2.417
     - 0.172
   * - lane_engine
     - u_ctx_store.g_bank[3].u_sram.u_ram
     - 2.416
     - 0.165
   * - lane_engine
     - u_ptr_store.g_file[0].u_file.u_ram
     - 4.704
     - 0.145
   * - lane_engine
     - u_ptr_store.g_file[1].u_file.u_ram
     - 4.704
     - 0.146
   * - vl_arbiter
     - u_fifo.u_store.u_ram
     - 4.714
     - 3.282
   * - wateree
     - u_attr_store.u_sram0.u_ram
     - 2.417
     - 0.186
   * - wateree
     - u_attr_store.u_sram1.u_ram
     - 2.417
     - 0.187

PASS release figures
