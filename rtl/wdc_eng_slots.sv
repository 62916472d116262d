// ============================================================
// wdc_eng_slots.sv  Reorder slot state and engine status
// ============================================================

module wdc_eng_slots
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   dispatch,
  input  logic [1:0]             dispatch_slot,

  input  logic                   done_valid,
  input  logic [1:0]             done_slot,
  input  logic                   done_err,

  input  logic [SLOT_COUNT-1:0]  slot_clear,
  input  logic                   unit_busy,

  output logic [SLOT_COUNT-1:0]  slot_done,
  output logic [SLOT_COUNT-1:0]  slot_err,

  output logic [SLOT_COUNT-1:0]  sts_done,
  output logic                   sts_idle
);

  logic [SLOT_COUNT-1:0] busy_q;
  logic [SLOT_COUNT-1:0] done_q;
  logic [SLOT_COUNT-1:0] err_q;
  logic [SLOT_COUNT-1:0] sts_done_q;
  logic                  sts_idle_q;

  logic [SLOT_COUNT-1:0] busy_next;

  always_comb begin
    busy_next = busy_q & ~slot_clear;
    if (dispatch) begin
      busy_next[dispatch_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q     <= '0;
      done_q     <= '0;
      err_q      <= '0;
      sts_done_q <= '0;
      sts_idle_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      done_q <= done_q & ~slot_clear;
      err_q  <= err_q & ~slot_clear;

      if (done_valid) begin
        done_q[done_slot] <= 1'b1;
        err_q[done_slot]  <= done_err;
      end

      // Falls with the last beat at the port
      sts_done_q <= done_q & ~slot_clear;
      sts_idle_q <= ~|busy_next & ~unit_busy;
    end
  end

  assign slot_done = done_q;
  assign slot_err  = err_q;
  assign sts_done  = sts_done_q;
  assign sts_idle  = sts_idle_q;

endmodule
