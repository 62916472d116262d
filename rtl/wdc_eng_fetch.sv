// ============================================================
// wdc_eng_fetch.sv  Burst generator and burst queue head
// ============================================================

module wdc_eng_fetch
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Lookup result
  input  logic                   result_valid,
  input  logic [BASE_BITS-1:0]   result_start,
  input  logic [UNIT_BITS-1:0]   result_units,
  input  logic                   result_err,
  input  logic                   result_more,
  input  logic [1:0]             result_first_len,
  output logic                   result_take,

  // Input buffer allocation
  input  logic                   buffer_free,

  // Burst queue head, popped by the top
  output logic                   head_valid,
  output logic [BASE_BITS-1:0]   head_addr,
  output logic [1:0]             head_len,
  input  logic                   head_pop,

  output logic                   busy
);

  logic                   head_valid_q;
  logic [BASE_BITS-1:0]   head_addr_q;
  logic [1:0]             head_len_q;

  // Last issued burst's start and the units left from it
  logic                   gen_pending_q;
  logic [BASE_BITS-1:0]   gen_addr_q;
  logic [UNIT_BITS-1:0]   gen_left_q;

  logic                   head_open;
  logic                   first_burst;
  logic                   first_load;
  logic                   next_burst;
  logic [2:0]             gen_room;
  logic [UNIT_BITS-1:0]   next_left;
  logic [BASE_BITS-1:0]   next_addr;
  logic                   next_more;
  logic [1:0]             next_len;

  assign head_open = ~head_valid_q | head_pop;

  // An error tile takes a buffer in order but issues no burst
  assign result_take = result_valid & buffer_free & (result_err | (~gen_pending_q & head_open));
  assign first_burst = result_take & ~result_err;
  assign next_burst  = gen_pending_q & head_open;

  // The address registers load whenever a new tile could start, so the
  // error and buffer checks reach only the valid flags.
  assign first_load = result_valid & ~gen_pending_q & head_open;

  // Later bursts are 64-byte aligned
  assign gen_room  = 3'd4 - {1'b0, gen_addr_q[1:0]};
  assign next_left = gen_left_q - {{(UNIT_BITS-3){1'b0}}, gen_room};
  assign next_addr = {gen_addr_q[BASE_BITS-1:2] + {{(BASE_BITS-3){1'b0}}, 1'b1}, 2'b00};
  assign next_more = (next_left > UNIT_BITS'(4));
  assign next_len  = next_more ? 2'd3 : (next_left[1:0] - 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q  <= 1'b0;
      head_addr_q   <= '0;
      head_len_q    <= 2'd0;
      gen_pending_q <= 1'b0;
      gen_addr_q    <= '0;
      gen_left_q    <= '0;
    end else begin
      if (next_burst) begin
        head_addr_q <= next_addr;
        head_len_q  <= next_len;
        gen_addr_q  <= next_addr;
        gen_left_q  <= next_left;
      end else if (first_load) begin
        head_addr_q <= result_start;
        head_len_q  <= result_first_len;
        gen_addr_q  <= result_start;
        gen_left_q  <= result_units;
      end

      if (next_burst) begin
        head_valid_q  <= 1'b1;
        gen_pending_q <= next_more;
      end else if (first_burst) begin
        head_valid_q  <= 1'b1;
        gen_pending_q <= result_more;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_addr  = head_addr_q;
  assign head_len   = head_len_q;
  assign busy       = head_valid_q | gen_pending_q;

endmodule
