// ============================================================
// scan_shift_top_tb.sv  Scan shift of the top netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  import gate_tb_pkg::*;

  logic                      shift_clk;
  logic [TOP_SCAN_PORTS-1:0] scan_in;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  // Two loads with a capture between them, strobed as the top's
  // scan_out multicycle path requires
  scan_shift_checker #(
    .PORTS   (TOP_SCAN_PORTS),
    .CAPTURE (1)
  ) u_checker (.*);

  // clk and hclk in phase from the tester, the TAP held in reset with
  // tck stopped, every functional input held. The harness takes
  // test_mode low with scan_en, so the capture pulse is taken in func
  // rather than capture mode. With both resets held high and their
  // synchronizers settled during the first load, the two modes differ
  // only in which synchronizer arm releases the reset.
  gate_top_harness u_harness (
    .clk        (shift_clk),
    .rst_n      (1'b1),
    .hclk       (shift_clk),
    .hresetn    (1'b1),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .trst_n     (1'b0),
    .scan_shift (u_checker.scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
