// ============================================================
// wdc_scheduler.sv  Cluster arbitration, slot choice and dispatch
// ============================================================

module wdc_scheduler #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                          clk,
  input  logic                          reset,

  // Request port heads
  input  logic [3:0]                    head_valid,
  input  logic [3:0][10:0]              head_tile,
  input  logic [3:0]                    head_tsel,
  output logic [3:0]                    head_pop,
  input  logic [1:0]                    tables_queued,

  // Order queues
  input  logic [3:0]                    order_full,
  output logic [3:0]                    order_push,
  output logic [2:0]                    order_engine,
  output logic [1:0]                    order_slot,

  // Slot frees from the return paths
  input  logic [3:0]                    free_valid,
  input  logic [3:0][2:0]               free_engine,
  input  logic [3:0][1:0]               free_slot,
  input  logic [3:0]                    last_pending,

  // Engine slot state
  input  logic [NUM_ENGINES-1:0][3:0]   sts_done,
  output logic [NUM_ENGINES-1:0][3:0]   done_ready,

  // Coarse index read port
  output logic                          index_read_valid,
  output logic                          index_next_valid,
  output logic [5:0]                    index_next_group,
  input  logic [27:0]                   index_base,
  input  logic [11:0]                   index_glen,

  // Dispatch
  output logic [NUM_ENGINES-1:0]        dsp_valid,
  output logic [10:0]                   dsp_tile,
  output logic [27:0]                   dsp_base,
  output logic [11:0]                   dsp_glen,
  output logic                          dsp_tsel,
  output logic [1:0]                    dsp_slot,

  // Status
  output logic [1:0]                    table_busy,
  output logic                          pipeline_busy
);

  // ----------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------
  logic [NUM_ENGINES-1:0][3:0] slot_busy_q;
  logic [NUM_ENGINES-1:0][3:0] slot_tsel_q;
  logic [NUM_ENGINES-1:0][3:0] slot_stale_q;
  logic [NUM_ENGINES-1:0][3:0] free_mask;
  logic [NUM_ENGINES-1:0][3:0] alloc_mask;

  always_comb begin
    free_mask = '0;
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int s = 0; s < 4; s++) begin
          if (free_valid[c] && free_engine[c] == 3'(e) && free_slot[c] == 2'(s)) begin
            free_mask[e][s] = 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Engine choice: least loaded, lowest number on a tie
  // ----------------------------------------------------------
  // The choice takes two register stages. After a dispatch the choice
  // is stale for two cycles, in which no dispatch is made, so that one
  // slot is never given twice. Frees only add room, so a choice made
  // before a free stays valid.
  logic [NUM_ENGINES-1:0][3:0] room;
  logic [NUM_ENGINES-1:0][3:0] within_load_q;
  logic [NUM_ENGINES-1:0][1:0] first_free_q;
  logic [3:0][NUM_ENGINES-1:0] load_set;
  logic [NUM_ENGINES-1:0]      engine_candidate;
  logic [NUM_ENGINES-1:0]      engine_onehot;
  logic [2:0]                  next_engine;
  logic [1:0]                  next_slot;
  logic                        choice_valid_q;
  logic [2:0]                  chosen_engine;
  logic [1:0]                  chosen_slot;
  logic [1:0]                  stale_q;

  // Stage one: slots in use per engine
  logic [NUM_ENGINES-1:0][3:0] used;
  logic [NUM_ENGINES-1:0][2:0] in_use;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      used[e]   = slot_busy_q[e] & ~free_mask[e];
      room[e]   = ~used[e];
      in_use[e] = 3'(used[e][0]) + 3'(used[e][1]) + 3'(used[e][2]) + 3'(used[e][3]);
    end
  end

  // Bit k of within_load_q: at most k of the engine's slots are in use
  always_ff @(posedge clk) begin
    if (reset) begin
      within_load_q <= '0;
      first_free_q  <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int k = 0; k < 4; k++) begin
          within_load_q[e][k] <= (in_use[e] <= 3'(k));
        end
        casez (room[e])
          4'b???1: first_free_q[e] <= 2'd0;
          4'b??10: first_free_q[e] <= 2'd1;
          4'b?100: first_free_q[e] <= 2'd2;
          default: first_free_q[e] <= 2'd3;
        endcase
      end
    end
  end

  // Stage two: engines of the least load, then the lowest number
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        load_set[k][e] = within_load_q[e][k];
      end
    end
    if (load_set[0] != '0) begin
      engine_candidate = load_set[0];
    end else if (load_set[1] != '0) begin
      engine_candidate = load_set[1];
    end else if (load_set[2] != '0) begin
      engine_candidate = load_set[2];
    end else begin
      engine_candidate = load_set[3];
    end
    engine_onehot = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (engine_candidate[e]) begin
        engine_onehot    = '0;
        engine_onehot[e] = 1'b1;
      end
    end
    next_engine = '0;
    next_slot   = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      next_engine = next_engine | ({3{engine_onehot[e]}} & 3'(e));
      next_slot   = next_slot | ({2{engine_onehot[e]}} & first_free_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid_q <= 1'b0;
      chosen_engine  <= '0;
      chosen_slot    <= '0;
    end else begin
      choice_valid_q <= (load_set[3] != '0);
      chosen_engine  <= next_engine;
      chosen_slot    <= next_slot;
    end
  end

  // ----------------------------------------------------------
  // Cluster round robin
  // ----------------------------------------------------------
  logic [1:0] round_robin_q;
  logic [3:0] cluster_eligible;
  logic [3:0] cluster_grant;
  logic [1:0] granted_cluster;
  logic       dispatch_fire;

  assign cluster_eligible = head_valid & ~order_full;

  always_comb begin
    cluster_grant = '0;
    case (round_robin_q)
      2'd0: begin
        casez (cluster_eligible)
          4'b???1: cluster_grant = 4'b0001;
          4'b??10: cluster_grant = 4'b0010;
          4'b?100: cluster_grant = 4'b0100;
          4'b1000: cluster_grant = 4'b1000;
          default: cluster_grant = 4'b0000;
        endcase
      end
      2'd1: begin
        casez (cluster_eligible)
          4'b??1?: cluster_grant = 4'b0010;
          4'b?10?: cluster_grant = 4'b0100;
          4'b100?: cluster_grant = 4'b1000;
          4'b0001: cluster_grant = 4'b0001;
          default: cluster_grant = 4'b0000;
        endcase
      end
      2'd2: begin
        casez (cluster_eligible)
          4'b?1??: cluster_grant = 4'b0100;
          4'b10??: cluster_grant = 4'b1000;
          4'b00?1: cluster_grant = 4'b0001;
          4'b0010: cluster_grant = 4'b0010;
          default: cluster_grant = 4'b0000;
        endcase
      end
      default: begin
        casez (cluster_eligible)
          4'b1???: cluster_grant = 4'b1000;
          4'b0??1: cluster_grant = 4'b0001;
          4'b0?10: cluster_grant = 4'b0010;
          4'b0100: cluster_grant = 4'b0100;
          default: cluster_grant = 4'b0000;
        endcase
      end
    endcase
    granted_cluster = {cluster_grant[3] | cluster_grant[2], cluster_grant[3] | cluster_grant[1]};
  end

  assign dispatch_fire = (cluster_eligible != 4'd0) & choice_valid_q & (stale_q == 2'd0);
  assign head_pop      = dispatch_fire ? cluster_grant : 4'd0;

  always_comb begin
    alloc_mask = '0;
    if (dispatch_fire) begin
      alloc_mask[chosen_engine][chosen_slot] = 1'b1;
    end
  end

  // ----------------------------------------------------------
  // Arbitration register
  // ----------------------------------------------------------
  logic        select_valid_q;
  logic [10:0] select_tile_q;
  logic [2:0]  select_engine_q;
  logic [1:0]  select_slot_q;
  logic [3:0]  select_cluster_q;
  logic        select_tsel_q;
  logic [10:0] granted_tile;
  logic        granted_tsel;

  always_comb begin
    granted_tile = '0;
    granted_tsel = 1'b0;
    for (int c = 0; c < 4; c++) begin
      granted_tile = granted_tile | ({11{cluster_grant[c]}} & head_tile[c]);
      granted_tsel = granted_tsel | (cluster_grant[c] & head_tsel[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid_q  <= 1'b0;
      select_tile_q   <= '0;
      select_engine_q <= '0;
      select_slot_q    <= '0;
      select_cluster_q <= '0;
      select_tsel_q    <= 1'b0;
      round_robin_q    <= '0;
      stale_q          <= '0;
    end else begin
      select_valid_q   <= dispatch_fire;
      select_cluster_q <= dispatch_fire ? cluster_grant : 4'd0;
      select_tsel_q    <= granted_tsel;
      stale_q          <= {stale_q[0], dispatch_fire};
      if (dispatch_fire) begin
        select_tile_q   <= granted_tile;
        select_engine_q <= chosen_engine;
        select_slot_q   <= chosen_slot;
        round_robin_q   <= granted_cluster + 2'd1;
      end
    end
  end

  // Order queue entry, one cycle after the grant
  assign order_push   = select_cluster_q;
  assign order_engine = select_engine_q;
  assign order_slot   = select_slot_q;

  // ----------------------------------------------------------
  // Coarse index read and dispatch register
  // ----------------------------------------------------------
  assign index_read_valid = select_valid_q;
  assign index_next_valid = dispatch_fire;
  assign index_next_group = granted_tile[10:5];

  logic [NUM_ENGINES-1:0] dsp_valid_q;
  logic [10:0]            dsp_tile_q;
  logic [27:0]            dsp_base_q;
  logic [11:0]            dsp_glen_q;
  logic                   dsp_tsel_q;
  logic [1:0]             dsp_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_valid_q <= '0;
      dsp_tile_q  <= '0;
      dsp_base_q  <= '0;
      dsp_glen_q  <= '0;
      dsp_tsel_q  <= 1'b0;
      dsp_slot_q  <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        dsp_valid_q[e] <= select_valid_q & (select_engine_q == 3'(e));
      end
      if (select_valid_q) begin
        dsp_tile_q <= select_tile_q;
        dsp_base_q <= index_base;
        dsp_glen_q <= index_glen;
        dsp_tsel_q <= select_tsel_q;
        dsp_slot_q <= select_slot_q;
      end
    end
  end

  assign dsp_valid = dsp_valid_q;
  assign dsp_tile  = dsp_tile_q;
  assign dsp_base  = dsp_base_q;
  assign dsp_glen  = dsp_glen_q;
  assign dsp_tsel  = dsp_tsel_q;
  assign dsp_slot  = dsp_slot_q;

  // ----------------------------------------------------------
  // Slot busy, table select and stale done
  // ----------------------------------------------------------
  // A freed slot ignores its done flag until the engine has shown it
  // low once, so a late clear is never taken for the next tile.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy_q  <= '0;
      slot_tsel_q  <= '0;
      slot_stale_q <= '0;
    end else begin
      slot_busy_q  <= (slot_busy_q & ~free_mask) | alloc_mask;
      slot_stale_q <= free_mask | (slot_stale_q & sts_done);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (select_valid_q && select_engine_q == 3'(e)) begin
          slot_tsel_q[e][select_slot_q] <= select_tsel_q;
        end
      end
    end
  end

  assign done_ready = sts_done & ~slot_stale_q & slot_busy_q;

  // ----------------------------------------------------------
  // Table status
  // ----------------------------------------------------------
  // A request counts against its own copy from acceptance: in its port
  // queue, in the arbitration register, in its slot, and after its slot
  // is freed until its last beat is taken at the port. The slot's select
  // is written a cycle after the slot is taken, while the arbitration
  // register still counts the request. The ports register their own
  // term, so every term reaches the status with the same delay.
  logic [3:0] pending_tsel_q;
  logic [3:0] freed_tsel;

  // Engine numbers past the last engine select nothing
  always_comb begin
    freed_tsel = '0;
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (free_engine[c] == 3'(e)) begin
          freed_tsel[c] = slot_tsel_q[e][free_slot[c]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_tsel_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (free_valid[c]) begin
          pending_tsel_q[c] <= freed_tsel[c];
        end
      end
    end
  end

  logic [1:0] table_busy_q;
  logic [1:0] known_select;

  always_comb begin
    known_select = '0;
    if (select_valid_q) begin
      known_select[select_tsel_q] = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      if (last_pending[c]) begin
        known_select[pending_tsel_q[c]] = 1'b1;
      end
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_busy_q[e][s]) begin
          known_select[slot_tsel_q[e][s]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy_q <= '0;
    end else begin
      table_busy_q <= known_select;
    end
  end

  assign table_busy    = table_busy_q | tables_queued;
  assign pipeline_busy = select_valid_q | (dsp_valid_q != '0);

endmodule
