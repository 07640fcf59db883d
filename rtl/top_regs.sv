// Core side of the APB handshake, the top's registers and the access to the arbiter's tables.
module top_regs (
  input  logic         clk,
  input  logic         rst_n,

  // HANDSHAKE
  input  logic         apb_req,           // from apb_pclk, synchronized here
  input  logic [11:0]  apb_addr,          // stable while apb_req is 1
  input  logic [31:0]  apb_wdata,
  input  logic         apb_write,
  output logic         core_ack,
  output logic         core_busy,
  output logic         core_ready,
  output logic [31:0]  core_rdata,        // stable while core_ack is 1
  output logic         core_err,

  input  logic         sweep_done,

  // ATTRIBUTE STORE
  output logic         attr_read,
  output logic         attr_write,
  output logic [11:0]  attr_qp,
  output logic [15:0]  attr_record,
  input  logic [127:0] attr_rdata0,
  input  logic [127:0] attr_rdata1,

  // ARBITER CONFIGURATION
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [15:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,

  // CONTROL
  output logic         intake_en,
  output logic         sched_en,
  output logic [63:0]  sl2vl,
  output logic [15:0]  err_inject,        // four pulses per engine

  // EVENTS
  input  logic         drop_invalid,
  input  logic         drop_vl,
  input  logic         drop_malformed,
  input  logic [3:0]   ctx_corrected,
  input  logic [3:0]   ptr_corrected,
  input  logic [3:0]   ctx_fatal,
  input  logic [3:0]   enq_parity,
  input  logic [3:0]   enq_overflow,
  input  logic [3:0]   ptr_fatal
);

  typedef enum logic [2:0] {
    WaitLow,      // after reset, until the tables are swept
    Idle,
    Decode,
    ArbiterWait,
    AttrRead,
    AttrFinish,
    Done
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        req_sync;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;

  logic [3:0]  inject_q;                 // double [3], store [2], engine [1:0]
  logic        inject_parity;
  logic [11:0] attr_index;
  logic [3:0]  ptr_fatal_q;
  logic [15:0] counter [7];
  logic [6:0]  counter_clear;

  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_inject;
  logic        sel_index;
  logic        sel_attr;
  logic        sel_sl2vl_lo;
  logic        sel_sl2vl_hi;
  logic        sel_limit;
  logic        sel_counter;
  logic        sel_credit;
  logic        sel_high;
  logic        sel_low;
  logic        sel_arbiter;
  logic        read_only;
  logic        access_error;
  logic [31:0] local_rdata;
  logic [31:0] arbiter_mask;
  logic [15:0] attr_stored;
  logic [15:0] attr_new;

  // REQUEST SYNCHRONIZER
  sync_bit u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_req),
    .sync_out (req_sync)
  );

  // DECODE
  assign sel_id       = (addr_q == 12'h000);
  assign sel_ctrl     = (addr_q == 12'h004);
  assign sel_status   = (addr_q == 12'h008);
  assign sel_inject   = (addr_q == 12'h00c);
  assign sel_index    = (addr_q == 12'h010);
  assign sel_attr     = (addr_q == 12'h014);
  assign sel_sl2vl_lo = (addr_q == 12'h020);
  assign sel_sl2vl_hi = (addr_q == 12'h024);
  assign sel_limit    = (addr_q == 12'h030);
  assign sel_counter  = (addr_q[11:5] == 7'h02) & (addr_q[4:2] != 3'd7) & (addr_q[1:0] == 2'd0);
  assign sel_credit   = (addr_q[11:5] == 7'h04) & (addr_q[1:0] == 2'd0);
  assign sel_high     = (addr_q[11:8] == 4'h1) & (addr_q[1:0] == 2'd0);
  assign sel_low      = (addr_q[11:8] == 4'h2) & (addr_q[1:0] == 2'd0);
  assign sel_arbiter  = sel_limit | sel_credit | sel_high | sel_low;

  assign read_only    = sel_id | sel_status | sel_credit;
  assign access_error = ~(sel_id | sel_ctrl | sel_status | sel_inject | sel_index | sel_attr |
                          sel_sl2vl_lo | sel_sl2vl_hi | sel_counter | sel_arbiter) |
                        (write_q & read_only);

  // LOCAL READ DATA
  always_comb begin
    local_rdata = 32'd0;
    if (sel_id) begin
      local_rdata = 32'h5741_0100;
    end
    if (sel_ctrl) begin
      local_rdata = {30'd0, sched_en, intake_en};
    end
    if (sel_status) begin
      local_rdata = {24'd0, ptr_fatal_q, 3'd0, sweep_done};
    end
    if (sel_inject) begin
      local_rdata = {23'd0, inject_parity, 4'd0, inject_q};
    end
    if (sel_index) begin
      local_rdata = {20'd0, attr_index};
    end
    if (sel_sl2vl_lo) begin
      local_rdata = sl2vl[31:0];
    end
    if (sel_sl2vl_hi) begin
      local_rdata = sl2vl[63:32];
    end
    for (int i = 0; i < 7; i++) begin
      if (sel_counter && addr_q[4:2] == 3'(i)) begin
        local_rdata = {16'd0, counter[i]};
      end
    end
  end

  // ARBITER ACCESS
  always_comb begin
    arbiter_mask = 32'h0000_ff0f;
    if (sel_limit) begin
      arbiter_mask = 32'h0000_00ff;
    end
    if (sel_credit) begin
      arbiter_mask = 32'h0fff_0fff;
    end
  end

  // ATTRIBUTE RECORD
  // A read returns the stored record with a bad-parity flag above it. A write stores
  // even parity, inverted once when the parity error is armed.
  assign attr_stored = attr_qp[11] ? attr_rdata1[16 * attr_qp[2:0] +: 16]
                                   : attr_rdata0[16 * attr_qp[2:0] +: 16];
  assign attr_new    = {(^wdata_q[14:0]) ^ inject_parity, wdata_q[14:0]};
  assign attr_qp     = attr_index;
  assign attr_record = attr_new;
  assign attr_read   = (state == AttrRead);
  assign attr_write  = (state == AttrFinish) & write_q;

  // ACCESS SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      // A request still up from before the reset is closed with an error, never carried out
      WaitLow: begin
        if (sweep_done) begin
          state_next = req_sync ? Done : Idle;
        end
      end
      Idle:        if (req_sync) state_next = Decode;
      Decode: begin
        if (access_error) begin
          state_next = Done;
        end else if (sel_arbiter) begin
          state_next = ArbiterWait;
        end else if (sel_attr) begin
          state_next = AttrRead;
        end else begin
          state_next = Done;
        end
      end
      ArbiterWait: if (cfg_ack) state_next = Done;
      AttrRead:    state_next = AttrFinish;
      AttrFinish:  state_next = Done;
      default:     if (!req_sync) state_next = Idle;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= WaitLow;
      core_busy  <= 1'b1;
      core_ack   <= 1'b0;
      core_ready <= 1'b0;
      addr_q     <= 12'd0;
      wdata_q    <= 32'd0;
      write_q    <= 1'b0;
      cfg_valid  <= 1'b0;
      cfg_write  <= 1'b0;
      cfg_addr   <= 8'd0;
      cfg_wdata  <= 16'd0;
    end else begin
      state      <= state_next;
      core_busy  <= (state_next != Idle);
      core_ack   <= (state_next == Done);
      core_ready <= sweep_done;

      // Address and data cross once, while the request is up and they are stable
      if (state == Idle && req_sync) begin
        addr_q  <= apb_addr;
        wdata_q <= apb_wdata;
        write_q <= apb_write;
      end

      if (state == Decode) begin
        cfg_valid <= ~access_error & sel_arbiter;
        cfg_write <= write_q;
        cfg_wdata <= wdata_q[15:0] & arbiter_mask[15:0];
        if (sel_high) begin
          cfg_addr <= {2'b00, addr_q[7:2]};
        end else if (sel_low) begin
          cfg_addr <= {2'b01, addr_q[7:2]};
        end else if (sel_credit) begin
          cfg_addr <= {5'b10010, addr_q[4:2]};
        end else begin
          cfg_addr <= 8'h80;
        end
      end

      if (state == ArbiterWait && cfg_ack) begin
        cfg_valid <= 1'b0;
      end
    end
  end

  // Read data and error have no reset, and change only as an acknowledge rises: a core
  // reset after an acknowledge leaves them as the APB side takes them, until it closes the
  // access. A request still up after the reset's sweep gets an error and no data.
  always_ff @(posedge clk) begin
    if (state == WaitLow && sweep_done && req_sync) begin
      core_rdata <= 32'd0;
      core_err   <= 1'b1;
    end
    if (state == Decode) begin
      core_rdata <= (access_error || write_q) ? 32'd0 : local_rdata;
      core_err   <= access_error;
    end
    if (state == ArbiterWait && cfg_ack) begin
      core_rdata <= write_q ? 32'd0 : (cfg_rdata & arbiter_mask);
    end
    if (state == AttrFinish && !write_q) begin
      core_rdata <= {15'd0, ^attr_stored, attr_stored};
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_en     <= 1'b1;
      sched_en      <= 1'b1;
      inject_q      <= 4'd0;
      inject_parity <= 1'b0;
      attr_index    <= 12'd0;
      sl2vl         <= 64'h7654_3210_7654_3210;
      err_inject    <= 16'd0;
      counter_clear <= 7'd0;
      ptr_fatal_q   <= 4'd0;
    end else begin
      err_inject    <= 16'd0;
      counter_clear <= 7'd0;
      ptr_fatal_q   <= ptr_fatal;
      if (state == Decode && write_q && !access_error) begin
        if (sel_ctrl) begin
          intake_en <= wdata_q[0];
          sched_en  <= wdata_q[1];
        end
        if (sel_inject) begin
          inject_q      <= wdata_q[3:0];
          inject_parity <= wdata_q[8];
          err_inject[{wdata_q[1:0], wdata_q[2], wdata_q[3]}] <= wdata_q[4];
        end
        if (sel_index) begin
          attr_index <= wdata_q[11:0];
        end
        if (sel_sl2vl_lo) begin
          sl2vl[31:0] <= wdata_q;
        end
        if (sel_sl2vl_hi) begin
          sl2vl[63:32] <= wdata_q;
        end
        for (int i = 0; i < 7; i++) begin
          if (sel_counter && addr_q[4:2] == 3'(i)) begin
            counter_clear[i] <= 1'b1;
          end
        end
      end
      if (attr_write) begin
        inject_parity <= 1'b0;
      end
    end
  end

  // COUNTERS
  top_counter #(.EVENTS(1)) u_count_invalid (
    .clk (clk), .rst_n (rst_n), .events (drop_invalid), .clear (counter_clear[0]), .count (counter[0])
  );

  top_counter #(.EVENTS(1)) u_count_vl (
    .clk (clk), .rst_n (rst_n), .events (drop_vl), .clear (counter_clear[1]), .count (counter[1])
  );

  top_counter #(.EVENTS(1)) u_count_malformed (
    .clk (clk), .rst_n (rst_n), .events (drop_malformed), .clear (counter_clear[2]), .count (counter[2])
  );

  top_counter #(.EVENTS(4)) u_count_overflow (
    .clk (clk), .rst_n (rst_n), .events (enq_overflow), .clear (counter_clear[3]), .count (counter[3])
  );

  top_counter #(.EVENTS(8)) u_count_corrected (
    .clk (clk), .rst_n (rst_n), .events ({ptr_corrected, ctx_corrected}), .clear (counter_clear[4]),
    .count (counter[4])
  );

  top_counter #(.EVENTS(4)) u_count_fatal (
    .clk (clk), .rst_n (rst_n), .events (ctx_fatal), .clear (counter_clear[5]), .count (counter[5])
  );

  top_counter #(.EVENTS(4)) u_count_parity (
    .clk (clk), .rst_n (rst_n), .events (enq_parity), .clear (counter_clear[6]), .count (counter[6])
  );

endmodule
