// ============================================================
// fakeram_256x64.v  Single-port 256x64 SRAM simulation model
// ============================================================

`timescale 1ns / 1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  integer index;

  // A write replaces the word. The read returns the word as it was
  // before the edge, and the output is unknown after a cycle without ce.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end
      else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end
    else begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
