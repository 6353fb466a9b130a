// Delta compressor with the last-address table and admission
//
// Each beat from the front is registered together with both subchannels' table
// entries, then coded against that entry or, when the previous beat has just
// written the same key, against the previous beat's command. Admission is decided
// for the whole beat from the free skid words less the words still on their way,
// and only admitted records write the table. Refused commands add to the overflow
// count, which goes out as a marker ahead of the next admitted record, or on its
// own once capture has stopped.
module mtc_dcmp
  import mtc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // beat from the front
  input  logic [1:0] cmp_valid,
  input  logic [63:0] cmp_cmd0,
  input  logic [63:0] cmp_cmd1,
  input  logic [63:0] cmp_ts,
  input  logic cmp_start,
  input  logic cmp_capture_on,
  output logic cmp_start_block,
  output logic [31:0] cnt_admitted,
  output logic [31:0] cnt_refused,
  output logic marker_pending,

  // link state and space
  input  logic link_ready,
  input  logic link_up,
  input  logic [4:0] free_words,
  input  logic [3:0] pack_words,

  // coded beat to the packer
  output logic [1:0] rec_valid,
  output logic [1:0] rec_absolute,
  output logic [1:0][63:0] rec_cmd,
  output logic [1:0][7:0] rec_dt,
  output logic [1:0][7:0] rec_row_delta,
  output logic [1:0] rec_same_row,
  output logic [1:0] rec_same_tag,
  output logic [1:0] rec_zero_flags,
  output logic [1:0][7:0] rec_length,
  output logic rec_marker,
  output logic [15:0] rec_count,
  output logic [63:0] rec_ts,

  // state for the link
  output logic dcmp_idle,
  output logic [63:0] dcmp_bound
);

  localparam logic [7:0] DELTA_LENGTH = 8'(DELTA_MIN_BITS);
  localparam logic [7:0] ABSOLUTE_LENGTH = 8'(ABS_BITS);

  logic [1:0][63:0] beat_cmd;
  logic [1:0][5:0] beat_index;

  logic [1:0] table_valid;
  logic [1:0][63:0] table_ts;
  logic [1:0][17:0] table_row;
  logic [1:0][15:0] table_tag;

  logic [1:0] read_valid;
  logic [1:0][63:0] read_cmd;
  logic [63:0] read_ts;
  logic read_start;
  logic read_capture;
  logic [1:0] read_entry_valid;
  logic [1:0][63:0] read_entry_ts;
  logic [1:0][17:0] read_entry_row;
  logic [1:0][15:0] read_entry_tag;
  logic [55:0] read_ts_high_less;
  logic [1:0][10:0] read_row_high;
  logic [1:0][10:0] read_row_high_less;
  logic [1:0] read_zero_flags;
  logic wiped;

  logic [1:0] bypass;
  logic [1:0] base_valid;
  logic [1:0][63:0] base_ts;
  logic [1:0][17:0] base_row;
  logic [1:0][15:0] base_tag;
  logic [1:0] delta;
  logic [1:0][7:0] dt;
  logic [1:0][7:0] row_delta;
  logic [1:0] same_row;
  logic [1:0] same_tag;
  logic [1:0][7:0] length;

  logic [15:0] count;
  logic [4:0] words_needed;
  logic room;
  logic traced_any;
  logic [1:0] traced_count;
  logic admit;
  logic refuse;
  logic lone;
  logic send_marker;
  logic [1:0] write_en;
  logic [16:0] count_sum;

  assign beat_cmd[0] = cmp_cmd0;
  assign beat_cmd[1] = cmp_cmd1;

  // table read
  always_comb begin
    for (int sc = 0; sc < 2; sc++) beat_index[sc] = beat_cmd[sc][58:53];
  end

  mtc_dcmp_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(read_start || !link_ready),
    .read_index(beat_index),
    .read_valid(table_valid),
    .read_ts(table_ts),
    .read_row(table_row),
    .read_tag(table_tag),
    .write_en(write_en),
    .write_index({read_cmd[1][58:53], read_cmd[0][58:53]}),
    .write_ts({read_ts, read_ts}),
    .write_row({read_cmd[1][52:35], read_cmd[0][52:35]}),
    .write_tag({read_cmd[1][23:8], read_cmd[0][23:8]})
  );

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_start <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_valid <= cmp_valid;
      read_start <= cmp_start;
      read_capture <= cmp_capture_on;
    end
  end

  // The row window checks compare {row + 128} with the base row a byte at a time,
  // so we precompute the high part and its decrement here.
  always_ff @(posedge clk) begin
    read_cmd <= beat_cmd;
    read_ts <= cmp_ts;
    read_entry_valid <= table_valid;
    read_entry_ts <= table_ts;
    read_entry_row <= table_row;
    read_entry_tag <= table_tag;
    read_ts_high_less <= cmp_ts[63:8] - 56'd1;
    for (int sc = 0; sc < 2; sc++) begin
      read_row_high[sc] <= {1'b0, beat_cmd[sc][52:43]} + 11'(beat_cmd[sc][42]);
      read_row_high_less[sc] <= {1'b0, beat_cmd[sc][52:43]} - 11'(!beat_cmd[sc][42]);
      read_zero_flags[sc] <= beat_cmd[sc][7:0] == 8'd0;
    end
  end

  // code stage
  always_comb begin
    for (int sc = 0; sc < 2; sc++) begin
      logic high_equal;
      logic high_next;
      logic row_high_equal;
      logic row_high_next;
      logic row_low_above;
      logic [7:0] row_low_offset;
      logic [17:0] row;

      bypass[sc] = rec_valid[sc] && rec_cmd[sc][58:53] == read_cmd[sc][58:53] && !read_start;
      base_valid[sc] = bypass[sc] || (read_entry_valid[sc] && !read_start && !wiped);
      base_ts[sc] = bypass[sc] ? rec_ts : read_entry_ts[sc];
      base_row[sc] = bypass[sc] ? rec_cmd[sc][52:35] : read_entry_row[sc];
      base_tag[sc] = bypass[sc] ? rec_cmd[sc][23:8] : read_entry_tag[sc];

      // time delta 1 to 255
      high_equal = read_ts[63:8] == base_ts[sc][63:8];
      high_next = read_ts_high_less == base_ts[sc][63:8];
      dt[sc] = read_ts[7:0] - base_ts[sc][7:0];

      // row delta -128 to 127
      row = read_cmd[sc][52:35];
      row_low_offset = {!row[7], row[6:0]};
      row_high_equal = read_row_high[sc] == {1'b0, base_row[sc][17:8]};
      row_high_next = read_row_high_less[sc] == {1'b0, base_row[sc][17:8]};
      row_low_above = row_low_offset >= base_row[sc][7:0];
      row_delta[sc] = row[7:0] - base_row[sc][7:0];
      same_row[sc] = row == base_row[sc];
      same_tag[sc] = read_cmd[sc][23:8] == base_tag[sc];

      delta[sc] = base_valid[sc]
                  && ((high_equal && read_ts[7:0] > base_ts[sc][7:0])
                      || (high_next && read_ts[7:0] < base_ts[sc][7:0]))
                  && ((row_high_equal && row_low_above) || (row_high_next && !row_low_above));

      length[sc] = DELTA_LENGTH + (same_row[sc] ? 8'd0 : 8'd8) + (same_tag[sc] ? 8'd0 : 8'd16)
                   + (read_zero_flags[sc] ? 8'd0 : 8'd8);
      if (!delta[sc]) length[sc] = ABSOLUTE_LENGTH;
    end
  end

  // admission
  // The reserve covers this beat and each coded beat that the packer has not yet
  // laid out, at three words each (marker and two absolute records with fill).
  assign words_needed = 5'(pack_words) + ((|rec_valid || rec_marker) ? 5'd6 : 5'd3);
  assign room = link_ready && link_up && free_words >= words_needed;
  assign traced_any = |read_valid;
  assign traced_count = 2'(read_valid[0]) + 2'(read_valid[1]);
  assign admit = traced_any && room;
  assign refuse = traced_any && !room;
  assign lone = !read_capture && count != 16'd0 && room;
  assign send_marker = count != 16'd0 && (admit || lone);
  assign write_en = admit ? read_valid : 2'b00;
  assign count_sum = 17'(count) + 17'(traced_count);

  // overflow count
  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (send_marker) count <= '0;
    else if (refuse) count <= count_sum[16] ? 16'hffff : count_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) wiped <= 1'b1;
    else wiped <= read_start || !link_ready;
  end

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_admitted <= '0;
      cnt_refused <= '0;
    end else begin
      if (admit) cnt_admitted <= cnt_admitted + 32'(traced_count);
      if (refuse) cnt_refused <= cnt_refused + 32'(traced_count);
    end
  end

  // coded beat
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
      rec_marker <= 1'b0;
    end else begin
      rec_valid <= write_en;
      rec_marker <= send_marker;
    end
  end

  always_ff @(posedge clk) begin
    rec_cmd <= read_cmd;
    rec_ts <= read_ts;
    rec_count <= count;
    rec_absolute <= ~delta;
    rec_dt <= dt;
    rec_row_delta <= row_delta;
    rec_same_row <= same_row;
    rec_same_tag <= same_tag;
    rec_zero_flags <= read_zero_flags;
    rec_length <= length;
  end

  assign marker_pending = count != 16'd0;
  assign cmp_start_block = marker_pending;

  // idle and bound
  // A beat still being coded counts as inside while it may yield a record or a
  // marker, because either would carry that beat's timestamp.
  assign dcmp_idle = !cmp_capture_on && !marker_pending && !traced_any && !(|rec_valid) && !rec_marker;

  always_comb begin
    if (|rec_valid || rec_marker) dcmp_bound = rec_ts;
    else if (traced_any || marker_pending) dcmp_bound = read_ts;
    else dcmp_bound = cmp_ts;
  end

endmodule
