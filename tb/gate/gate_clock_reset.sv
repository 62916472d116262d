// ============================================================
// gate_clock_reset.sv  Functional clocks and minimum-length resets
// ============================================================

`timescale 1ns / 1ps

module gate_clock_reset
  import gate_tb_pkg::*;
(
  output logic clk,
  output logic hclk,
  output logic tck,
  output logic rst_n,
  output logic hresetn,
  output logic trst_n,
  output logic reset_done
);

  // ----------------------------------------------------------
  // Clocks, free-running from time 0 at unrelated phases
  // ----------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #3.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // ----------------------------------------------------------
  // Resets at their minimum lengths
  // ----------------------------------------------------------
  initial begin
    reset_done = 1'b0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    trst_n     = 1'b0;
    fork
      #(RESET_CLK_CYCLES * CLK_PERIOD)   rst_n   = 1'b1;
      #(RESET_HCLK_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
      #(RESET_TCK_TIME)                  trst_n  = 1'b1;
    join
    reset_done = 1'b1;
  end

endmodule
