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

  // ----------------------------------------------------------
  // Cell fault of one instance
  // ----------------------------------------------------------
  // +sram_fault=PATH names the instance by the end of its hierarchical
  // name, without escape characters or spaces, so that one name serves
  // RTL and netlists, flattened or not. +sram_fault_kind is stuck0, stuck1 or nowrite, and
  // +sram_fault_word and +sram_fault_bit place the cell (200 and 5).
  localparam NAME_BYTES = 160;

  reg [8*NAME_BYTES-1:0] fault_name;
  reg [8*NAME_BYTES-1:0] fault_path;
  reg [8*NAME_BYTES-1:0] fault_target;
  reg [8*8-1:0]          fault_kind;
  reg [7:0]              fault_character;
  reg                    fault_here;
  reg                    fault_hold;
  reg                    fault_value;
  integer                fault_word;
  integer                fault_bit;
  integer                fault_length;
  integer                fault_position;

  initial begin
    fault_here   = 1'b0;
    fault_target = 0;
    $sformat(fault_name, "%m");
    fault_path = 0;
    for (fault_position = NAME_BYTES - 1; fault_position >= 0; fault_position = fault_position - 1) begin
      fault_character = fault_name[8*fault_position +: 8];
      if (fault_character != 8'h00 && fault_character != "\\" && fault_character != " ")
        fault_path = {fault_path[8*NAME_BYTES-9:0], fault_character};
      // A flattened netlist names the macro u_u_NAME.u_macro
      if (fault_path[31:0] == "u_u_")
        fault_path = fault_path >> 16;
    end

    if ($value$plusargs("sram_fault=%s", fault_target)) begin
      fault_length = 0;
      while (fault_length < NAME_BYTES - 1 && fault_target[8*fault_length +: 8] != 8'h00)
        fault_length = fault_length + 1;
      fault_here = fault_length > 0;
      for (fault_position = 0; fault_position < fault_length; fault_position = fault_position + 1)
        if (fault_path[8*fault_position +: 8] != fault_target[8*fault_position +: 8])
          fault_here = 1'b0;
      // The name must start at a dot, or at a "u_" after one: sign-off's
      // gate-level run flattens the top and names each engine
      // u_g_engine[N].u_engine (run 011)
      if (fault_path[8*fault_length +: 8] != "." && fault_path[8*fault_length +: 8] != 8'h00
          && !(fault_path[8*fault_length +: 16] == "u_"
               && (fault_path[8*fault_length+16 +: 8] == "." || fault_path[8*fault_length+16 +: 8] == 8'h00)))
        fault_here = 1'b0;
    end

    if (fault_here) begin
      if (!$value$plusargs("sram_fault_kind=%s", fault_kind))
        fault_kind = "stuck1";
      if (!$value$plusargs("sram_fault_word=%d", fault_word))
        fault_word = 200;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 5;
      fault_hold  = fault_kind == "nowrite";
      fault_value = fault_kind == "stuck1";
      if (!(fault_hold || fault_kind == "stuck0" || fault_kind == "stuck1")
          || fault_word < 0 || fault_word > 255 || fault_bit < 0 || fault_bit > 63) begin
        $display("ERROR: bad SRAM fault %0s at word %0d bit %0d", fault_kind, fault_word, fault_bit);
        $finish;
      end
      else begin
        if (!fault_hold)
          memory[fault_word][fault_bit] = fault_value;
        $display("INFO  SRAM fault %0s in %0s, word %0d bit %0d", fault_kind, fault_path, fault_word, fault_bit);
      end
    end
  end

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
        if (we_in && fault_here && addr_in == fault_word)
          memory[addr_in][fault_bit] <= fault_hold ? memory[addr_in][fault_bit] : fault_value;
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
