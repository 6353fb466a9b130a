// Record packer
//
// A beat holds up to three items (overflow marker, subchannel 0 record, subchannel 1
// record), which are laid into 119-bit payloads lowest bit first. The size stage works
// out the beat's lengths modulo the payload, so that the layout stage only has to add
// the fill offset of the open word and pick out the few offsets at which a record would
// start in the last two payload bits. The placement stage shifts the items into a
// four-word window, merges the open word and hands every completed word to the skid queue.
module mtc_pack
  import mtc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush,

  // coded beat from the compressor
  input  logic [1:0] rec_valid,
  input  logic [1:0] rec_absolute,
  input  logic [1:0][63:0] rec_cmd,
  input  logic [1:0][7:0] rec_dt,
  input  logic [1:0][7:0] rec_row_delta,
  input  logic [1:0] rec_same_row,
  input  logic [1:0] rec_same_tag,
  input  logic [1:0] rec_zero_flags,
  input  logic [1:0][7:0] rec_length,
  input  logic rec_marker,
  input  logic [15:0] rec_count,
  input  logic [63:0] rec_ts,

  // completed words to the skid queue
  output logic [2:0] word_count,
  output logic [3:0][118:0] word_payload,
  output logic [3:0][6:0] word_offset,
  output logic [3:0][63:0] word_ts,

  // words on their way, idle and bound
  output logic [3:0] pack_words,
  output logic pack_idle,
  output logic [63:0] pack_bound
);

  localparam int PAYLOAD = PAYLOAD_W;
  localparam logic [7:0] MARKER_LENGTH = 8'(MARKER_BITS);

  // record bits, first bit lowest, ones above the record
  // Keep every bit index constant here, because a synthesis front end read writes at a running
  // bit position as zeros from the column on.
  function automatic logic [130:0] delta_bits(input logic sc, input logic [63:0] cmd, input logic [7:0] dt,
                                              input logic [7:0] row_delta, input logic same_row,
                                              input logic same_tag, input logic zero_flags);
    logic [8:0] flags_part;
    logic [25:0] tag_part;
    logic [44:0] row_part;
    flags_part = zero_flags ? 9'h1ff : {cmd[FLAGS_HI:FLAGS_LO], 1'b0};
    tag_part = same_tag ? {16'hffff, flags_part, 1'b1} : {flags_part, cmd[TAG_HI:TAG_LO], 1'b0};
    row_part = same_row ? {8'hff, tag_part, cmd[COL_HI:COL_LO]} : {tag_part, cmd[COL_HI:COL_LO], row_delta};
    return {64'hffff_ffff_ffff_ffff, row_part, same_row, dt, cmd[OPC_HI:OPC_LO], cmd[BANK_HI:BANK_LO],
            cmd[BG_HI:BG_LO], cmd[RANK_BIT], sc, 1'b0};
  endfunction

  function automatic logic [130:0] absolute_bits(input logic sc, input logic [63:0] cmd, input logic [63:0] ts);
    return {ts, cmd[FLAGS_HI:FLAGS_LO], cmd[TAG_HI:TAG_LO], cmd[COL_HI:COL_LO], cmd[ROW_HI:ROW_LO],
            cmd[BANK_HI:BANK_LO], cmd[BG_HI:BG_LO], cmd[RANK_BIT], cmd[OPC_HI:OPC_LO], sc, 1'b0, 1'b1};
  endfunction

  // an item shifted to its word and bit in the window, ones around it
  function automatic logic [4*PAYLOAD-1:0] place(input logic [130:0] bits, input logic present,
                                                 input logic [1:0] word, input logic [6:0] offset);
    logic [248:0] shifted;
    logic [4*PAYLOAD-1:0] placed;
    shifted = {118'b0, ~bits} << offset;
    case (word)
      2'd0: placed = {227'b0, shifted};
      2'd1: placed = {108'b0, shifted, 119'b0};
      default: placed = {shifted[237:0], 238'b0};
    endcase
    return present ? ~placed : '1;
  endfunction

  // a length split into whole payloads and the rest
  function automatic logic [8:0] split(input logic [8:0] value);
    if (value >= 9'd238) return {2'd2, 7'(value - 9'd238)};
    if (value >= 9'd119) return {2'd1, 7'(value - 9'd119)};
    return {2'd0, value[6:0]};
  endfunction

  logic size_has;
  logic [1:0] size_valid;
  logic size_marker;
  logic [1:0] size_absolute;
  logic [1:0][63:0] size_cmd;
  logic [1:0][7:0] size_dt;
  logic [1:0][7:0] size_row_delta;
  logic [1:0] size_same_row;
  logic [1:0] size_same_tag;
  logic [1:0] size_zero_flags;
  logic [15:0] size_count;
  logic [63:0] size_ts;
  logic [8:0] size_lead;
  logic [8:0] size_total;
  logic [8:0] size_pair;
  logic [8:0] size_rec0;
  logic [8:0] size_rec1;
  logic [6:0] size_fill_a;
  logic [1:0] size_fill_a_word;
  logic [6:0] size_fill_b;
  logic [1:0] size_fill_b_word;
  logic size_split_rec0;
  logic size_split_rec1;

  logic [8:0] lead_parts;
  logic [8:0] total_parts;
  logic [8:0] pair_parts;
  logic [8:0] rec0_parts;
  logic [8:0] rec1_parts;
  logic [6:0] fill_a;
  logic [1:0] fill_a_word;
  logic [6:0] fill_b;
  logic [1:0] fill_b_word;

  logic [6:0] open_offset;
  logic [1:0] open_age;

  logic [2:0] lay_present;
  logic [130:0] lay_bits [3];
  logic [1:0] lay_word [3];
  logic [6:0] lay_bit [3];
  logic [2:0] lay_advance;
  logic lay_open;
  logic [63:0] lay_ts;

  logic open_valid;
  logic [118:0] open_payload;
  logic [6:0] open_first;
  logic [63:0] open_ts;

  // size stage
  always_comb begin
    logic [8:0] marker_length;
    logic [8:0] rec0_length;
    logic [8:0] rec1_length;
    logic [8:0] lead;
    marker_length = rec_marker ? 9'(MARKER_LENGTH) : 9'd0;
    rec0_length = rec_valid[0] ? 9'(rec_length[0]) : 9'd0;
    rec1_length = rec_valid[1] ? 9'(rec_length[1]) : 9'd0;
    lead = marker_length + rec0_length;
    lead_parts = split(lead);
    total_parts = split(marker_length + rec0_length + rec1_length);
    pair_parts = split(rec0_length + rec1_length);
    rec0_parts = split(rec0_length);
    rec1_parts = split(rec1_length);

    // offsets of the open word at which subchannel 1's record would start in bit 117 or 118
    if (lead <= 9'd117) begin
      fill_a = 7'(9'd117 - lead);
      fill_a_word = 2'd1;
    end else begin
      fill_a = 7'(9'd236 - lead);
      fill_a_word = 2'd2;
    end
    if (lead <= 9'd118) begin
      fill_b = 7'(9'd118 - lead);
      fill_b_word = 2'd1;
    end else begin
      fill_b = 7'(9'd237 - lead);
      fill_b_word = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      size_valid <= '0;
      size_marker <= 1'b0;
    end else begin
      size_valid <= rec_valid;
      size_marker <= rec_marker;
    end
  end

  always_ff @(posedge clk) begin
    size_absolute <= rec_absolute;
    size_cmd <= rec_cmd;
    size_dt <= rec_dt;
    size_row_delta <= rec_row_delta;
    size_same_row <= rec_same_row;
    size_same_tag <= rec_same_tag;
    size_zero_flags <= rec_zero_flags;
    size_count <= rec_count;
    size_ts <= rec_ts;
    size_lead <= lead_parts;
    size_total <= total_parts;
    size_pair <= pair_parts;
    size_rec0 <= rec0_parts;
    size_rec1 <= rec1_parts;
    size_fill_a <= fill_a;
    size_fill_a_word <= fill_a_word;
    size_fill_b <= fill_b;
    size_fill_b_word <= fill_b_word;
  end

  assign size_has = size_marker || |size_valid;
  assign size_split_rec0 = size_marker && size_valid[0];
  assign size_split_rec1 = size_valid[1] && (size_marker || size_valid[0]);

  // layout stage
  // The marker is 83 bits, so the record behind it would start in the fill bits exactly
  // when the marker starts at bit 34 or 35. Record lengths are never 117 or 118 bits, so a
  // record that starts a word never pushes the next one into the fill bits.
  logic [1:0] item_word [3];
  logic [6:0] item_bit [3];
  logic [1:0] end_word;
  logic [6:0] end_bit;
  logic [2:0] advance;
  logic [6:0] offset_next;
  logic [1:0] age_next;

  always_comb begin
    logic [7:0] after_marker;
    logic [7:0] after_lead;
    logic [7:0] after_total;
    logic split_rec0;
    logic at_fill_a;
    logic split_rec1;
    logic [1:0] fill_word;
    logic close;

    after_marker = {1'b0, open_offset} + (size_marker ? MARKER_LENGTH : 8'd0);
    after_lead = {1'b0, open_offset} + {1'b0, size_lead[6:0]};
    after_total = {1'b0, open_offset} + {1'b0, size_total[6:0]};
    split_rec0 = size_split_rec0 && (open_offset == 7'd34 || open_offset == 7'd35);
    at_fill_a = open_offset == size_fill_a;
    split_rec1 = !split_rec0 && size_split_rec1 && (at_fill_a || open_offset == size_fill_b);
    fill_word = at_fill_a ? size_fill_a_word : size_fill_b_word;

    item_word[0] = 2'd0;
    item_bit[0] = open_offset;

    if (split_rec0) begin
      item_word[1] = 2'd1;
      item_bit[1] = 7'd0;
    end else if (after_marker >= 8'(PAYLOAD)) begin
      item_word[1] = 2'd1;
      item_bit[1] = 7'(after_marker - 8'(PAYLOAD));
    end else begin
      item_word[1] = 2'd0;
      item_bit[1] = after_marker[6:0];
    end

    if (split_rec0) begin
      item_word[2] = 2'd1 + size_rec0[8:7];
      item_bit[2] = size_rec0[6:0];
    end else if (split_rec1) begin
      item_word[2] = fill_word;
      item_bit[2] = 7'd0;
    end else if (after_lead >= 8'(PAYLOAD)) begin
      item_word[2] = size_lead[8:7] + 2'd1;
      item_bit[2] = 7'(after_lead - 8'(PAYLOAD));
    end else begin
      item_word[2] = size_lead[8:7];
      item_bit[2] = after_lead[6:0];
    end

    if (!size_has) begin
      end_word = 2'd0;
      end_bit = open_offset;
    end else if (split_rec0) begin
      end_word = 2'd1 + size_pair[8:7];
      end_bit = size_pair[6:0];
    end else if (split_rec1) begin
      end_word = fill_word + size_rec1[8:7];
      end_bit = size_rec1[6:0];
    end else if (after_total >= 8'(PAYLOAD)) begin
      end_word = size_total[8:7] + 2'd1;
      end_bit = 7'(after_total - 8'(PAYLOAD));
    end else begin
      end_word = size_total[8:7];
      end_bit = after_total[6:0];
    end

    // A word whose fill reaches bit 117 is complete, and so is one whose first record came
    // three beats ago. That beat still joins the word, so a record every third cycle gets
    // company before the word closes.
    close = end_bit >= 7'd117 || (open_age == 2'd3 && end_word == 2'd0 && end_bit != 7'd0);
    advance = 3'(end_word) + 3'(close);
    offset_next = close ? 7'd0 : end_bit;
    if (offset_next == 7'd0) age_next = 2'd0;
    else if (end_word != 2'd0 || open_offset == 7'd0) age_next = 2'd1;
    else age_next = open_age + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      open_offset <= '0;
      open_age <= '0;
      lay_present <= '0;
      lay_advance <= '0;
      lay_open <= 1'b0;
    end else begin
      open_offset <= offset_next;
      open_age <= age_next;
      lay_present <= {size_valid, size_marker};
      lay_advance <= advance;
      lay_open <= offset_next != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    lay_bits[0] <= {48'hffff_ffff_ffff, size_ts, size_count, 3'b011};
    for (int sc = 0; sc < 2; sc++) begin
      if (size_absolute[sc]) lay_bits[sc + 1] <= absolute_bits(1'(sc), size_cmd[sc], size_ts);
      else lay_bits[sc + 1] <= delta_bits(1'(sc), size_cmd[sc], size_dt[sc], size_row_delta[sc],
                                          size_same_row[sc], size_same_tag[sc], size_zero_flags[sc]);
    end
    lay_word <= item_word;
    lay_bit <= item_bit;
    lay_ts <= size_ts;
  end

  // placement stage
  logic [4*PAYLOAD-1:0] window;
  logic [3:0][6:0] first_start;

  always_comb begin
    window = '1;
    for (int item = 0; item < 3; item++)
      window = window & place(lay_bits[item], lay_present[item], lay_word[item], lay_bit[item]);

    for (int word = 0; word < 4; word++) begin
      first_start[word] = OFFS_NONE;
      for (int item = 2; item >= 0; item--)
        if (lay_present[item] && 32'(lay_word[item]) == word) first_start[word] = lay_bit[item];
    end

    for (int word = 0; word < 4; word++) begin
      word_payload[word] = window[word * PAYLOAD +: PAYLOAD];
      word_offset[word] = first_start[word];
      word_ts[word] = lay_ts;
    end

    // the open word continues in word 0
    if (open_valid) begin
      word_payload[0] = open_payload & window[PAYLOAD-1:0];
      if (open_first != OFFS_NONE) word_offset[0] = open_first;
      word_ts[0] = open_ts;
    end
  end

  assign word_count = flush ? 3'd0 : lay_advance;

  always_ff @(posedge clk) begin
    if (rst || flush) open_valid <= 1'b0;
    else open_valid <= lay_open;
  end

  always_ff @(posedge clk) begin
    if (lay_open) begin
      open_payload <= word_payload[lay_advance[1:0]];
      open_first <= word_offset[lay_advance[1:0]];
      open_ts <= word_ts[lay_advance[1:0]];
    end
  end

  // words on their way, idle and bound
  assign pack_words = 4'(lay_advance) + 4'(open_offset != 7'd0) + (size_has ? 4'd3 : 4'd0);
  assign pack_idle = !open_valid && !(|lay_present) && !size_has;

  always_comb begin
    if (open_valid) pack_bound = open_ts;
    else if (|lay_present) pack_bound = lay_ts;
    else pack_bound = size_ts;
  end

endmodule
