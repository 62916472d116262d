// ============================================================
// wdc_sram_256x128.sv  256x128 SRAM with BIST access
// ============================================================

module wdc_sram_256x128 (
  input  logic          clk,
  input  logic          reset,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_wdata;
  logic [127:0]  macro_rdata;
  logic          read_q;
  logic [127:0]  rdata_q;

  // BIST multiplexer
  assign macro_ce    = bist_sel ? bist_ce    : ce;
  assign macro_we    = bist_sel ? bist_we    : we;
  assign macro_addr  = bist_sel ? bist_addr  : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read data register
  // The macro output is valid only in the cycle after a read, so the
  // register loads then and holds until the next read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q  <= 1'b0;
      rdata_q <= '0;
    end else begin
      read_q <= macro_ce & ~macro_we;
      if (read_q) begin
        rdata_q <= macro_rdata;
      end
    end
  end

  assign rdata = rdata_q;

endmodule
