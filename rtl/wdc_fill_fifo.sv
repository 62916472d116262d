// ============================================================
// wdc_fill_fifo.sv  Read data FIFO with a 64-bit drain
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

  localparam int DEPTH         = FILL_CREDITS;
  localparam int POINTER_BITS  = $clog2(DEPTH);

  logic [127:0]            data_q [DEPTH];
  logic                    err_q  [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr_q;
  logic [POINTER_BITS-1:0] read_ptr_q;
  logic                    write_lap_q;
  logic                    read_lap_q;
  logic                    upper_q;

  logic [127:0]            head_data;
  logic                    write_wrap;
  logic                    read_wrap;

  // No full flag: the top holds one credit per entry. The depth need
  // not be a power of two, so the pointers wrap at DEPTH and a lap bit
  // tells a full FIFO from an empty one.
  assign empty      = (write_ptr_q == read_ptr_q) & (write_lap_q == read_lap_q);
  assign half_data  = upper_q ? head_data[127:64] : head_data[63:0];
  assign write_wrap = (write_ptr_q == POINTER_BITS'(DEPTH - 1));
  assign read_wrap  = (read_ptr_q == POINTER_BITS'(DEPTH - 1));

  assign beat_drained = drain & upper_q;

  // Pointer values past the last entry select nothing
  always_comb begin
    head_data = '0;
    head_err  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == POINTER_BITS'(i)) begin
        head_data = data_q[i];
        head_err  = err_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        data_q[i] <= '0;
        err_q[i]  <= 1'b0;
      end
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      write_lap_q <= 1'b0;
      read_lap_q  <= 1'b0;
      upper_q     <= 1'b0;
    end else begin
      if (push) begin
        data_q[write_ptr_q] <= push_data;
        err_q[write_ptr_q]  <= push_err;
        if (write_wrap) begin
          write_ptr_q <= '0;
          write_lap_q <= ~write_lap_q;
        end else begin
          write_ptr_q <= write_ptr_q + POINTER_BITS'(1);
        end
      end

      if (drain) begin
        upper_q <= ~upper_q;
        if (upper_q) begin
          if (read_wrap) begin
            read_ptr_q <= '0;
            read_lap_q <= ~read_lap_q;
          end else begin
            read_ptr_q <= read_ptr_q + POINTER_BITS'(1);
          end
        end
      end
    end
  end

endmodule
