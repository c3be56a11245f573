package cru_pkg;

  // sizes
  localparam int FLOWS = 2048;
  localparam int FLOW_BITS = 11;
  localparam int BUCKETS = 512;
  localparam int BUCKET_BITS = 9;
  localparam int BANKS = 8;
  localparam int KEY_BITS = 24;
  localparam int CLASS_BITS = 4;
  localparam int SEQ_BITS = 16;
  localparam int UNIT_BITS = 13;
  localparam int DELAY_BITS = 14;
  localparam int RATE_BITS = 24;
  localparam int COUNT_BITS = 16;
  localparam int MACROS = 12;

  // pipeline distances
  localparam int CUT_RMW = 3;
  localparam int PACER_BOOK_LEAD = 3;
  localparam int PACER_RMW = 7;
  localparam int SLOT_CYCLES = 64;
  localparam int SLOTS = 256;
  localparam int CHAIN_HOP_LIMIT = 511;
  localparam int MERGE_DEPTH = 16;
  localparam int SWEEP_CYCLES = 2048;

  // macro IDs for BIST
  localparam int MACRO_INDEX0 = 0;
  localparam int MACRO_INDEX1 = 1;
  localparam int MACRO_BANK0 = 2;
  localparam int MACRO_FLOW_TABLE = 10;
  localparam int MACRO_CALENDAR = 11;

  // configuration defaults
  localparam logic [4:0] DEFAULT_DEPTH_SHIFT = 5'd0;
  localparam logic [3:0] DEFAULT_RELEASE_UNITS = 4'd8;
  localparam logic [23:0] DEFAULT_INIT_RATE = 24'h100000;
  localparam logic [23:0] DEFAULT_INIT_INVERSE = 24'h001000;
  localparam logic [23:0] DEFAULT_MAX_RATE = 24'hFFFFFF;
  localparam logic [23:0] DEFAULT_MAX_INVERSE = 24'h000100;
  localparam logic [23:0] DEFAULT_FLOOR_RATE = 24'h001000;
  localparam logic [23:0] DEFAULT_FLOOR_INVERSE = 24'h100000;
  localparam logic [23:0] DEFAULT_RECOVERY_STEP = 24'h000200;
  localparam logic [15:0] DEFAULT_RECOVERY_PERIOD = 16'd16;

  localparam logic [31:0] ID_VALUE = 32'h0C2A_0200;
  localparam logic [31:0] IDCODE_VALUE = 32'h3C2A_0001;

  // default factor table: F = 1 - k/16, G = 1/F in Q4.12
  function automatic logic [31:0] default_factor(input int k);
    int unsigned f;
    int unsigned g;
    f = (k == 0) ? 32'hFFFF : 32'd65536 - 32'd4096 * k;
    g = (32'd268435456 + f / 2) / f;
    if (g > 32'hFFFF)
      g = 32'hFFFF;
    return {g[15:0], f[15:0]};
  endfunction

endpackage
