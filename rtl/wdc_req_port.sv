// ============================================================
// wdc_req_port.sv  Request port with two-entry queue
// ============================================================

module wdc_req_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        open,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [10:0] req_tile,
  output logic        head_valid,
  output logic [10:0] head_tile,
  input  logic        head_pop,
  output logic        busy
);

  logic [10:0] entry_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic [1:0]  count_after_push;

  assign push = req_valid & ready_q;
  assign pop  = head_pop & (count_q != 2'd0);

  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 2'd1;
    end else if (pop & ~push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Ready ignores this cycle's pop, which keeps the scheduler's grant
  // off the path to the ready flop
  assign count_after_push = count_q + 2'(push);

  // Storage. The entry at the write pointer is free while ready is
  // high, so it is written without waiting for the late valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_q[0] <= '0;
      entry_q[1] <= '0;
    end else if (ready_q) begin
      entry_q[write_pointer_q] <= req_tile;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
      ready_q         <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      count_q <= count_next;
      ready_q <= open & (count_after_push != 2'd2);
    end
  end

  assign req_ready  = ready_q;
  assign head_valid = (count_q != 2'd0);
  assign head_tile  = entry_q[read_pointer_q];
  assign busy       = (count_q != 2'd0);

endmodule
