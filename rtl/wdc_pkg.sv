// ============================================================
// wdc_pkg.sv  Shared sizes of the weight decompressor
// ============================================================

package wdc_pkg;

  // ----------------------------------------------------------
  // Tiles and streams
  // ----------------------------------------------------------
  localparam int TILE_COUNT     = 2048;
  localparam int TILE_BITS      = 11;
  localparam int GROUP_COUNT    = 64;
  localparam int GROUP_BITS     = 6;
  localparam int TILE_BEATS     = 64;
  localparam int LANE_COUNT     = 4;
  localparam int LANE_WEIGHTS   = 256;
  localparam int MAX_UNITS      = 67;
  localparam int UNIT_BITS      = 7;
  localparam int BASE_BITS      = 28;
  localparam int GLEN_BITS      = 12;
  localparam int OFFSET_BITS    = 16;

  // ----------------------------------------------------------
  // Code table
  // ----------------------------------------------------------
  localparam int MAX_CODE_LEN   = 11;
  localparam int SYMBOL_COUNT   = 64;
  localparam int TABLE_WORDS    = 32;

  // ----------------------------------------------------------
  // Engine and clusters
  // ----------------------------------------------------------
  localparam int SLOT_COUNT     = 4;
  localparam int CLUSTER_COUNT  = 4;
  localparam int CLUSTER_SLOTS  = 16;
  localparam int FILL_CREDITS   = 6;
  localparam int BURST_GAP      = 8;
  localparam int ENGINE_CHAINS  = 6;
  localparam int TOP_CHAINS     = 8;

  // ----------------------------------------------------------
  // AXI read master constants
  // ----------------------------------------------------------
  localparam logic [2:0] AXI_SIZE_16B = 3'b100;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE    = 4'b0011;
  localparam logic [2:0] AXI_PROT     = 3'b000;

  // ----------------------------------------------------------
  // Identification
  // ----------------------------------------------------------
  localparam logic [31:0] AHB_ID_VALUE = 32'h5744_4301;
  localparam logic [31:0] JTAG_IDCODE  = 32'h15DC_0001;

endpackage
