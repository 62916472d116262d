// ============================================================
// wdc_eng_fill.sv  Input buffer fill control and decode jobs
// ============================================================

module wdc_eng_fill
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Allocation by the fetch generator
  output logic                   buffer_free,
  input  logic                   alloc,
  input  logic [UNIT_BITS-1:0]   alloc_units,
  input  logic                   alloc_err,
  input  logic                   alloc_tsel,
  input  logic [1:0]             alloc_slot,

  // Fill FIFO
  input  logic                   fifo_empty,
  input  logic [63:0]            fifo_data,
  input  logic                   fifo_err,
  output logic                   fifo_drain,

  // Decode jobs
  output logic                   job_valid,
  input  logic                   job_ready,
  output logic                   job_buf,
  output logic [1:0]             job_slot,
  output logic                   job_tsel,
  output logic [UNIT_BITS-1:0]   job_units,
  output logic                   job_err,
  input  logic [1:0]             buf_release,

  // Decode reads
  input  logic [1:0]             dec_ce,
  input  logic [1:0][7:0]        dec_addr,

  // Input buffer ports
  output logic [1:0]             ib_ce,
  output logic [1:0]             ib_we,
  output logic [1:0][7:0]        ib_addr,
  output logic [1:0][63:0]       ib_wdata,

  output logic                   busy
);

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    FILL   = 2'd1,
    FULL   = 2'd2,
    DECODE = 2'd3
  } buffer_state_t;

  buffer_state_t          state_q [2];
  logic [UNIT_BITS-1:0]   units_q [2];
  logic                   err_q   [2];
  logic                   tsel_q  [2];
  logic [1:0]             slot_q  [2];

  // Buffers are allocated, filled and decoded in turn
  logic                   alloc_buf_q;
  logic                   drain_buf_q;
  logic                   job_buf_q;
  logic [7:0]             fill_word_q;

  logic                   drain_filling;
  logic                   fill_complete;
  logic                   job_take;

  assign buffer_free   = (state_q[alloc_buf_q] == FREE);
  assign drain_filling = (state_q[drain_buf_q] == FILL);
  assign fill_complete = drain_filling & (fill_word_q == {units_q[drain_buf_q], 1'b0});
  assign fifo_drain    = drain_filling & ~fill_complete & ~fifo_empty;

  assign job_valid = (state_q[job_buf_q] == FULL);
  assign job_take  = job_valid & job_ready;
  assign job_buf   = job_buf_q;
  assign job_slot  = slot_q[job_buf_q];
  assign job_tsel  = tsel_q[job_buf_q];
  assign job_units = units_q[job_buf_q];
  assign job_err   = err_q[job_buf_q];

  assign busy = (state_q[0] != FREE) | (state_q[1] != FREE);

  // ----------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        state_q[b] <= FREE;
        units_q[b] <= '0;
        err_q[b]   <= 1'b0;
        tsel_q[b]  <= 1'b0;
        slot_q[b]  <= 2'd0;
      end
      alloc_buf_q <= 1'b0;
      drain_buf_q <= 1'b0;
      job_buf_q   <= 1'b0;
      fill_word_q <= 8'd0;
    end else begin
      // Each event leaves a different state, so one buffer sees at most one
      if (alloc) begin
        state_q[alloc_buf_q] <= FILL;
        units_q[alloc_buf_q] <= alloc_err ? '0 : alloc_units;
        err_q[alloc_buf_q]   <= alloc_err;
        tsel_q[alloc_buf_q]  <= alloc_tsel;
        slot_q[alloc_buf_q]  <= alloc_slot;
        alloc_buf_q          <= ~alloc_buf_q;
      end

      if (fifo_drain) begin
        fill_word_q <= fill_word_q + 8'd1;
        if (fifo_err) begin
          err_q[drain_buf_q] <= 1'b1;
        end
      end

      if (fill_complete) begin
        state_q[drain_buf_q] <= FULL;
        fill_word_q          <= 8'd0;
        drain_buf_q          <= ~drain_buf_q;
      end

      if (job_take) begin
        state_q[job_buf_q] <= DECODE;
        job_buf_q          <= ~job_buf_q;
      end

      for (int b = 0; b < 2; b++) begin
        if (buf_release[b]) begin
          state_q[b] <= FREE;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Input buffer ports
  // ----------------------------------------------------------
  // The fill side owns a buffer while it fills, decode owns it otherwise
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (state_q[b] == FILL) begin
        ib_ce[b]   = fifo_drain & (drain_buf_q == b[0]);
        ib_we[b]   = 1'b1;
        ib_addr[b] = fill_word_q;
      end else begin
        ib_ce[b]   = dec_ce[b];
        ib_we[b]   = 1'b0;
        ib_addr[b] = dec_addr[b];
      end
      ib_wdata[b] = fifo_data;
    end
  end

endmodule
