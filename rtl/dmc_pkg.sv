// Alstonite-DMC shared types

package dmc_pkg;

  // address map
  localparam int RowWidth    = 14;
  localparam int BankWidth   = 3;
  localparam int ColWidth    = 6;
  localparam int IdWidth     = 6;

  // buffers and tags
  localparam int SlotWidth   = 7;
  localparam int BtagWidth   = 5;
  localparam int MaskWidth   = 5;
  localparam int Deadlines   = 8;
  localparam int DeadlineWidth = 12;

  // A best-effort read unit carries in aux, btag and mask the number of best-effort write
  // units queued before it, which orders the two best-effort rings.
  localparam int OrderWidth  = 17;

  // scan chains: 0 to 7 on clk_core, 8 on clk_cfg, 9 to 12 on rd_clk0 to rd_clk3
  localparam int ScanChains  = 13;

  // one service unit as held in a request queue (48 bits)
  typedef struct packed {
    logic [RowWidth-1:0]  row;
    logic [BankWidth-1:0] bank;
    logic [ColWidth-1:0]  col;
    logic [SlotWidth-1:0] slot;
    logic                 crit;
    logic [6:0]           aux;
    logic [BtagWidth-1:0] btag;
    logic [MaskWidth-1:0] mask;
  } unit_t;

  typedef enum logic [3:0] {
    CMD_NOP   = 4'd0,
    CMD_ACT   = 4'd1,
    CMD_PRE   = 4'd2,
    CMD_PREAB = 4'd3,
    CMD_RD    = 4'd4,
    CMD_WR    = 4'd5,
    CMD_REFPB = 4'd6,
    CMD_REFAB = 4'd7,
    CMD_MRW   = 4'd8,
    CMD_MRR   = 4'd9
  } cmd_kind_e;

  // registered scheduler command
  typedef struct packed {
    cmd_kind_e            kind;
    logic [BankWidth-1:0] bank;
    logic [RowWidth-1:0]  row;
    logic [ColWidth-1:0]  col;
    logic [7:0]           ma;
    logic [7:0]           op;
    logic [SlotWidth-1:0] slot;
    logic [MaskWidth-1:0] mask;
    logic [BtagWidth-1:0] btag;
  } cmd_t;

  // device timing in core cycles
  typedef struct packed {
    logic [4:0] t_rcd;
    logic [4:0] t_rp;
    logic [4:0] t_ras;
    logic [4:0] t_rrd;
    logic [4:0] t_faw;
    logic [4:0] t_wr;
    logic [4:0] t_wtr;
    logic [4:0] t_rtp;
    logic [4:0] rl;
    logic [4:0] wl;
    logic [4:0] t_rfcpb;
    logic [4:0] t_rfcab;
  } timing_t;

endpackage
