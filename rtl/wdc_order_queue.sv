// ============================================================
// wdc_order_queue.sv  Per-cluster queue of engine and slot
// ============================================================

module wdc_order_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [2:0] push_engine,
  input  logic [1:0] push_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_engine,
  output logic [1:0] head_slot,
  output logic       full
);

  localparam int DEPTH = 16;

  logic [4:0] entry_q [DEPTH];
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [4:0] count_q;
  logic       full_q;
  logic       almost_full_q;
  logic       head_valid_q;
  logic [4:0] head_q;
  logic [3:0] read_pointer_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
    end else if (push) begin
      entry_q[write_pointer_q] <= {push_engine, push_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      full_q          <= 1'b0;
      almost_full_q   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      if (push & ~pop) begin
        count_q       <= count_q + 5'd1;
        full_q        <= (count_q == 5'(DEPTH - 1));
        almost_full_q <= (count_q == 5'(DEPTH - 2));
      end else if (pop & ~push) begin
        count_q       <= count_q - 5'd1;
        full_q        <= 1'b0;
        almost_full_q <= (count_q == 5'(DEPTH));
      end
    end
  end

  // Head register
  assign read_pointer_next = read_pointer_q + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      head_q       <= '0;
    end else begin
      if (count_q == 5'd0 || (pop && count_q == 5'd1)) begin
        head_valid_q <= push;
        head_q       <= {push_engine, push_slot};
      end else if (pop) begin
        head_q <= entry_q[read_pointer_next];
      end
    end
  end

  assign head_valid  = head_valid_q;
  assign head_engine = head_q[4:2];
  assign head_slot   = head_q[1:0];
  // The scheduler's push arrives one cycle after its grant
  assign full        = full_q | (push & almost_full_q);

endmodule
