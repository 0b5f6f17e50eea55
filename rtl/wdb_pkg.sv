// =============================================================================
// wdb_pkg.sv  Shared sizes, formats and register map
// =============================================================================
package wdb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES       = 4;                      // lanes per partition
  localparam int PARTS       = 4;                      // decode partitions
  localparam int NLANES      = LANES * PARTS;          // lanes in the block
  localparam int LANE_BITS   = $clog2(LANES);          // bs_lane width
  localparam int LANE_ID_BITS = $clog2(NLANES);        // lane number in the block
  localparam int COLS        = 16;                     // PE columns
  localparam int COL_CREDITS = 4;                      // column input buffer depth
  localparam int COL_GROUPS  = 4;                      // column port groups, one reset synchronizer each
  localparam int BEAT_BITS   = 256;
  localparam int WORD_BITS   = 64;
  localparam int MAX_CODE    = 12;                     // longest code
  localparam int SLOTS       = 4;                      // codebook slots per lane
  localparam int CODEBOOKS   = 16;                     // master codebooks
  localparam int LANE_BEATS  = 2;                      // lane bit buffer depth
  localparam int RXQ_DEPTH   = 4;                      // receive queue per partition

  // Staging bank region per lane, in 64-bit words
  localparam int REGION_WORDS = 256 / (1 << $clog2(LANES));

  // Scan chains: four per partition, four in clk, one in cfg_clk
  localparam int DEC_CHAINS  = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int CFG_CHAINS  = 1;
  localparam int SCAN_CHAINS = PARTS * DEC_CHAINS + TOP_CHAINS + CFG_CHAINS;

  // ---------------------------------------------------------------------------
  // Chunk header beat
  // ---------------------------------------------------------------------------
  localparam int HDR_COUNT_LSB  = 0;                   // payload beats, 1 to 16
  localparam int HDR_COUNT_BITS = 5;
  localparam int HDR_ENTRY_LSB  = 32;                  // one byte per payload beat
  localparam int HDR_ENTRY_BITS = 8;                   // [4:0] lane, [7] opening
  localparam int HDR_MAX_BEATS  = 16;

  // ---------------------------------------------------------------------------
  // Substream descriptor, bits [63:0] of an opening beat
  // ---------------------------------------------------------------------------
  localparam int DESC_BITS       = 64;
  localparam int DESC_MASK_LSB   = 0;                  // column mask [15:0]
  localparam int DESC_SLOT_LSB   = 16;                 // codebook slot [17:16]
  localparam int DESC_BEATS_LSB  = 20;                 // beats in the substream [31:20]
  localparam int DESC_BEATS_BITS = 12;
  localparam int DESC_COUNT_LSB  = 32;                 // symbols [51:32]
  localparam int DESC_COUNT_BITS = 20;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;  // cfg_clk
  localparam logic [11:0] REG_SCRATCH      = 12'h004;  // cfg_clk
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_LOAD_COUNT   = 12'h014;
  localparam logic [11:0] REG_POWER_CTRL   = 12'h020;
  localparam logic [11:0] REG_POWER_STATUS = 12'h024;
  localparam logic [11:0] REG_RELOAD       = 12'h030;
  localparam logic [11:0] REG_RELOAD_LANES = 12'h034;
  localparam logic [11:0] REG_CB_ADDR      = 12'h040;
  localparam logic [11:0] REG_CB_DATA_LO   = 12'h044;
  localparam logic [11:0] REG_CB_DATA_HI   = 12'h048;
  localparam logic [11:0] REG_SLOT_MAP     = 12'h080;  // one word per lane, to 0x0BC
  localparam logic [11:0] REG_CB_DESC      = 12'h100;  // 0x40 per codebook, to 0x4FC

  localparam logic [31:0] WDB_ID = 32'h5744_4201;

  // Power sequencer states, as POWER_STATUS reports them
  localparam logic [2:0] PWR_ON       = 3'd0;
  localparam logic [2:0] PWR_DRAIN    = 3'd1;
  localparam logic [2:0] PWR_DOWN     = 3'd2;
  localparam logic [2:0] PWR_OFF      = 3'd3;
  localparam logic [2:0] PWR_WAKE     = 3'd4;
  localparam logic [2:0] PWR_RELOAD   = 3'd5;

endpackage
