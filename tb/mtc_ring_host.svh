// Register ring host, included inside a bench module that imports mtc_trace_pkg and has ring_clk, ring_in_valid/data and ring_out_valid/data (set ring_nodes to the number of nodes)

int ring_nodes = 1;
bit ring_busy = 0;
bit ring_monitor_on = 0;
bit ring_lossy = 0;

// ring_lossy: packets may vanish in a ring reset, and writes are not repeated

// packets of the next ring_run, and what came back
bit [15:0] ring_tx_header[$];
bit [15:0] ring_tx_data[$];
bit [15:0] ring_rx_header[$];
bit [15:0] ring_rx_data[$];

// header flit
function automatic bit [15:0] ring_header(bit [2:0] hop, bit read, bit [9:0] addr);
  return {hop, read, 1'b0, 1'b0, addr};
endfunction

// queue one packet
function automatic void ring_queue(bit [2:0] hop, bit read, bit [9:0] addr, bit [15:0] data);
  ring_tx_header.push_back(ring_header(hop, read, addr));
  ring_tx_data.push_back(data);
endfunction

// send the queued packets back to back and collect them at ring_out
task automatic ring_run();
  int flits = 2 * ring_tx_header.size();
  bit [15:0] sent[$];
  ring_rx_header.delete();
  ring_rx_data.delete();
  foreach (ring_tx_header[i]) begin
    sent.push_back(ring_tx_header[i]);
    sent.push_back(ring_tx_data[i]);
  end
  ring_busy = 1;
  for (int k = 0; k <= flits + ring_nodes; k++) begin
    int j = k - ring_nodes;
    @(negedge ring_clk);
    if (j >= 0 && j < flits) begin
      if (ring_out_valid !== 1'b1) begin
        if (!ring_lossy) trace_fail($sformatf("ring flit %0d missing at ring_out", j));
      end else if (j % 2 == 0) begin
        bit [15:0] h = ring_out_data;
        if (h[15:13] != 3'(sent[j][15:13] - ring_nodes) || h[12] != sent[j][12] || h[10] != 1'b0
            || h[9:0] != sent[j][9:0])
          trace_fail($sformatf("ring header %h came back as %h", sent[j], h));
        ring_rx_header.push_back(h);
      end else begin
        bit [15:0] d = ring_out_data;
        bit [15:0] h = ring_rx_header[$];
        if ((!h[12] || !h[11]) && d != sent[j])
          trace_fail($sformatf("ring data flit %h of %h came back as %h", sent[j], h, d));
        ring_rx_data.push_back(d);
      end
    end else if (ring_out_valid !== 1'b0 && !ring_lossy)
      trace_fail("ring_out_valid with no flit due");
    if (k < flits) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sent[k];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
    end
  end
  ring_busy = 0;
  ring_tx_header.delete();
  ring_tx_data.delete();
endtask

// one packet, returning ack and the data flit
task automatic ring_access(bit [2:0] hop, bit read, bit [9:0] addr, bit [15:0] data, output bit ack,
                           output bit [15:0] rdata);
  ring_queue(hop, read, addr, data);
  ring_run();
  ack = ring_rx_header.size() > 0 ? ring_rx_header[0][11] : 1'b0;
  rdata = ring_rx_data.size() > 0 ? ring_rx_data[0] : 16'h0;
endtask

// write, repeated while the node refuses it
task automatic ring_write(bit [2:0] hop, bit [9:0] addr, bit [15:0] data);
  bit ack;
  bit [15:0] rdata;
  for (int tries = 0; tries < 16; tries++) begin
    ring_access(hop, 1'b0, addr, data, ack, rdata);
    if (ack || ring_lossy) return;
  end
  trace_fail($sformatf("ring write %h to node %0d never acknowledged", addr, hop));
endtask

// read that must be acknowledged
task automatic ring_read(bit [2:0] hop, bit [9:0] addr, output bit [15:0] value);
  bit ack;
  ring_access(hop, 1'b1, addr, 16'($urandom), ack, value);
  if (!ack) trace_fail($sformatf("ring read %h of node %0d not acknowledged", addr, hop));
endtask

// read and compare
task automatic ring_expect(bit [2:0] hop, bit [9:0] addr, bit [15:0] expected, bit [15:0] mask = 16'hffff);
  bit [15:0] value;
  ring_read(hop, addr, value);
  if ((value & mask) != (expected & mask))
    trace_fail($sformatf("register %h of node %0d reads %h, expected %h (mask %h)", addr, hop, value, expected, mask));
endtask

// nothing leaves the ring unless a packet is due
always @(negedge ring_clk)
  if (ring_monitor_on && !ring_busy && ring_out_valid !== 1'b0)
    trace_fail("ring_out_valid with no packet in flight");
