// QP attribute table in two single-port SRAMs, with the sweep after reset and the access arbitration.
module top_attr_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // DOORBELL LOOKUP
  input  logic         lookup_read,
  input  logic [11:3]  lookup_qp,
  output logic         store_busy,

  // REGISTER ACCESS
  input  logic         cfg_read,
  input  logic         cfg_write,        // writes back the word read in the cycle before
  input  logic [11:0]  cfg_qp,
  input  logic [15:0]  cfg_record,

  output logic [127:0] rdata0,
  output logic [127:0] rdata1,
  output logic         sweep_done
);

  logic         sweeping;
  logic [7:0]   sweep_addr;
  logic [127:0] cfg_word;
  logic [127:0] merged_word;
  logic         use_cfg;
  logic         access_sram;
  logic [7:0]   access_word;
  logic [1:0]   select;
  logic [1:0]   chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      sweeping   <= (sweep_addr != 8'd255);
    end
  end

  assign sweep_done = ~sweeping;

  // READ-MODIFY-WRITE
  assign cfg_word = cfg_qp[11] ? rdata1 : rdata0;

  // The record goes in through constant slices. A variable-offset slice as target is
  // written out by synthesis as a negative-base part-select, which the simulator misreads.
  always_comb begin
    merged_word = cfg_word;
    for (int r = 0; r < 8; r++) begin
      if (cfg_qp[2:0] == 3'(r)) begin
        merged_word[16*r +: 16] = cfg_record;
      end
    end
  end

  // PORT
  // The sweep comes first, then register accesses, then lookups.
  assign use_cfg      = cfg_read | cfg_write;
  assign store_busy   = sweeping | use_cfg;
  assign access_sram  = use_cfg ? cfg_qp[11] : lookup_qp[11];
  assign access_word  = use_cfg ? cfg_qp[10:3] : lookup_qp[10:3];
  assign select       = access_sram ? 2'b10 : 2'b01;
  assign chip_enable  = sweeping ? 2'b11 : ((use_cfg | lookup_read) ? select : 2'b00);
  assign write_enable = sweeping | cfg_write;
  assign address      = sweeping ? sweep_addr : access_word;
  assign write_data   = sweeping ? '0 : merged_word;

  sram_sp_256x128 u_sram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (chip_enable[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (rdata0)
  );

  sram_sp_256x128 u_sram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (chip_enable[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (rdata1)
  );

endmodule
