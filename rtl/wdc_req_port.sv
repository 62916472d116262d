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
  input  logic [63:0] group_tsel,
  output logic        head_valid,
  output logic [10:0] head_tile,
  output logic        head_tsel,
  input  logic        head_pop,
  output logic        busy,
  output logic [1:0]  tables_queued
);

  logic [10:0] entry_q [2];
  logic [5:0]  fresh_group_q;
  logic        entry_tsel_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic        ready_q;
  logic        pushed_q;
  logic        push;
  logic        pop;
  logic [1:0]  count_if_push;
  logic [1:0]  count_if_none;
  logic        fresh_pointer;
  logic        fresh_tsel;
  logic [1:0]  entry_valid;
  logic [1:0]  entry_tsel;
  logic [1:0]  tables_used;
  logic [1:0]  tables_queued_q;

  assign push = req_valid & ready_q;
  assign pop  = head_pop & (count_q != 2'd0);

  // The late req_valid only picks one of two precomputed counts. Ready
  // ignores this cycle's pop, which keeps the scheduler's grant off the
  // path to the ready flop.
  assign count_if_push = count_q + 2'd1 - 2'(pop);
  assign count_if_none = count_q - 2'(pop);

  // Storage. The entry at the write pointer is free while ready is
  // high, so it is written without waiting for the late valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_q[0]    <= '0;
      entry_q[1]    <= '0;
      fresh_group_q <= '0;
    end else if (ready_q) begin
      entry_q[write_pointer_q] <= req_tile;
      fresh_group_q            <= req_tile[10:5];
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
      ready_q         <= 1'b0;
      pushed_q        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      count_q  <= push ? count_if_push : count_if_none;
      ready_q  <= open & (push ? (count_q != 2'd1) : (count_q != 2'd2));
      pushed_q <= push;
    end
  end

  // ----------------------------------------------------------
  // Table select of each queued request
  // ----------------------------------------------------------
  // The select is read from the coarse index in the cycle after
  // acceptance, from a copy of the stored group, so that req_tile only
  // reaches flops. The request keeps that select through dispatch.
  assign fresh_pointer = ~write_pointer_q;
  assign fresh_tsel    = group_tsel[fresh_group_q];

  always_comb begin
    tables_used = '0;
    for (int i = 0; i < 2; i++) begin
      entry_valid[i] = (count_q == 2'd2) | ((count_q == 2'd1) & (read_pointer_q == i[0]));
      entry_tsel[i]  = (pushed_q && fresh_pointer == i[0]) ? fresh_tsel : entry_tsel_q[i];
      if (entry_valid[i]) begin
        tables_used[entry_tsel[i]] = 1'b1;
      end
    end
  end

  // The copies in use are registered, like every other table status term
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_tsel_q[0] <= 1'b0;
      entry_tsel_q[1] <= 1'b0;
      tables_queued_q <= '0;
    end else begin
      if (pushed_q) begin
        entry_tsel_q[fresh_pointer] <= fresh_tsel;
      end
      tables_queued_q <= tables_used;
    end
  end

  assign tables_queued = tables_queued_q;

  assign req_ready  = ready_q;
  assign head_valid = (count_q != 2'd0);
  assign head_tile  = entry_q[read_pointer_q];
  assign head_tsel  = entry_tsel[read_pointer_q];
  assign busy       = (count_q != 2'd0);

endmodule
