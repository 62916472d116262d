// ============================================================
// wdc_fill_fifo.sv  Four-beat read data FIFO, 64-bit drain
// ============================================================

module wdc_fill_fifo
  import wdc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic          push,
  input  logic [127:0]  push_data,
  input  logic          push_err,

  output logic          empty,
  output logic [63:0]   half_data,
  output logic          head_err,
  input  logic          drain,
  output logic          beat_drained
);

  logic [127:0] data_q [FILL_CREDITS];
  logic         err_q  [FILL_CREDITS];
  logic [2:0]   write_ptr_q;
  logic [2:0]   read_ptr_q;
  logic         upper_q;

  logic [127:0] head_data;

  // No full flag: the top holds at most four credits
  assign empty     = (write_ptr_q == read_ptr_q);
  assign head_data = data_q[read_ptr_q[1:0]];
  assign head_err  = err_q[read_ptr_q[1:0]];
  assign half_data = upper_q ? head_data[127:64] : head_data[63:0];

  assign beat_drained = drain & upper_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < FILL_CREDITS; i++) begin
        data_q[i] <= '0;
        err_q[i]  <= 1'b0;
      end
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      upper_q     <= 1'b0;
    end else begin
      if (push) begin
        data_q[write_ptr_q[1:0]] <= push_data;
        err_q[write_ptr_q[1:0]]  <= push_err;
        write_ptr_q              <= write_ptr_q + 3'd1;
      end

      if (drain) begin
        upper_q <= ~upper_q;
        if (upper_q) begin
          read_ptr_q <= read_ptr_q + 3'd1;
        end
      end
    end
  end

endmodule
