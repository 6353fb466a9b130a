// Register ring node, used by the partition and the top. A valid flit that follows an idle
// cycle or a data flit is a header, and every header leaves with its hop count decremented.
// The node serves a header that arrives with hop 0 and ack clear. A served read replaces the
// next data flit with the value read at header time, and a served write pulses reg_write when
// its data flit arrives.
module mtc_rnode (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_sel,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  input  logic        reg_ok,
  input  logic [15:0] reg_rdata,
  output logic        reg_write,
  output logic [9:0]  reg_waddr,
  output logic [15:0] reg_wdata
);

  logic        data_next;
  logic        read_served;
  logic        write_served;
  logic [15:0] read_value;
  logic [9:0]  write_addr;

  // header decode
  logic       is_header;
  logic [2:0] hop;
  logic       served;

  assign is_header = in_valid & ~data_next;
  assign hop = in_data[15:13];
  assign reg_sel = is_header & (hop == 3'd0) & ~in_data[11];
  assign reg_read = in_data[12];
  assign reg_addr = in_data[9:0];
  assign served = reg_sel & reg_ok;

  // packet state
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      data_next <= 1'b0;
      read_served <= 1'b0;
      write_served <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      data_next <= is_header;
      read_served <= served & reg_read;
      write_served <= served & ~reg_read;
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (served) begin
      read_value <= reg_rdata;
      write_addr <= reg_addr;
    end
  end

  // forwarded flit
  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      out_data <= {hop - 3'd1, in_data[12], in_data[11] | served, in_data[10:0]};
    end else if (in_valid) begin
      out_data <= read_served ? read_value : in_data;
    end
  end

  // write port
  assign reg_write = write_served & in_valid;
  assign reg_waddr = write_addr;
  assign reg_wdata = in_data;

endmodule
