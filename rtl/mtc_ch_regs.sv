// Partition register file
//
// Ring writes land in shadow registers on ring_clk. A COMMIT write toggles a request that is
// synchronized into ch_clk, where every live register loads from its shadow in one cycle and
// an acknowledge toggle goes back, so writes are refused until it returns. Status values are
// captured on ch_clk and copied to ring_clk by a second toggle handshake that runs all the
// time, and reads of status registers see that copy.
module mtc_ch_regs
  import mtc_pkg::*;
#(
  parameter int NUM_FILTERS = 24
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic                    ch_rst_ring,
  input  logic                    reg_sel,
  input  logic                    reg_read,
  input  logic [9:0]              reg_addr,
  output logic                    reg_ok,
  output logic [15:0]             reg_rdata,
  input  logic                    reg_write,
  input  logic [9:0]              reg_waddr,
  input  logic [15:0]             reg_wdata,
  input  logic                    ch_clk,
  input  logic                    ch_rst,
  input  logic                    ring_rst_ch,
  input  logic                    scan_en,
  output filter_cfg_t             filt_cfg [MAX_FILTERS],
  output seq_cfg_t                seq_cfg [NUM_SEQ],
  output logic                    capture_on,
  output logic                    commit,
  input  logic                    capture,
  input  logic                    lnk_idle,
  input  logic                    link_ready,
  input  logic                    marker_pending,
  input  logic [31:0]             cnt_admitted,
  input  logic [31:0]             cnt_refused,
  input  logic [NUM_SEQ-1:0][1:0] seq_stage
);

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_DROPS = 10'h004;
  localparam logic [9:0] ADDR_ADMITTED = 10'h006;
  localparam int SEQ_BASE = 'h040;
  localparam int FILT_BASE = 'h100;
  localparam int SEQ_WORDS = 7;
  localparam int FILT_WORDS = 11;
  localparam int FILT_INDEX_W = $clog2(NUM_FILTERS);

  localparam int SEQ_WIDTH [SEQ_WORDS] = '{16, 16, 16, 16, 16, 16, 5};
  localparam int FILT_WIDTH [FILT_WORDS] = '{16, 16, 3, 16, 16, 3, 16, 16, 16, 16, 3};

  logic ring_half_rst;
  logic ch_half_rst;

  assign ring_half_rst = ring_rst | ch_rst_ring;
  assign ch_half_rst = ch_rst | ring_rst_ch;

  // shadow registers
  logic        ctrl_shadow;
  logic [15:0] seq_shadow [NUM_SEQ][SEQ_WORDS];
  logic [15:0] filt_shadow [NUM_FILTERS][FILT_WORDS];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) ctrl_shadow <= 1'b0;
    else if (reg_write && reg_waddr == ADDR_CTRL) ctrl_shadow <= reg_wdata[0];
  end

  for (genvar n = 0; n < NUM_SEQ; n++) begin : g_seq_shadow
    for (genvar k = 0; k < SEQ_WORDS; k++) begin : g_word
      localparam int WIDTH = SEQ_WIDTH[k];

      logic             load;
      logic             gclk;
      logic [WIDTH-1:0] value;

      assign load = ring_rst | (reg_write && reg_waddr == 10'(SEQ_BASE + 8 * n + k));

      mtc_clock_gate u_gate (.clk(ring_clk), .en(load), .test_en(scan_en), .gclk(gclk));

      always_ff @(posedge gclk) begin
        if (ring_rst) value <= '0;
        else value <= reg_wdata[WIDTH-1:0];
      end

      assign seq_shadow[n][k] = 16'(value);
    end
  end

  for (genvar i = 0; i < NUM_FILTERS; i++) begin : g_filt_shadow
    for (genvar k = 0; k < FILT_WORDS; k++) begin : g_word
      localparam int WIDTH = FILT_WIDTH[k];

      logic             load;
      logic             gclk;
      logic [WIDTH-1:0] value;

      assign load = ring_rst | (reg_write && reg_waddr == 10'(FILT_BASE + 16 * i + k));

      mtc_clock_gate u_gate (.clk(ring_clk), .en(load), .test_en(scan_en), .gclk(gclk));

      always_ff @(posedge gclk) begin
        if (ring_rst) value <= '0;
        else value <= reg_wdata[WIDTH-1:0];
      end

      assign filt_shadow[i][k] = 16'(value);
    end
  end

  // commit request, ring side
  logic commit_req;
  logic commit_ack;
  logic commit_ack_ring;
  logic in_flight;

  mtc_sync u_commit_ack_sync (
    .clk (ring_clk),
    .rst (ring_half_rst),
    .d   (commit_ack),
    .q   (commit_ack_ring)
  );

  assign in_flight = commit_req ^ commit_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_half_rst) commit_req <= 1'b0;
    else if (reg_write && reg_waddr == ADDR_COMMIT) commit_req <= ~commit_req;
  end

  // commit load, ch side
  logic commit_req_ch;

  mtc_sync u_commit_req_sync (
    .clk (ch_clk),
    .rst (ch_half_rst),
    .d   (commit_req),
    .q   (commit_req_ch)
  );

  assign commit = (commit_req_ch ^ commit_ack) & ~ch_half_rst;

  always_ff @(posedge ch_clk) begin
    if (ch_half_rst) commit_ack <= 1'b0;
    else commit_ack <= commit_req_ch;
  end

  // live registers
  logic live_load;

  assign live_load = commit | ch_rst;

  always_ff @(posedge ch_clk) begin
    if (ch_rst) capture_on <= 1'b0;
    else if (commit) capture_on <= ctrl_shadow;
  end

  for (genvar n = 0; n < NUM_SEQ; n++) begin : g_seq_live
    logic     gclk;
    seq_cfg_t shadow;

    assign shadow = '{
      mask_a:  {seq_shadow[n][1], seq_shadow[n][0]},
      count_a: seq_shadow[n][2],
      mask_b:  {seq_shadow[n][4], seq_shadow[n][3]},
      count_b: seq_shadow[n][5],
      action:  seq_shadow[n][6][4:0]
    };

    seq_cfg_t live;

    mtc_clock_gate u_gate (.clk(ch_clk), .en(live_load), .test_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      if (ch_rst) live <= '0;
      else live <= shadow;
    end

    assign seq_cfg[n] = live;
  end

  for (genvar i = 0; i < MAX_FILTERS; i++) begin : g_filt_live
    if (i < NUM_FILTERS) begin : g_used
      logic        gclk;
      filter_cfg_t shadow;

      assign shadow = '{
        enable:    filt_shadow[i][10][0],
        sc_enable: filt_shadow[i][10][2:1],
        opmask:    {filt_shadow[i][9], filt_shadow[i][8]},
        addr_lo:   {filt_shadow[i][2][2:0], filt_shadow[i][1], filt_shadow[i][0]},
        addr_hi:   {filt_shadow[i][5][2:0], filt_shadow[i][4], filt_shadow[i][3]},
        tag_lo:    filt_shadow[i][6],
        tag_hi:    filt_shadow[i][7]
      };

      filter_cfg_t live;

      mtc_clock_gate u_gate (.clk(ch_clk), .en(live_load), .test_en(scan_en), .gclk(gclk));

      always_ff @(posedge gclk) begin
        if (ch_rst) live <= '0;
        else live <= shadow;
      end

      assign filt_cfg[i] = live;
    end else begin : g_unused
      assign filt_cfg[i] = '0;
    end
  end

  // status snapshot, ch side
  typedef struct packed {
    logic [NUM_SEQ-1:0][1:0] seq_stage;
    logic [31:0]             admitted;
    logic [31:0]             refused;
    logic                    marker_pending;
    logic                    link_ready;
    logic                    lnk_idle;
    logic                    capture;
  } status_t;

  status_t snap_data;
  logic    snap_req;
  logic    snap_ack;
  logic    snap_ack_ch;
  logic    snap_load;
  logic    snap_gclk;

  mtc_sync u_snap_ack_sync (
    .clk (ch_clk),
    .rst (ch_half_rst),
    .d   (snap_ack),
    .q   (snap_ack_ch)
  );

  assign snap_load = (snap_req == snap_ack_ch) & ~ch_half_rst;

  always_ff @(posedge ch_clk) begin
    if (ch_half_rst) snap_req <= 1'b0;
    else if (snap_load) snap_req <= ~snap_req;
  end

  mtc_clock_gate u_snap_gate (.clk(ch_clk), .en(snap_load), .test_en(scan_en), .gclk(snap_gclk));

  always_ff @(posedge snap_gclk) begin
    snap_data <= '{
      seq_stage:      seq_stage,
      admitted:       cnt_admitted,
      refused:        cnt_refused,
      marker_pending: marker_pending,
      link_ready:     link_ready,
      lnk_idle:       lnk_idle,
      capture:        capture
    };
  end

  // status copy, ring side
  status_t status;
  logic    snap_req_ring;
  logic    copy_load;
  logic    copy_gclk;

  mtc_sync u_snap_req_sync (
    .clk (ring_clk),
    .rst (ring_half_rst),
    .d   (snap_req),
    .q   (snap_req_ring)
  );

  assign copy_load = snap_req_ring ^ snap_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_half_rst) snap_ack <= 1'b0;
    else snap_ack <= snap_req_ring;
  end

  mtc_clock_gate u_copy_gate (
    .clk     (ring_clk),
    .en      (copy_load | ring_half_rst),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (ring_half_rst) status <= '0;
    else status <= snap_data;
  end

  // The copy is cleared by a reset of either domain, so status reads are refused until the
  // first snapshot taken after the reset has been copied.
  logic copy_fresh;

  always_ff @(posedge ring_clk) begin
    if (ring_half_rst) copy_fresh <= 1'b0;
    else if (copy_load) copy_fresh <= 1'b1;
  end

  // read and access decode
  logic       is_seq;
  logic [1:0] seq_n;
  logic [2:0] seq_k;
  logic       is_filt;
  logic [5:0] filt_i;
  logic [3:0] filt_k;
  logic       readable;
  logic       writable;
  logic       status_read;

  assign seq_n = reg_addr[4:3];
  assign seq_k = reg_addr[2:0];
  assign is_seq = reg_addr[9:5] == 5'(SEQ_BASE >> 5);
  assign filt_i = reg_addr[9:4] - 6'(FILT_BASE >> 4);
  assign filt_k = reg_addr[3:0];
  assign is_filt = reg_addr >= 10'(FILT_BASE) && filt_i < 6'(NUM_FILTERS)
                && filt_k < 4'(FILT_WORDS);

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    status_read = 1'b0;
    reg_rdata = '0;
    if (is_filt) begin
      readable = 1'b1;
      writable = 1'b1;
      reg_rdata = filt_shadow[filt_i[FILT_INDEX_W-1:0]][filt_k];
    end else if (is_seq) begin
      readable = 1'b1;
      if (seq_k == 3'd7) begin
        status_read = 1'b1;
        reg_rdata = {14'd0, status.seq_stage[seq_n]};
      end else begin
        writable = 1'b1;
        reg_rdata = seq_shadow[seq_n][seq_k];
      end
    end else begin
      case (reg_addr)
        ADDR_ID: begin
          readable = 1'b1;
          reg_rdata = {8'(NUM_FILTERS), 8'h01};
        end
        ADDR_CTRL: begin
          readable = 1'b1;
          writable = 1'b1;
          reg_rdata = {15'd0, ctrl_shadow};
        end
        ADDR_COMMIT: begin
          writable = 1'b1;
        end
        ADDR_STATUS: begin
          readable = 1'b1;
          status_read = 1'b1;
          reg_rdata = {11'd0, status.marker_pending, status.link_ready, status.lnk_idle,
                       status.capture, in_flight};
        end
        ADDR_DROPS: begin
          readable = 1'b1;
          status_read = 1'b1;
          reg_rdata = status.refused[15:0];
        end
        ADDR_DROPS + 10'd1: begin
          readable = 1'b1;
          status_read = 1'b1;
          reg_rdata = status.refused[31:16];
        end
        ADDR_ADMITTED: begin
          readable = 1'b1;
          status_read = 1'b1;
          reg_rdata = status.admitted[15:0];
        end
        ADDR_ADMITTED + 10'd1: begin
          readable = 1'b1;
          status_read = 1'b1;
          reg_rdata = status.admitted[31:16];
        end
        default: ;
      endcase
    end
  end

  assign reg_ok = reg_sel & ~ch_rst_ring &
                  (reg_read ? readable & (copy_fresh | ~status_read) : writable & ~in_flight);

endmodule
