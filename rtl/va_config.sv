// Configuration port of the arbiter: table writes, HIGH_LIMIT and reads.
module va_config (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic             high_write,
  output logic             low_write,
  output logic [5:0]       entry_index,
  output logic [11:0]      entry_data,        // {weight, vl}
  input  logic [15:0]      high_read,         // entry at entry_index
  input  logic [15:0]      low_read,
  input  logic [7:0][11:0] credit_limit,
  input  logic [7:0][11:0] credit_sent,
  output logic [7:0]       high_limit
);

  // INPUT REGISTERS
  logic        valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        done;                          // access carried out, waiting for valid to fall

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // ACCESS
  logic access;
  logic at_table;
  logic at_limit;
  logic at_credit;

  assign access    = valid_q && !done;
  assign at_table  = !addr_q[7];
  assign at_limit  = addr_q == 8'h80;
  assign at_credit = addr_q[7:3] == 5'b1001_0;

  assign high_write  = access && write_q && at_table && !addr_q[6];
  assign low_write   = access && write_q && at_table && addr_q[6];
  assign entry_index = addr_q[5:0];
  assign entry_data  = {wdata_q[15:8], wdata_q[3:0]};

  logic [31:0] read_data;

  always_comb begin
    if (at_table) begin
      read_data = {16'd0, addr_q[6] ? low_read : high_read};
    end else if (at_limit) begin
      read_data = {24'd0, high_limit};
    end else if (at_credit) begin
      read_data = {4'd0, credit_limit[addr_q[2:0]], 4'd0, credit_sent[addr_q[2:0]]};
    end else begin
      read_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= 32'd0;
      high_limit <= 8'd0;
    end else begin
      done    <= valid_q && (done || access);
      cfg_ack <= access;
      if (access) begin
        cfg_rdata <= read_data;
      end
      if (access && write_q && at_limit) begin
        high_limit <= wdata_q[7:0];
      end
    end
  end

endmodule
