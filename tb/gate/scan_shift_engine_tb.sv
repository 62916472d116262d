// ============================================================
// scan_shift_engine_tb.sv  Scan shift of the engine netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_engine_tb;

  import gate_tb_pkg::*;

  logic                         shift_clk;
  logic [ENGINE_SCAN_PORTS-1:0] scan_in;
  logic [ENGINE_SCAN_PORTS-1:0] scan_out;

  scan_shift_checker #(.PORTS (ENGINE_SCAN_PORTS)) u_checker (.*);

  // Shift mode, every functional input held
  wdc_engine dut (
    .clk          (shift_clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dsp_valid    (1'b0),
    .dsp_tile     (11'h0),
    .dsp_base     (28'h0),
    .dsp_glen     (12'h0),
    .dsp_tsel     (1'b0),
    .dsp_slot     (2'h0),
    .fch_ar_valid (),
    .fch_ar_addr  (),
    .fch_ar_len   (),
    .fch_ar_pop   (1'b0),
    .fch_r_valid  (1'b0),
    .fch_r_data   (128'h0),
    .fch_r_err    (1'b0),
    .fch_r_last   (1'b0),
    .sts_credit   (),
    .sts_done     (),
    .sts_idle     (),
    .rel_beat     (4'h0),
    .ret_valid    (),
    .ret_slot     (),
    .ret_data     (),
    .ret_last     (),
    .ret_err      (),
    .cfg_valid    (1'b0),
    .cfg_sel      (1'b0),
    .cfg_addr     (10'h0),
    .cfg_data     (32'h0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );

endmodule
