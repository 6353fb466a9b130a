// Link receiver of one channel. The link is registered at the top's edge, and words then wait
// in an 8-word queue made of a head register and seven entries. The merge gets its keys and
// candidate bits registered one cycle ahead in two versions, for a cycle in which the channel
// holds and for one that follows its pop, and chooses with its own register of the pop. A copy
// of the head, taken every cycle that the channel may pop, feeds the merge's output stage.
module mtc_ingress
  import mtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                lnk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]   lnk_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TS_W-1:0]     lnk_ts,
  input  logic                lnk_online,
  input  logic                lnk_idle,
  output logic                lnk_ready,
  output logic                lnk_credit,

  input  logic                pop,
  output logic                cand_hold,
  output logic                cand_pop,
  output logic                valid_hold,
  output logic                valid_pop,
  output logic [TS_W-1:0]     key_hold,
  output logic [TS_W-1:0]     key_pop,
  output logic [WORD_W-3:0]   held,

  output logic                online,
  output logic                idle,
  output logic                empty
);

  localparam int DATA_W = WORD_W - 2;
  localparam int ENTRY_W = DATA_W + TS_W;
  localparam int RAM_DEPTH = QUEUE_DEPTH - 1;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return (slot == 3'(RAM_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // ingress register
  logic              in_valid;
  logic              in_online;
  logic              in_idle;
  logic [TS_W-1:0]   in_ts;
  logic [DATA_W-1:0] in_word;
  logic              in_gclk;

  always_ff @(posedge clk) begin
    in_valid <= lnk_valid & ~rst;
    in_online <= lnk_online & ~rst;
    in_idle <= lnk_idle;
    in_ts <= lnk_ts;
  end

  mtc_clock_gate u_in_gate (
    .clk    (clk),
    .en     (lnk_valid),
    .test_en(scan_en),
    .gclk   (in_gclk)
  );

  // The partition sends 0 in the channel bits and the merge writes them, so they are not kept.
  always_ff @(posedge in_gclk) begin
    in_word <= lnk_word[DATA_W-1:0];
  end

  // queue state
  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic [2:0]         ram_count;
  logic [2:0]         read_slot;
  logic [2:0]         write_slot;
  logic [ENTRY_W-1:0] ram [RAM_DEPTH];
  logic               ram_any;
  logic               ram_push;
  logic               ram_pop;
  logic               head_load;
  logic               head_next_valid;
  logic [ENTRY_W-1:0] ram_head;

  assign ram_any = ram_count != 3'd0;

  // The slot never reaches RAM_DEPTH, so the read mux decodes only the slots that exist.
  always_comb begin
    ram_head = ram[0];
    for (int i = 1; i < RAM_DEPTH; i++) begin
      if (read_slot == 3'(i)) ram_head = ram[i];
    end
  end

  // The pop comes late, so the count and the valid bit pick between values worked out without it.
  logic push_hold;
  logic push_pop;
  logic pull;
  logic drain;

  assign push_hold = in_valid & head_valid;
  assign push_pop = in_valid & head_valid & ram_any;
  assign pull = head_valid & ram_any;
  assign drain = pull & ~in_valid;
  assign ram_push = pop ? push_pop : push_hold;
  assign ram_pop = pop & pull;
  assign head_load = head_valid ? pop : (in_valid & ~pop);
  assign head_next_valid = pop ? (head_valid & (ram_any | in_valid)) : (head_valid | in_valid);

  // queue entries
  // An entry is written whenever a word arrives behind a valid head, even when a pop sends the
  // word to the head instead. Only the pointer waits for the pop, which keeps the late pop
  // signal off the clock gate enables.
  for (genvar i = 0; i < RAM_DEPTH; i++) begin : g_entry
    logic               entry_gclk;
    logic [ENTRY_W-1:0] entry;

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (in_valid & head_valid & (write_slot == 3'(i))),
      .test_en(scan_en),
      .gclk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= {in_word, in_ts};
    end

    assign ram[i] = entry;
  end

  // head register
  logic head_gclk;

  mtc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (head_load),
    .test_en(scan_en),
    .gclk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head <= (head_valid & ram_any) ? ram_head : {in_word, in_ts};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ram_count <= '0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      head_valid <= head_next_valid;
      ram_count <= pop ? (ram_count - 3'(drain)) : (ram_count + 3'(push_hold));
      if (ram_push) write_slot <= next_slot(write_slot);
      if (ram_pop) read_slot <= next_slot(read_slot);
    end
  end

  // merge keys and candidates, one cycle ahead
  logic next_hold;
  logic next_pop;

  assign next_hold = head_valid | in_valid | lnk_valid;
  assign next_pop = (head_valid & (ram_any | in_valid)) | lnk_valid;

  always_ff @(posedge clk) begin
    key_pop <= (head_valid & ram_any) ? ram_head[TS_W-1:0] :
               (head_valid & in_valid) ? in_ts : lnk_ts;
    key_hold <= head_valid ? head[TS_W-1:0] : in_valid ? in_ts : lnk_ts;
    cand_hold <= ~rst & next_hold;
    cand_pop <= ~rst & next_pop;
    valid_hold <= ~rst & (next_hold | lnk_online);
    valid_pop <= ~rst & (next_pop | lnk_online);
  end

  // head copy for the merge's output stage
  logic held_gclk;

  mtc_clock_gate u_held_gate (
    .clk    (clk),
    .en     (head_valid | in_valid),
    .test_en(scan_en),
    .gclk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held <= head_valid ? head[ENTRY_W-1:TS_W] : in_word;
  end

  // credits
  // A pop frees an entry in the same cycle. Both outcomes of the pop are settled first, so the
  // late pop only picks between two counts.
  logic [3:0] outstanding;
  logic [3:0] reserved;
  logic       credit_open;
  logic       grant;
  logic       grant_hold;
  logic [3:0] settled;
  logic [3:0] outstanding_hold;
  logic [3:0] outstanding_pop;

  assign reserved = outstanding + 4'(in_valid) + 4'(head_valid) + 4'(ram_count);
  assign credit_open = ~rst & lnk_ready & in_online;
  assign grant_hold = credit_open & (reserved < 4'(QUEUE_DEPTH));
  assign grant = pop ? credit_open : grant_hold;
  assign settled = (rst | ~in_online) ? '0 : outstanding - 4'(lnk_valid);
  assign outstanding_hold = grant_hold ? settled + 4'd1 : settled;
  assign outstanding_pop = credit_open ? settled + 4'd1 : settled;

  always_ff @(posedge clk) begin
    lnk_ready <= ~rst;
    lnk_credit <= grant;
    outstanding <= pop ? outstanding_pop : outstanding_hold;
  end

  // status
  assign online = in_online;
  assign idle = in_idle;
  assign empty = ~in_valid & ~head_valid;

endmodule
