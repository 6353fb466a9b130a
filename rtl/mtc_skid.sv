// Skid queue and link transmitter
//
// Completed words are written into a 16-word queue, up to four a cycle, and leave over
// the link one a cycle while the partition holds a credit. When the queue is empty and a
// credit is free, the packer's first word of the cycle goes straight into the link register
// and only the rest are queued. Every cycle without a word carries an idle marker whose
// bound is the timestamp of the oldest word or record still inside the partition. The whole
// queue is dropped while the top is in reset.
module mtc_skid
  import mtc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // completed words from the packer
  input  logic [2:0] word_count,
  input  logic [3:0][118:0] word_payload,
  input  logic [3:0][6:0] word_offset,
  input  logic [3:0][63:0] word_ts,

  // space, link state and the state inside
  output logic [4:0] free_words,
  output logic link_ready,
  output logic link_up,
  input  logic dcmp_idle,
  input  logic [63:0] dcmp_bound,
  input  logic pack_idle,
  input  logic [63:0] pack_bound,

  // link
  output logic lnk_valid,
  output logic [127:0] lnk_word,
  output logic [63:0] lnk_ts,
  output logic lnk_online,
  output logic lnk_idle,
  input  logic lnk_ready,
  input  logic lnk_credit
);

  localparam int DEPTH = SKID_DEPTH;

  logic credit_in;
  logic [3:0] credits;
  logic [4:0] head;
  logic [4:0] tail;
  logic [3:0][118:0] bank_payload;
  logic [3:0][6:0] bank_offset;
  logic [3:0][63:0] bank_ts;
  logic [118:0] slot_payload [DEPTH];
  logic [6:0] slot_offset [DEPTH];
  logic [63:0] slot_ts [DEPTH];
  logic holding;
  logic send;
  logic bypass;
  logic [63:0] bound;

  // link inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      link_ready <= lnk_ready;
      credit_in <= lnk_credit;
    end
  end

  // Admission waits for the first credit after the top leaves reset.
  always_ff @(posedge clk) begin
    if (rst || !link_ready) link_up <= 1'b0;
    else if (credit_in) link_up <= 1'b1;
  end

  // queue entries
  // Word k of the packer lands in entry tail + k, so entry j always takes the word that
  // the rotation by tail puts in position j mod 4.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] word;
      word = 2'(position) - tail[1:0];
      bank_payload[position] = word_payload[word];
      bank_offset[position] = word_offset[word];
      bank_ts[position] = word_ts[word];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [3:0] distance;
    logic load;
    logic entry_clk;

    assign distance = 4'(entry) - tail[3:0];
    assign load = link_ready && 5'(distance) < 5'(word_count) && !(bypass && distance == 4'd0);

    mtc_clock_gate u_gate (
      .clk(clk),
      .en(load),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    logic [118:0] payload;
    logic [6:0] offset;
    logic [63:0] ts;

    always_ff @(posedge entry_clk) begin
      payload <= bank_payload[entry % 4];
      offset <= bank_offset[entry % 4];
      ts <= bank_ts[entry % 4];
    end

    assign slot_payload[entry] = payload;
    assign slot_offset[entry] = offset;
    assign slot_ts[entry] = ts;
  end

  // pointers
  // A bypassed word still takes entry tail in the pointers, and the head steps over it in the
  // same cycle, so free_words stays the exact count of free entries.
  assign holding = tail != head;
  assign send = link_ready && credits != 4'd0 && (holding || word_count != 3'd0);
  assign bypass = send && !holding;
  assign free_words = 5'(DEPTH) - (tail - head);

  always_ff @(posedge clk) begin
    if (rst || !link_ready) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + 5'(send);
      tail <= tail + 5'(word_count);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst || !link_ready) credits <= '0;
    else credits <= credits + 4'(credit_in) - 4'(send);
  end

  // link outputs
  // While the packer completes a word, pack_bound is that word's timestamp, so it also serves
  // as the timestamp of a bypassed word.
  always_comb begin
    if (holding) bound = slot_ts[head[3:0]];
    else if (!pack_idle) bound = pack_bound;
    else bound = dcmp_bound;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_valid <= 1'b0;
      lnk_word <= '0;
      lnk_ts <= '0;
      lnk_online <= 1'b0;
      lnk_idle <= 1'b0;
    end else begin
      lnk_valid <= send;
      if (send && holding) lnk_word <= {2'b00, slot_offset[head[3:0]], slot_payload[head[3:0]]};
      else if (send) lnk_word <= {2'b00, word_offset[0], word_payload[0]};
      lnk_ts <= bound;
      lnk_online <= 1'b1;
      lnk_idle <= dcmp_idle && pack_idle && !holding;
    end
  end

endmodule
