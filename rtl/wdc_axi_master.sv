// ============================================================
// wdc_axi_master.sv  AXI4 read master for the engines' fetches
// ============================================================

module wdc_axi_master #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                            clk,
  input  logic                            reset,

  // Engine burst requests
  input  logic [NUM_ENGINES-1:0]          fch_ar_valid,
  input  logic [NUM_ENGINES-1:0][27:0]    fch_ar_addr,
  input  logic [NUM_ENGINES-1:0][1:0]     fch_ar_len,
  output logic [NUM_ENGINES-1:0]          fch_ar_pop,

  // Engine read beats and credits
  output logic [NUM_ENGINES-1:0]          fch_r_valid,
  output logic [NUM_ENGINES-1:0][127:0]   fch_r_data,
  output logic [NUM_ENGINES-1:0]          fch_r_err,
  output logic [NUM_ENGINES-1:0]          fch_r_last,
  input  logic [NUM_ENGINES-1:0]          sts_credit,

  // AXI read address channel
  output logic [3:0]                      m_axi_arid,
  output logic [31:0]                     m_axi_araddr,
  output logic [7:0]                      m_axi_arlen,
  output logic [2:0]                      m_axi_arsize,
  output logic [1:0]                      m_axi_arburst,
  output logic [3:0]                      m_axi_arcache,
  output logic [2:0]                      m_axi_arprot,
  output logic                            m_axi_arvalid,
  input  logic                            m_axi_arready,

  // AXI read data channel
  input  logic [3:0]                      m_axi_rid,
  input  logic [127:0]                    m_axi_rdata,
  input  logic [1:0]                      m_axi_rresp,
  input  logic                            m_axi_rlast,
  input  logic                            m_axi_rvalid,
  output logic                            m_axi_rready
);

  import wdc_pkg::*;

  localparam int CREDIT_BITS  = $clog2(FILL_CREDITS + 1);

  // Engines stand in two rows, and each half of the spine serves the
  // western or the eastern columns of both rows
  localparam int ROW_ENGINES  = (NUM_ENGINES + 1) / 2;
  localparam int WEST_COLUMNS = (ROW_ENGINES + 1) / 2;

  logic [NUM_ENGINES-1:0][27:0]            request_addr_q;
  logic [NUM_ENGINES-1:0][1:0]             request_len_q;
  logic [NUM_ENGINES-1:0]                  fetch_open_q;
  logic [NUM_ENGINES-1:0][27:0]            next_addr_q;
  logic [NUM_ENGINES-1:0]                  unranked_q;
  logic [NUM_ENGINES-1:0]                  request_valid_q;
  logic [NUM_ENGINES-1:0][2:0]             settle_q;
  logic [NUM_ENGINES-1:0]                  settled;
  logic [NUM_ENGINES-1:0]                  ranked_q;
  logic [NUM_ENGINES-1:0]                  continuing_next;
  logic [NUM_ENGINES-1:0]                  ranked_next;
  logic [NUM_ENGINES-1:0][2:0]             pace_q;
  logic [NUM_ENGINES-1:0]                  queued_q;
  logic [NUM_ENGINES-1:0]                  eligible;
  logic [NUM_ENGINES-1:0]                  eligible_q;
  logic [NUM_ENGINES-1:0]                  leaving;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] older_q;
  logic [NUM_ENGINES-1:0]                  new_fetch;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] beats;
  logic [NUM_ENGINES-1:0]                  winner;
  logic [NUM_ENGINES-1:0]                  grant;
  logic                                    any_grant;
  logic [2:0]                              grant_engine;
  logic [32:0]                             ar_head_q;
  logic [32:0]                             ar_skid_q;
  logic [32:0]                             ar_new;
  logic [1:0]                              ar_count_q;
  logic [1:0]                              ar_count_left;
  logic                                    ar_valid_q;
  logic                                    ar_taken_q;
  logic                                    ar_refill;
  logic                                    ar_room;
  logic                                    load;
  logic [NUM_ENGINES-1:0]                  issue;
  logic [27:0]                             grant_addr;
  logic [1:0]                              grant_len;
  logic [2:0]                              head_engine;
  logic [NUM_ENGINES-1:0]                  pop_q;
  logic                                    loaded_q;
  logic [NUM_ENGINES-1:0]                  loaded_onehot_q;
  logic [27:0]                             loaded_addr_q;
  logic [1:0]                              loaded_len_q;
  logic [14:0]                             low_end;
  logic                                    ended_q;
  logic [NUM_ENGINES-1:0]                  ended_onehot_q;
  logic [13:0]                             ended_high_q;
  logic [14:0]                             ended_low_q;
  logic [27:0]                             ended_addr;
  logic [NUM_ENGINES-1:0]                  credit_ok_q;
  logic [NUM_ENGINES-1:0][CREDIT_BITS-1:0] credit_q;
  logic [NUM_ENGINES-1:0]                  credit_return_q;
  logic [NUM_ENGINES-1:0]                  credit_take;
  logic [1:0]                              skid_count_q;
  logic [129:0]                            skid_q [2];
  logic [NUM_ENGINES-1:0]                  skid_onehot_q [2];
  logic                                    skid_write_pointer_q;
  logic                                    skid_read_pointer_q;
  logic [129:0]                            head_beat;
  logic [NUM_ENGINES-1:0]                  head_onehot;
  logic [NUM_ENGINES-1:0]                  incoming_onehot;
  logic                                    rready_q;
  logic                                    accept;
  logic                                    skid_pop;
  logic [1:0]                              count_if_beat;
  logic [1:0]                              count_if_none;
  logic [NUM_ENGINES-1:0]                  west_half;
  logic [1:0][NUM_ENGINES-1:0]             half_valid_q;
  logic [1:0][127:0]                       half_data_q;
  logic [1:0]                              half_err_q;
  logic [1:0]                              half_last_q;

  // ----------------------------------------------------------
  // Request registers
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      request_addr_q  <= '0;
      request_len_q   <= '0;
      unranked_q      <= '0;
      request_valid_q <= '0;
    end else begin
      request_valid_q <= fch_ar_valid;
      request_addr_q  <= fch_ar_addr;
      request_len_q   <= fch_ar_len;
      unranked_q      <= ~ranked_next & ~continuing_next;
    end
  end

  // A popped engine's head is new within 3 cycles and reaches the
  // request register one cycle later. Until then its old head is not
  // ranked again.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      settled[e]         = (settle_q[e] == 3'd0);
      continuing_next[e] = fetch_open_q[e] & (fch_ar_addr[e] == next_addr_q[e]);
      if (issue[e]) begin
        ranked_next[e] = 1'b0;
      end else if (request_valid_q[e] && settled[e]) begin
        ranked_next[e] = 1'b1;
      end else begin
        ranked_next[e] = ranked_q[e];
      end
    end
  end

  // ----------------------------------------------------------
  // Pacing
  // ----------------------------------------------------------
  // An engine waits while its burst is queued for the address channel
  // and for 7 cycles after the burst leaves, so that its bursts leave
  // at least 8 cycles apart. Its new head is in the request register
  // well before then. Eligibility is registered, formed from the next
  // values of the request, the queue flag and the pacing counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        eligible_q[e] <= fch_ar_valid[e] & ~leaving[e] & (pace_q[e] <= 3'd1)
                       & ~issue[e] & (~queued_q[e] | leaving[e]);
      end
    end
  end

  assign eligible = eligible_q;

  // ----------------------------------------------------------
  // Fetch age
  // ----------------------------------------------------------
  // A burst that starts where the engine's previous burst ended
  // continues that fetch and keeps its age. Any other burst starts a
  // new fetch, which ranks behind every older one from the cycle in
  // which it is first seen, paced or not.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      new_fetch[e] = request_valid_q[e] & settled[e] & unranked_q[e];
    end
    for (int i = 0; i < NUM_ENGINES; i++) begin
      for (int j = 0; j < NUM_ENGINES; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (new_fetch[i]) begin
          beats[i][j] = new_fetch[j] & (i < j);
        end else begin
          beats[i][j] = new_fetch[j] | older_q[i][j];
        end
      end
    end
    for (int i = 0; i < NUM_ENGINES; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < NUM_ENGINES; j++) begin
        winner[i] = winner[i] & (~eligible[j] | beats[i][j]);
      end
    end
  end

  // The age order is strict, so at most one engine wins
  always_comb begin
    grant        = winner;
    grant_engine = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_engine = grant_engine | ({3{winner[e]}} & 3'(e));
    end
  end

  // ----------------------------------------------------------
  // Address queue
  // ----------------------------------------------------------
  // Two entries with the head in a fixed register that drives the
  // channel. The late arready input only lowers arvalid and sets the
  // taken flag. The queue acts on the flag a cycle later, so arvalid
  // stays low for one cycle after every handshake.
  always_comb begin
    grant_addr = '0;
    grant_len  = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_addr = grant_addr | ({28{grant[e]}} & request_addr_q[e]);
      grant_len  = grant_len | ({2{grant[e]}} & request_len_q[e]);
    end
  end

  assign any_grant     = (winner != '0);
  assign ar_count_left = ar_count_q - 2'(ar_taken_q);
  assign ar_room       = (ar_count_left != 2'd2);
  assign load          = any_grant & ar_room;
  assign ar_refill     = load | (ar_count_left != 2'd0);
  assign head_engine   = ar_head_q[32:30];
  assign ar_new        = {grant_engine, grant_len, grant_addr};

  // Per engine the grant alone implies any_grant, so the wide OR stays
  // off the engine's own updates
  assign issue = grant & {NUM_ENGINES{ar_room}};

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      leaving[e] = ar_taken_q & (head_engine == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_head_q <= '0;
      ar_skid_q <= '0;
    end else begin
      // A free entry is written every cycle, so that the grant reaches
      // only the data and the count, not the enables
      if (ar_taken_q && ar_count_q == 2'd2) begin
        ar_head_q <= ar_skid_q;
      end else if (ar_count_left == 2'd0) begin
        ar_head_q <= ar_new;
      end
      if (ar_count_left == 2'd1) begin
        ar_skid_q <= ar_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_count_q <= '0;
      ar_valid_q <= 1'b0;
      ar_taken_q <= 1'b0;
    end else begin
      ar_count_q <= ar_count_left + 2'(load);
      ar_valid_q <= ar_valid_q ? ~m_axi_arready : ar_refill;
      ar_taken_q <= ar_valid_q & m_axi_arready;
    end
  end

  assign m_axi_arid    = {1'b0, head_engine};
  assign m_axi_araddr  = {ar_head_q[27:0], 4'b0000};
  assign m_axi_arlen   = {6'd0, ar_head_q[29:28]};
  assign m_axi_arsize  = AXI_SIZE_16B;
  assign m_axi_arburst = AXI_BURST_INCR;
  assign m_axi_arcache = AXI_CACHE;
  assign m_axi_arprot  = AXI_PROT;
  assign m_axi_arvalid = ar_valid_q;

  // ----------------------------------------------------------
  // Pop, pacing and age update
  // ----------------------------------------------------------
  // The end of a burst is formed in the two cycles after its grant. It
  // is needed only when the engine's next head has been seen, from the
  // fourth cycle after the pop on.

  // The sum is split over two cycles, low half first
  assign low_end    = 15'(loaded_addr_q[13:0]) + 15'(loaded_len_q) + 15'd1;
  assign ended_addr = {ended_high_q + 14'(ended_low_q[14]), ended_low_q[13:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_q        <= 1'b0;
      loaded_onehot_q <= '0;
      loaded_addr_q   <= '0;
      loaded_len_q    <= '0;
      ended_q         <= 1'b0;
      ended_onehot_q  <= '0;
      ended_high_q    <= '0;
      ended_low_q     <= '0;
    end else begin
      loaded_q        <= load;
      loaded_onehot_q <= grant;
      loaded_addr_q   <= grant_addr;
      loaded_len_q    <= grant_len;
      ended_q         <= loaded_q;
      ended_onehot_q  <= loaded_onehot_q;
      ended_high_q    <= loaded_addr_q[27:14];
      ended_low_q     <= low_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q        <= '0;
      pace_q       <= '0;
      queued_q     <= '0;
      fetch_open_q <= '0;
      next_addr_q  <= '0;
      ranked_q     <= '0;
      settle_q     <= '0;
      older_q      <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        pop_q[e] <= issue[e];
        if (issue[e]) begin
          queued_q[e] <= 1'b1;
        end else if (leaving[e]) begin
          queued_q[e] <= 1'b0;
        end
        // The taken flag is a cycle late, so the count starts one lower
        if (leaving[e]) begin
          pace_q[e] <= 3'(BURST_GAP - 3);
        end else if (pace_q[e] != 3'd0) begin
          pace_q[e] <= pace_q[e] - 3'd1;
        end
        if (ended_q && ended_onehot_q[e]) begin
          fetch_open_q[e] <= 1'b1;
          next_addr_q[e]  <= ended_addr;
        end
        ranked_q[e] <= ranked_next[e];
        if (issue[e]) begin
          settle_q[e] <= 3'd4;
        end else if (!settled[e]) begin
          settle_q[e] <= settle_q[e] - 3'd1;
        end
      end
      for (int i = 0; i < NUM_ENGINES; i++) begin
        for (int j = 0; j < NUM_ENGINES; j++) begin
          if (i != j && (new_fetch[i] || new_fetch[j])) begin
            older_q[i][j] <= ~beats[j][i];
          end
        end
      end
    end
  end

  assign fch_ar_pop = pop_q;

  // ----------------------------------------------------------
  // Read data skid buffer at the south edge
  // ----------------------------------------------------------
  // While rready is high the entry at the write pointer is free, so the
  // beat is written there without waiting for the late rvalid, which
  // only moves the pointer and picks one of two precomputed counts. The
  // engine of each entry is kept one-hot for the credit check.
  assign accept = m_axi_rvalid & rready_q;

  // A beat with an ID that was never issued has no one-hot bit and is
  // dropped, so that it cannot block the channel.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      incoming_onehot[e] = (m_axi_rid == 4'(e));
    end
  end

  assign head_beat   = skid_q[skid_read_pointer_q];
  assign head_onehot = skid_onehot_q[skid_read_pointer_q];
  assign skid_pop    = (skid_count_q != 2'd0)
                     & (((head_onehot & credit_ok_q) != '0) | (head_onehot == '0));

  assign count_if_beat = skid_count_q + 2'd1 - 2'(skid_pop);
  assign count_if_none = skid_count_q - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_q[0]        <= '0;
      skid_q[1]        <= '0;
      skid_onehot_q[0] <= '0;
      skid_onehot_q[1] <= '0;
    end else if (rready_q) begin
      skid_q[skid_write_pointer_q]        <= {(m_axi_rresp != 2'b00), m_axi_rlast, m_axi_rdata};
      skid_onehot_q[skid_write_pointer_q] <= incoming_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer_q <= 1'b0;
      skid_read_pointer_q  <= 1'b0;
      skid_count_q         <= '0;
      rready_q             <= 1'b0;
    end else begin
      if (accept) begin
        skid_write_pointer_q <= ~skid_write_pointer_q;
      end
      if (skid_pop) begin
        skid_read_pointer_q <= ~skid_read_pointer_q;
      end
      skid_count_q <= accept ? count_if_beat : count_if_none;
      rready_q     <= accept ? (count_if_beat != 2'd2) : (count_if_none != 2'd2);
    end
  end

  assign m_axi_rready = rready_q;

  // ----------------------------------------------------------
  // Credits per engine
  // ----------------------------------------------------------
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_take[e] = skid_pop & head_onehot[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return_q <= '0;
      credit_ok_q     <= '1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_q[e] <= CREDIT_BITS'(FILL_CREDITS);
      end
    end else begin
      credit_return_q <= sts_credit;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (credit_take[e] & ~credit_return_q[e]) begin
          credit_q[e]    <= credit_q[e] - CREDIT_BITS'(1);
          credit_ok_q[e] <= (credit_q[e] != CREDIT_BITS'(1));
        end else if (credit_return_q[e] & ~credit_take[e]) begin
          credit_q[e]    <= credit_q[e] + CREDIT_BITS'(1);
          credit_ok_q[e] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Broadcast register in each half of the spine
  // ----------------------------------------------------------
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      west_half[e] = (e % ROW_ENGINES < WEST_COLUMNS);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid_q <= '0;
      half_data_q  <= '0;
      half_err_q   <= '0;
      half_last_q  <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          half_valid_q[h][e] <= credit_take[e] & (west_half[e] == (h == 0));
        end
        if (skid_pop) begin
          half_data_q[h] <= head_beat[127:0];
          half_err_q[h]  <= head_beat[129];
          half_last_q[h] <= head_beat[128];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      fch_r_valid[e] = west_half[e] ? half_valid_q[0][e] : half_valid_q[1][e];
      fch_r_data[e]  = west_half[e] ? half_data_q[0] : half_data_q[1];
      fch_r_err[e]   = west_half[e] ? half_err_q[0] : half_err_q[1];
      fch_r_last[e]  = west_half[e] ? half_last_q[0] : half_last_q[1];
    end
  end

endmodule
