// Top register file. Writes land in ring_clk shadow registers. COMMIT and TS_LOAD each toggle
// a request that cap_clk synchronizes and answers with a toggle of its own, and the shadows
// stay unchanged while either is in flight because the node refuses writes until then. Status
// values are captured in cap_clk on a third toggle pair and copied back about every three
// ring_clk cycles.
module mtc_top_regs
  import mtc_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  cap_rst_in_ring,
  input  logic                  cap_clk,
  input  logic                  cap_rst,
  input  logic                  ring_rst_in_cap,
  input  logic                  scan_en,

  input  logic                  reg_sel,
  input  logic                  reg_read,
  input  logic [9:0]            reg_addr,
  output logic                  reg_ok,
  output logic [15:0]           reg_rdata,
  input  logic                  reg_write,
  input  logic [9:0]            reg_waddr,
  input  logic [15:0]           reg_wdata,

  output logic [3:0][15:0]      xhub_map,
  output logic                  preset_start,
  output logic [TS_W-1:0]       preset_value,
  input  logic                  preset_finish,
  input  logic                  preset_refused,
  input  logic [TS_W-1:0]       ts,
  input  logic [10:0]           fill,
  input  logic                  ring_full
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_PRESET = 10'h004;
  localparam logic [9:0] ADDR_TS_LOAD = 10'h008;
  localparam logic [9:0] ADDR_TS_NOW = 10'h00C;
  localparam logic [9:0] ADDR_XHUB = 10'h010;
  localparam logic [9:0] ADDR_FILL = 10'h018;
  localparam logic [15:0] TOP_ID = 16'h0002;

  logic handshake_rst_ring;
  logic handshake_rst_cap;

  assign handshake_rst_ring = ring_rst | cap_rst_in_ring;
  assign handshake_rst_cap = cap_rst | ring_rst_in_cap;

  // ring side: handshakes
  logic commit_req;
  logic load_req;
  logic snap_req;
  logic commit_ack_ring;
  logic load_ack_ring;
  logic snap_ack_ring;
  logic commit_pending;
  logic load_pending;
  logic load_pending_last;
  logic snap_pending;
  logic busy;

  assign commit_pending = commit_req ^ commit_ack_ring;
  assign load_pending = load_req ^ load_ack_ring;
  assign snap_pending = snap_req ^ snap_ack_ring;
  assign busy = commit_pending | load_pending;

  always_ff @(posedge ring_clk) begin
    if (handshake_rst_ring) begin
      commit_req <= 1'b0;
      load_req <= 1'b0;
      snap_req <= 1'b0;
      load_pending_last <= 1'b0;
    end else begin
      if (reg_write && reg_waddr == ADDR_COMMIT) commit_req <= ~commit_req;
      if (reg_write && reg_waddr == ADDR_TS_LOAD) load_req <= ~load_req;
      if (!snap_pending) snap_req <= ~snap_req;
      load_pending_last <= load_pending;
    end
  end

  // access check
  // After a reset on either side the status copies still hold the snapshot taken before it, so
  // a status read is refused until the first snapshot after the reset has been copied.
  logic read_mapped;
  logic write_mapped;
  logic status_read;
  logic copy_fresh;
  logic snap_pending_last;

  assign status_read = (reg_addr == ADDR_STATUS) || (reg_addr[9:2] == ADDR_TS_NOW[9:2]) ||
                       (reg_addr == ADDR_FILL);

  always_ff @(posedge ring_clk) begin
    if (handshake_rst_ring) begin
      copy_fresh <= 1'b0;
      snap_pending_last <= 1'b0;
    end else begin
      copy_fresh <= copy_fresh | (snap_pending_last & ~snap_pending);
      snap_pending_last <= snap_pending;
    end
  end

  always_comb begin
    read_mapped = (reg_addr == ADDR_ID) || (reg_addr == ADDR_STATUS) ||
                  (reg_addr[9:2] == ADDR_PRESET[9:2]) || (reg_addr[9:2] == ADDR_TS_NOW[9:2]) ||
                  (reg_addr[9:2] == ADDR_XHUB[9:2]) || (reg_addr == ADDR_FILL);
    write_mapped = (reg_addr == ADDR_COMMIT) || (reg_addr == ADDR_TS_LOAD) ||
                   (reg_addr[9:2] == ADDR_PRESET[9:2]) || (reg_addr[9:2] == ADDR_XHUB[9:2]);
    reg_ok = ~cap_rst_in_ring & (reg_read ? read_mapped & (copy_fresh | ~status_read) :
                                            (write_mapped & ~busy));
  end

  // shadow registers
  logic [3:0][15:0] preset_shadow;
  logic [3:0][15:0] map_shadow;

  for (genvar k = 0; k < 4; k++) begin : g_shadow
    logic        preset_hit;
    logic        map_hit;
    logic        preset_gclk;
    logic        map_gclk;
    logic [15:0] preset_word;
    logic [15:0] map_word;

    assign preset_hit = reg_write & (reg_waddr == ADDR_PRESET + 10'(k));
    assign map_hit = reg_write & (reg_waddr == ADDR_XHUB + 10'(k));

    mtc_clock_gate u_preset_gate (
      .clk    (ring_clk),
      .en     (preset_hit | ring_rst),
      .test_en(scan_en),
      .gclk   (preset_gclk)
    );

    mtc_clock_gate u_map_gate (
      .clk    (ring_clk),
      .en     (map_hit | ring_rst),
      .test_en(scan_en),
      .gclk   (map_gclk)
    );

    always_ff @(posedge preset_gclk) begin
      preset_word <= ring_rst ? '0 : reg_wdata;
    end

    always_ff @(posedge map_gclk) begin
      map_word <= ring_rst ? '0 : reg_wdata;
    end

    assign preset_shadow[k] = preset_word;
    assign map_shadow[k] = map_word;
  end

  assign preset_value = preset_shadow;

  // status copies
  logic [TS_W-1:0] ts_snap;
  logic [10:0]     fill_snap;
  logic            full_snap;
  logic [TS_W-1:0] ts_copy;
  logic [10:0]     fill_copy;
  logic            full_copy;
  logic [47:0]     ts_high_held;
  logic            copy_gclk;
  logic            held_gclk;
  logic            ts_low_read;

  mtc_clock_gate u_copy_gate (
    .clk    (ring_clk),
    .en     (~snap_pending),
    .test_en(scan_en),
    .gclk   (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    ts_copy <= ts_snap;
    fill_copy <= fill_snap;
    full_copy <= full_snap;
  end

  // Reading TS_NOW bits 15:0 holds bits 63:16 of the same snapshot for the next three reads.
  assign ts_low_read = reg_sel & reg_read & reg_ok & (reg_addr == ADDR_TS_NOW);

  mtc_clock_gate u_held_gate (
    .clk    (ring_clk),
    .en     (ts_low_read),
    .test_en(scan_en),
    .gclk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    ts_high_held <= ts_copy[TS_W-1:16];
  end

  // preset result, taken when the TS_LOAD answer returns
  logic last_refused;
  logic last_done;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      last_refused <= 1'b0;
      last_done <= 1'b0;
    end else if (load_pending_last && !load_pending) begin
      last_refused <= preset_refused;
      last_done <= ~preset_refused;
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID: reg_rdata = TOP_ID;
      ADDR_STATUS: reg_rdata = {11'd0, full_copy, last_done, last_refused, load_pending, commit_pending};
      ADDR_PRESET + 10'd0: reg_rdata = preset_shadow[0];
      ADDR_PRESET + 10'd1: reg_rdata = preset_shadow[1];
      ADDR_PRESET + 10'd2: reg_rdata = preset_shadow[2];
      ADDR_PRESET + 10'd3: reg_rdata = preset_shadow[3];
      ADDR_TS_NOW + 10'd0: reg_rdata = ts_copy[15:0];
      ADDR_TS_NOW + 10'd1: reg_rdata = ts_high_held[15:0];
      ADDR_TS_NOW + 10'd2: reg_rdata = ts_high_held[31:16];
      ADDR_TS_NOW + 10'd3: reg_rdata = ts_high_held[47:32];
      ADDR_XHUB + 10'd0: reg_rdata = map_shadow[0];
      ADDR_XHUB + 10'd1: reg_rdata = map_shadow[1];
      ADDR_XHUB + 10'd2: reg_rdata = map_shadow[2];
      ADDR_XHUB + 10'd3: reg_rdata = map_shadow[3];
      ADDR_FILL: reg_rdata = {5'd0, fill_copy};
      default: reg_rdata = '0;
    endcase
  end

  // cap side: handshakes
  logic commit_req_cap;
  logic load_req_cap;
  logic snap_req_cap;
  logic commit_ack;
  logic load_ack;
  logic snap_ack;
  logic load_active;
  logic commit_apply;
  logic snap_take;

  mtc_sync #(.WIDTH(3)) u_req_sync (
    .clk(cap_clk),
    .rst(handshake_rst_cap),
    .d  ({commit_req, load_req, snap_req}),
    .q  ({commit_req_cap, load_req_cap, snap_req_cap})
  );

  mtc_sync #(.WIDTH(3)) u_ack_sync (
    .clk(ring_clk),
    .rst(handshake_rst_ring),
    .d  ({commit_ack, load_ack, snap_ack}),
    .q  ({commit_ack_ring, load_ack_ring, snap_ack_ring})
  );

  assign commit_apply = ~handshake_rst_cap & (commit_req_cap ^ commit_ack);
  assign snap_take = ~handshake_rst_cap & (snap_req_cap ^ snap_ack);
  assign preset_start = ~handshake_rst_cap & (load_req_cap ^ load_ack) & ~load_active;

  always_ff @(posedge cap_clk) begin
    if (handshake_rst_cap) begin
      commit_ack <= 1'b0;
      load_ack <= 1'b0;
      snap_ack <= 1'b0;
      load_active <= 1'b0;
    end else begin
      commit_ack <= commit_req_cap;
      snap_ack <= snap_req_cap;
      if (preset_start) load_active <= 1'b1;
      if (preset_finish) begin
        load_active <= 1'b0;
        load_ack <= load_req_cap;
      end
    end
  end

  // live XHUB_MAP
  logic live_gclk;

  mtc_clock_gate u_live_gate (
    .clk    (cap_clk),
    .en     (commit_apply | cap_rst),
    .test_en(scan_en),
    .gclk   (live_gclk)
  );

  always_ff @(posedge live_gclk) begin
    xhub_map <= cap_rst ? '0 : map_shadow;
  end

  // status snapshot
  logic snap_gclk;

  mtc_clock_gate u_snap_gate (
    .clk    (cap_clk),
    .en     (snap_take),
    .test_en(scan_en),
    .gclk   (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    ts_snap <= ts;
    fill_snap <= fill;
    full_snap <= ring_full;
  end

endmodule
