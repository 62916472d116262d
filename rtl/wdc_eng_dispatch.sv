// ============================================================
// wdc_eng_dispatch.sv  Engine dispatch queue with bypass
// ============================================================

module wdc_eng_dispatch
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [TILE_BITS-1:0]   in_tile,
  input  logic [BASE_BITS-1:0]   in_base,
  input  logic [GLEN_BITS-1:0]   in_glen,
  input  logic                   in_tsel,
  input  logic [1:0]             in_slot,

  output logic                   out_valid,
  output logic [TILE_BITS-1:0]   out_tile,
  output logic [BASE_BITS-1:0]   out_base,
  output logic [GLEN_BITS-1:0]   out_glen,
  output logic                   out_tsel,
  output logic [1:0]             out_slot,
  input  logic                   out_take
);

  localparam int ENTRY_BITS = TILE_BITS + BASE_BITS + GLEN_BITS + 3;

  logic [ENTRY_BITS-1:0] entry_q [SLOT_COUNT];
  logic [1:0]            write_ptr_q;
  logic [1:0]            read_ptr_q;
  logic [2:0]            count_q;

  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] head_entry;

  assign empty      = (count_q == 3'd0);
  assign in_entry   = {in_tile, in_base, in_glen, in_tsel, in_slot};
  assign head_entry = entry_q[read_ptr_q];

  // A tile that meets an empty queue and a free lookup goes straight through
  assign push = in_valid & ~(empty & out_take);
  assign pop  = out_take & ~empty;

  assign out_valid = in_valid | ~empty;
  assign {out_tile, out_base, out_glen, out_tsel, out_slot} = empty ? in_entry : head_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < SLOT_COUNT; i++) begin
        entry_q[i] <= '0;
      end
      write_ptr_q <= 2'd0;
      read_ptr_q  <= 2'd0;
      count_q     <= 3'd0;
    end else begin
      if (push) begin
        entry_q[write_ptr_q] <= in_entry;
        write_ptr_q          <= write_ptr_q + 2'd1;
      end

      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end

      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
