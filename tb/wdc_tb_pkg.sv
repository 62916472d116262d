// ============================================================
// wdc_tb_pkg.sv  Testbench constants and failure report
// ============================================================

`timescale 1ns / 1ps

package wdc_tb_pkg;

  // ----------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------
  localparam int          CLUSTERS        = 4;
  localparam int          CLUSTER_SLOTS   = 16;
  localparam int          ENGINES         = 8;
  localparam int          MIN_ENGINES     = 6;
  localparam int          TILES           = 2048;
  localparam int          GROUPS          = 64;
  localparam int          BEATS           = 64;
  localparam int          FINE_WORDS      = 1024;
  localparam int          TABLE_WORDS     = 32;
  localparam int          MAX_UNITS       = 67;
  localparam int          MEMORY_WORDS    = 65536;
  localparam logic [31:0] MAPPED_LIMIT    = 32'h0010_0000;

  // ----------------------------------------------------------
  // AXI and AHB constants
  // ----------------------------------------------------------
  localparam logic [2:0]  AXI_SIZE        = 3'b100;
  localparam logic [1:0]  AXI_BURST       = 2'b01;
  localparam logic [3:0]  AXI_CACHE       = 4'b0011;
  localparam logic [2:0]  AXI_PROT        = 3'b000;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;
  localparam logic [1:0]  RESP_DECERR     = 2'b11;

  localparam logic [31:0] ADDRESS_ID      = 32'h0000_0000;
  localparam logic [31:0] ADDRESS_STATUS  = 32'h0000_0004;
  localparam logic [31:0] ADDRESS_BASE    = 32'h0000_0100;
  localparam logic [31:0] ADDRESS_GLEN    = 32'h0000_0200;
  localparam logic [31:0] ADDRESS_FINE    = 32'h0000_1000;
  localparam logic [31:0] ADDRESS_TABLE   = 32'h0000_2000;
  localparam logic [31:0] AHB_ID_VALUE    = 32'h5744_4301;

  localparam int          STATUS_INDEX_INVALID = 0;
  localparam int          STATUS_BIST_BUSY     = 1;
  localparam int          STATUS_BIST_DONE     = 2;
  localparam int          STATUS_TILE_ERROR    = 8;

  // ----------------------------------------------------------
  // TAP constants
  // ----------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] JTAG_IDCODE     = 32'h15DC_0001;

  // ----------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------

  // The first failed check ends the run, so the log names it last.
  function automatic void fail(string message);
    $display("ERROR %t: %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("INFO  %t: %s", $time, message);
  endfunction

endpackage
