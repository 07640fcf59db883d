// Wateree-VLS top level: doorbell intake, attribute lookup, dispatch, VL15 bypass, APB and the five partitions.
module wateree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  // DOORBELLS
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [63:0] db_data,

  // DESCRIPTORS
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  // CREDIT UPDATES
  input  logic        cr_valid,
  input  logic [3:0]  cr_vl,
  input  logic [11:0] cr_fccl,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  // scan_mode and scan_apb_in are used once the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        scan_apb_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_apb_out
);

  // RESETS
  logic         core_rst_sync_n;
  logic         apb_rst_sync_n;
  logic         rst_top_n;
  logic         rst_west_n;
  logic         rst_east_n;

  // INTAKE AND LOOKUP
  logic [3:0]   park_push;
  logic [3:0]   park_ready;
  logic [41:0]  park_doorbell;
  logic         vl15_valid;
  logic         vl15_ready;
  logic [19:0]  vl15_data;
  logic         store_busy;
  logic         lookup_read;
  logic [11:3]  lookup_qp;
  logic [127:0] attr_rdata0;
  logic [127:0] attr_rdata1;
  logic         sweep_done;
  logic [3:0]   queue_valid;
  logic [3:0]   queue_ready;
  logic [251:0] queue_data;
  logic         drop_malformed;
  logic         drop_invalid;
  logic         drop_vl;

  // ENGINE PORTS
  logic [3:0]   enq_valid;
  logic [3:0]   enq_ready;
  logic [62:0]  enq_entry [4];
  logic [287:0] enq_data;
  logic [255:0] cand_data [4];
  logic [3:0]   grant_valid;
  logic [2:0]   grant_lane [4];
  logic [3:0]   ret_valid;
  logic [2:0]   ret_lane [4];
  logic [15:0]  err_inject;
  logic [3:0]   err_ctx_corrected;
  logic [3:0]   err_ptr_corrected;
  logic [3:0]   err_ctx_fatal;
  logic [3:0]   err_enq_parity;
  logic [3:0]   err_enq_overflow;
  logic [3:0]   err_ptr_fatal;
  logic [3:0]   engine_rst_n;

  // EAST STAGES
  logic [1:0]   east_valid;
  logic [1:0]   east_ready;
  logic [62:0]  east_data [2];

  // ARBITER PORTS
  logic         arb_desc_valid;
  logic         arb_desc_ready;
  logic [63:0]  arb_desc_data;
  logic         arb_cr_valid;
  logic [3:0]   arb_cr_vl;
  logic [11:0]  arb_cr_fccl;
  logic         cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // CONFIGURATION
  logic         intake_en;
  logic         sched_en;
  logic [63:0]  sl2vl;
  logic         attr_read;
  logic         attr_write;
  logic [11:0]  attr_qp;
  logic [15:0]  attr_record;
  logic         apb_req;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic         apb_write;
  logic         core_ack;
  logic         core_busy;
  logic         core_ready;
  logic         core_up;
  logic [31:0]  core_rdata;
  logic         core_err;
  logic         apb_pready_q;

  // Scan chains are stitched after synthesis; the partitions' outputs are rewired then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET DISTRIBUTION
  top_reset u_reset (
    .clk             (clk),
    .apb_pclk        (apb_pclk),
    .rst_n           (rst_n),
    .apb_presetn     (apb_presetn),
    .core_rst_sync_n (core_rst_sync_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .rst_top_n       (rst_top_n),
    .rst_west_n      (rst_west_n),
    .rst_east_n      (rst_east_n)
  );

  assign engine_rst_n = {rst_east_n, rst_east_n, rst_west_n, rst_west_n};

  // DOORBELL INTAKE
  top_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .port_rst_n     (core_rst_sync_n),
    .intake_en      (intake_en),
    .sweep_done     (sweep_done),
    .engine_ready   (enq_ready),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .park_valid     (park_push),
    .park_ready     (park_ready),
    .park_doorbell  (park_doorbell),
    .vl15_valid     (vl15_valid),
    .vl15_ready     (vl15_ready),
    .vl15_data      (vl15_data),
    .drop_malformed (drop_malformed)
  );

  // ATTRIBUTE LOOKUP
  top_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .park_push     (park_push),
    .park_ready    (park_ready),
    .park_doorbell (park_doorbell),
    .store_busy    (store_busy),
    .lookup_read   (lookup_read),
    .lookup_qp     (lookup_qp),
    .store_rdata0  (attr_rdata0),
    .store_rdata1  (attr_rdata1),
    .sl2vl         (sl2vl),
    .enq_valid     (queue_valid),
    .enq_ready     (queue_ready),
    .enq_data      (queue_data),
    .drop_invalid  (drop_invalid),
    .drop_vl       (drop_vl)
  );

  top_attr_store u_attr_store (
    .clk          (clk),
    .scan_en       (scan_en),
    .rst_n        (rst_top_n),
    .lookup_read  (lookup_read),
    .lookup_qp    (lookup_qp),
    .store_busy   (store_busy),
    .cfg_read     (attr_read),
    .cfg_write    (attr_write),
    .cfg_qp       (attr_qp),
    .cfg_record   (attr_record),
    .rdata0       (attr_rdata0),
    .rdata1       (attr_rdata1),
    .sweep_done   (sweep_done)
  );

  // DISPATCH
  // Engines 0 and 1 take their queues directly. Engines 2 and 3 sit past the arbiter,
  // so their enqueues cross two skid stages.
  assign enq_valid[1:0]   = queue_valid[1:0];
  assign queue_ready[1:0] = enq_ready[1:0];
  assign enq_entry[0]     = queue_data[62:0];
  assign enq_entry[1]     = queue_data[125:63];

  for (genvar e = 2; e < 4; e++) begin : g_east
    top_fifo #(
      .WIDTH (63),
      .DEPTH (2)
    ) u_stage_mid (
      .clk       (clk),
      .rst_n     (rst_top_n),
      .in_enable (1'b1),
      .in_valid  (queue_valid[e]),
      .in_ready  (queue_ready[e]),
      .in_data   (queue_data[63*e +: 63]),
      .out_valid (east_valid[e-2]),
      .out_ready (east_ready[e-2]),
      .out_data  (east_data[e-2])
    );

    top_fifo #(
      .WIDTH (63),
      .DEPTH (2)
    ) u_stage_east (
      .clk       (clk),
      .rst_n     (rst_top_n),
      .in_enable (1'b1),
      .in_valid  (east_valid[e-2]),
      .in_ready  (east_ready[e-2]),
      .in_data   (east_data[e-2]),
      .out_valid (enq_valid[e]),
      .out_ready (enq_ready[e]),
      .out_data  (enq_entry[e])
    );
  end

  // Bus: even byte parity [71:64], zero [63:56], payload [55:0]
  for (genvar e = 0; e < 4; e++) begin : g_enq_bus
    assign enq_data[72*e +: 72] = {1'b0, enq_entry[e][62:56], 8'd0, enq_entry[e][55:0]};
  end

  // LANE ENGINES
  lane_engine u_le0 (
    .clk               (clk),
    .rst_n             (engine_rst_n[0]),
    .enq_valid         (enq_valid[0]),
    .enq_ready         (enq_ready[0]),
    .enq_data          (enq_data[71:0]),
    .cand_data         (cand_data[0]),
    .grant_valid       (grant_valid[0]),
    .grant_lane        (grant_lane[0]),
    .ret_valid         (ret_valid[0]),
    .ret_lane          (ret_lane[0]),
    .err_inject        (err_inject[3:0]),
    .err_ctx_corrected (err_ctx_corrected[0]),
    .err_ptr_corrected (err_ptr_corrected[0]),
    .err_ctx_fatal     (err_ctx_fatal[0]),
    .err_enq_parity    (err_enq_parity[0]),
    .err_enq_overflow  (err_enq_overflow[0]),
    .err_ptr_fatal     (err_ptr_fatal[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (partition_scan_out[1:0])
  );

  lane_engine u_le1 (
    .clk               (clk),
    .rst_n             (engine_rst_n[1]),
    .enq_valid         (enq_valid[1]),
    .enq_ready         (enq_ready[1]),
    .enq_data          (enq_data[143:72]),
    .cand_data         (cand_data[1]),
    .grant_valid       (grant_valid[1]),
    .grant_lane        (grant_lane[1]),
    .ret_valid         (ret_valid[1]),
    .ret_lane          (ret_lane[1]),
    .err_inject        (err_inject[7:4]),
    .err_ctx_corrected (err_ctx_corrected[1]),
    .err_ptr_corrected (err_ptr_corrected[1]),
    .err_ctx_fatal     (err_ctx_fatal[1]),
    .err_enq_parity    (err_enq_parity[1]),
    .err_enq_overflow  (err_enq_overflow[1]),
    .err_ptr_fatal     (err_ptr_fatal[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (partition_scan_out[3:2])
  );

  lane_engine u_le2 (
    .clk               (clk),
    .rst_n             (engine_rst_n[2]),
    .enq_valid         (enq_valid[2]),
    .enq_ready         (enq_ready[2]),
    .enq_data          (enq_data[215:144]),
    .cand_data         (cand_data[2]),
    .grant_valid       (grant_valid[2]),
    .grant_lane        (grant_lane[2]),
    .ret_valid         (ret_valid[2]),
    .ret_lane          (ret_lane[2]),
    .err_inject        (err_inject[11:8]),
    .err_ctx_corrected (err_ctx_corrected[2]),
    .err_ptr_corrected (err_ptr_corrected[2]),
    .err_ctx_fatal     (err_ctx_fatal[2]),
    .err_enq_parity    (err_enq_parity[2]),
    .err_enq_overflow  (err_enq_overflow[2]),
    .err_ptr_fatal     (err_ptr_fatal[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (partition_scan_out[5:4])
  );

  lane_engine u_le3 (
    .clk               (clk),
    .rst_n             (engine_rst_n[3]),
    .enq_valid         (enq_valid[3]),
    .enq_ready         (enq_ready[3]),
    .enq_data          (enq_data[287:216]),
    .cand_data         (cand_data[3]),
    .grant_valid       (grant_valid[3]),
    .grant_lane        (grant_lane[3]),
    .ret_valid         (ret_valid[3]),
    .ret_lane          (ret_lane[3]),
    .err_inject        (err_inject[15:12]),
    .err_ctx_corrected (err_ctx_corrected[3]),
    .err_ptr_corrected (err_ptr_corrected[3]),
    .err_ctx_fatal     (err_ctx_fatal[3]),
    .err_enq_parity    (err_enq_parity[3]),
    .err_enq_overflow  (err_enq_overflow[3]),
    .err_ptr_fatal     (err_ptr_fatal[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (partition_scan_out[7:6])
  );

  // VL ARBITER
  vl_arbiter u_va (
    .clk             (clk),
    .rst_n           (rst_west_n),
    .le0_cand        (cand_data[0]),
    .le1_cand        (cand_data[1]),
    .le2_cand        (cand_data[2]),
    .le3_cand        (cand_data[3]),
    .le0_grant_valid (grant_valid[0]),
    .le0_grant_lane  (grant_lane[0]),
    .le1_grant_valid (grant_valid[1]),
    .le1_grant_lane  (grant_lane[1]),
    .le2_grant_valid (grant_valid[2]),
    .le2_grant_lane  (grant_lane[2]),
    .le3_grant_valid (grant_valid[3]),
    .le3_grant_lane  (grant_lane[3]),
    .le0_ret_valid   (ret_valid[0]),
    .le0_ret_lane    (ret_lane[0]),
    .le1_ret_valid   (ret_valid[1]),
    .le1_ret_lane    (ret_lane[1]),
    .le2_ret_valid   (ret_valid[2]),
    .le2_ret_lane    (ret_lane[2]),
    .le3_ret_valid   (ret_valid[3]),
    .le3_ret_lane    (ret_lane[3]),
    .vl15_valid      (vl15_valid),
    .vl15_ready      (vl15_ready),
    .vl15_data       (vl15_data),
    .cr_valid        (arb_cr_valid),
    .cr_vl           (arb_cr_vl),
    .cr_fccl         (arb_cr_fccl),
    .sched_en        (sched_en),
    .desc_valid      (arb_desc_valid),
    .desc_ready      (arb_desc_ready),
    .desc_data       (arb_desc_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (partition_scan_out[9:8])
  );

  // EAST PORT STAGE
  top_port_east u_port_east (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .port_rst_n     (core_rst_sync_n),
    .arb_rst_n      (rst_west_n),
    .arb_desc_valid (arb_desc_valid),
    .arb_desc_ready (arb_desc_ready),
    .arb_desc_data  (arb_desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cr_valid       (cr_valid),
    .cr_vl          (cr_vl),
    .cr_fccl        (cr_fccl),
    .arb_cr_valid   (arb_cr_valid),
    .arb_cr_vl      (arb_cr_vl),
    .arb_cr_fccl    (arb_cr_fccl)
  );

  // REGISTERS
  top_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .apb_req        (apb_req),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_write      (apb_write),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_ready     (core_ready),
    .core_rdata     (core_rdata),
    .core_err       (core_err),
    .sweep_done     (sweep_done),
    .attr_read      (attr_read),
    .attr_write     (attr_write),
    .attr_qp        (attr_qp),
    .attr_record    (attr_record),
    .attr_rdata0    (attr_rdata0),
    .attr_rdata1    (attr_rdata1),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .intake_en      (intake_en),
    .sched_en       (sched_en),
    .sl2vl          (sl2vl),
    .err_inject     (err_inject),
    .drop_invalid   (drop_invalid),
    .drop_vl        (drop_vl),
    .drop_malformed (drop_malformed),
    .ctx_corrected  (err_ctx_corrected),
    .ptr_corrected  (err_ptr_corrected),
    .ctx_fatal      (err_ctx_fatal),
    .enq_parity     (err_enq_parity),
    .enq_overflow   (err_enq_overflow),
    .ptr_fatal      (err_ptr_fatal)
  );

  // APB SLAVE
  top_apb_slave u_apb (
    .clk        (apb_pclk),
    .rst_n      (apb_rst_sync_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready_q),
    .pslverr    (apb_pslverr),
    .req        (apb_req),
    .addr       (apb_addr),
    .wdata      (apb_wdata),
    .write      (apb_write),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_ready (core_up),
    .core_rdata (core_rdata),
    .core_err   (core_err)
  );

  assign apb_pready = apb_pready_q & apb_rst_sync_n;

  // The ready level falls with the core reset pin, not two edges later, so that the APB side
  // tells a reset that came before the acknowledge crossed from one that came after it
  assign core_up = core_ready & core_rst_sync_n;

  // SCAN
  assign scan_out     = 10'd0;
  assign scan_apb_out = 1'b0;

endmodule
