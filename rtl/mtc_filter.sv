// One address and tag range filter, applied to both subchannels
module mtc_filter
  import mtc_pkg::*;
(
  input  filter_cfg_t cfg,
  input  logic [1:0]  valid,
  input  logic [63:0] cmd0,
  input  logic [63:0] cmd1,
  output logic [1:0]  hit
);

  logic [1:0][63:0] cmd;

  assign cmd = {cmd1, cmd0};

  for (genvar s = 0; s < 2; s++) begin : g_sc
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [4:0]        opcode;
    logic              in_range;

    assign addr = cmd[s][RANK_BIT:COL_LO];
    assign tag = cmd[s][TAG_HI:TAG_LO];
    assign opcode = cmd[s][OPC_HI:OPC_LO];
    assign in_range = addr >= cfg.addr_lo && addr <= cfg.addr_hi
                   && tag >= cfg.tag_lo && tag <= cfg.tag_hi;
    assign hit[s] = valid[s] & cfg.enable & cfg.sc_enable[s] & cfg.opmask[opcode] & in_range;
  end

endmodule
