// ============================================================
// wdc_return_path.sv  Ordered tile return to one cluster
// ============================================================

module wdc_return_path #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Head of the cluster's order queue
  input  logic                            head_valid,
  input  logic [2:0]                      head_engine,
  input  logic [1:0]                      head_slot,
  input  logic [NUM_ENGINES-1:0][3:0]     done_ready,
  output logic                            pull,
  output logic                            free,
  output logic                            error_seen,
  output logic                            last_pending,
  output logic                            empty,

  // Engine return beats
  input  logic [NUM_ENGINES-1:0]          eng_ret_valid,
  input  logic [NUM_ENGINES-1:0][1:0]     eng_ret_slot,
  input  logic [NUM_ENGINES-1:0][127:0]   eng_ret_data,
  input  logic [NUM_ENGINES-1:0]          eng_ret_err,

  // Cluster port
  output logic                            ret_valid,
  output logic [127:0]                    ret_data,
  output logic                            ret_last,
  output logic                            ret_err,
  input  logic                            ret_ready
);

  localparam int FIFO_DEPTH = 8;

  // ----------------------------------------------------------
  // Beat requests to the head tile's engine
  // ----------------------------------------------------------
  // Beats of the next tile are requested only after the last beat of
  // the head tile has arrived, so one engine drives the bus at a time.
  // The head's done flag is registered. A new head waits one cycle
  // before its first request, so that the flag is its own.
  logic [6:0] pulled_q;
  logic [3:0] outstanding_q;
  logic       head_done;
  logic       head_done_q;
  logic       head_settled_q;
  logic       fifo_pop;
  logic       fifo_pop_q;

  always_comb begin
    head_done = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (head_engine == 3'(e)) begin
        head_done = done_ready[e][head_slot];
      end
    end
  end

  assign pull = head_valid & head_done_q & head_settled_q & (pulled_q != 7'd64)
              & (outstanding_q != 4'(FIFO_DEPTH));

  // ----------------------------------------------------------
  // AND-OR bus with one register midway along the spine
  // ----------------------------------------------------------
  logic [NUM_ENGINES-1:0] bus_select;
  logic                   bus_valid;
  logic [127:0]           bus_data;
  logic                   bus_err;
  logic                   bus_valid_q;
  logic [127:0]           bus_data_q;
  logic                   bus_err_q;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bus_select[e] = eng_ret_valid[e] & head_valid & (head_engine == 3'(e))
                    & (eng_ret_slot[e] == head_slot);
    end
    bus_valid = 1'b0;
    bus_data  = '0;
    bus_err   = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bus_valid = bus_valid | bus_select[e];
      bus_data  = bus_data | ({128{bus_select[e]}} & eng_ret_data[e]);
      bus_err   = bus_err | (bus_select[e] & eng_ret_err[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid_q <= 1'b0;
      bus_data_q  <= '0;
      bus_err_q   <= 1'b0;
    end else begin
      bus_valid_q <= bus_valid;
      bus_data_q  <= bus_data;
      bus_err_q   <= bus_err;
    end
  end

  // ----------------------------------------------------------
  // Arrival count and slot release
  // ----------------------------------------------------------
  logic         arrive;
  logic [3:0]   outstanding_if_pop;
  logic [3:0]   outstanding_if_hold;
  logic [127:0] arrive_data;
  logic         arrive_err;
  logic         arrive_last;
  logic [5:0]   arrived_q;
  logic         last_next_q;

  assign arrive      = bus_valid_q;
  assign arrive_data = bus_data_q;
  assign arrive_err  = bus_err_q;
  assign arrive_last = last_next_q;
  assign free        = arrive & arrive_last;

  // The credit of a beat that left returns one cycle later, which keeps
  // the late ret_ready off the counter
  assign outstanding_if_hold = outstanding_q + 4'(pull);
  assign outstanding_if_pop  = outstanding_q + 4'(pull) - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_q      <= '0;
      last_next_q    <= 1'b0;
      pulled_q       <= '0;
      outstanding_q  <= '0;
      head_done_q    <= 1'b0;
      head_settled_q <= 1'b0;
    end else begin
      head_done_q    <= head_done;
      head_settled_q <= head_valid & ~free;
      if (arrive) begin
        arrived_q   <= arrived_q + 6'd1;
        last_next_q <= (arrived_q == 6'd62);
      end
      if (free) begin
        pulled_q <= '0;
      end else if (pull) begin
        pulled_q <= pulled_q + 7'd1;
      end
      outstanding_q <= fifo_pop_q ? outstanding_if_pop : outstanding_if_hold;
    end
  end

  // ----------------------------------------------------------
  // Output FIFO
  // ----------------------------------------------------------
  // The head beat sits in its own register, which drives the port, and
  // up to seven more wait behind it. An arriving beat is always written
  // at the write pointer, which advances only when the beat stays there.
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;

  logic [129:0] store_q [STORE_DEPTH];
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;
  logic [2:0]   store_count_q;
  logic [2:0]   write_pointer_step;
  logic [2:0]   read_pointer_step;
  logic         store_empty;
  logic [129:0] head_q;
  logic         head_valid_q;
  logic [129:0] arrive_beat;
  logic [129:0] head_if_pop;
  logic [129:0] store_head;
  logic         head_load;
  logic         head_clk;
  logic         to_head_if_pop;
  logic         to_head_if_hold;
  logic         stored_if_pop;
  logic         stored_if_hold;
  logic [2:0]   write_pointer_if_pop;
  logic [2:0]   write_pointer_if_hold;
  logic [2:0]   read_pointer_if_pop;
  logic [2:0]   store_count_if_pop;
  logic [2:0]   store_count_if_hold;

  assign arrive_beat        = {arrive_err, arrive_last, arrive_data};
  assign fifo_pop           = head_valid_q & ret_ready;
  assign store_empty        = (store_count_q == 3'd0);
  assign write_pointer_step = (write_pointer_q == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
  assign read_pointer_step  = (read_pointer_q == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;

  // ret_ready arrives late, so both outcomes are formed ahead of it and
  // it only picks one. It needs no qualifier: the store is empty while
  // the head is, and then both outcomes are the same.
  assign to_head_if_pop  = arrive & store_empty;
  assign to_head_if_hold = arrive & store_empty & ~head_valid_q;
  assign stored_if_pop   = arrive & ~to_head_if_pop;
  assign stored_if_hold  = arrive & ~to_head_if_hold;
  assign head_if_pop     = store_empty ? arrive_beat : store_head;

  assign write_pointer_if_pop  = stored_if_pop ? write_pointer_step : write_pointer_q;
  assign write_pointer_if_hold = stored_if_hold ? write_pointer_step : write_pointer_q;
  assign read_pointer_if_pop   = store_empty ? read_pointer_q : read_pointer_step;
  assign store_count_if_pop    = store_count_q + 3'(stored_if_pop) - 3'(!store_empty);
  assign store_count_if_hold   = store_count_q + 3'(stored_if_hold);

  // Pointer values past the last entry select nothing
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_pointer_q == 3'(i)) begin
        store_head = store_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_q[i] <= '0;
      end
    end else if (arrive) begin
      store_q[write_pointer_q] <= arrive_beat;
    end
  end

  // The head data register loads only when the port takes its beat or
  // the head is empty. It sits behind a clock gate, so that ret_ready
  // reaches one gate enable instead of 130 data multiplexers.
  assign head_load = ret_ready | ~head_valid_q | reset;

  wdc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_q <= '0;
    end else begin
      head_q <= head_if_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= ret_ready ? (~store_empty | arrive) : (head_valid_q | arrive);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      store_count_q   <= '0;
      fifo_pop_q      <= 1'b0;
    end else begin
      fifo_pop_q      <= fifo_pop;
      write_pointer_q <= ret_ready ? write_pointer_if_pop : write_pointer_if_hold;
      read_pointer_q  <= ret_ready ? read_pointer_if_pop : read_pointer_q;
      store_count_q   <= ret_ready ? store_count_if_pop : store_count_if_hold;
    end
  end

  // Last beat of a freed tile not yet taken at the port
  logic last_pending_q;
  logic error_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pending_q <= 1'b0;
      error_seen_q   <= 1'b0;
    end else begin
      if (free) begin
        last_pending_q <= 1'b1;
      end else if (fifo_pop && head_q[128]) begin
        last_pending_q <= 1'b0;
      end
      error_seen_q <= fifo_pop & head_q[129];
    end
  end

  assign last_pending = last_pending_q;
  assign error_seen   = error_seen_q;

  assign ret_valid = head_valid_q;
  assign ret_data  = head_q[127:0];
  assign ret_last  = head_q[128];
  assign ret_err   = head_q[129];
  assign empty     = ~head_valid & ~head_valid_q & (outstanding_q == 4'd0);

endmodule
