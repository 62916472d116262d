// ============================================================
// wdc_reorder.sv  Reorder buffer and return streamer
// ============================================================

module wdc_reorder
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Decode writes
  input  logic                   rob_we,
  input  logic [7:0]             rob_addr,
  input  logic [127:0]           rob_wdata,

  // Slot state
  input  logic [SLOT_COUNT-1:0]  slot_done,
  input  logic [SLOT_COUNT-1:0]  slot_err,
  output logic [SLOT_COUNT-1:0]  slot_clear,

  // Beat requests and returned beats
  input  logic [SLOT_COUNT-1:0]  rel_beat,
  output logic                   ret_valid,
  output logic [1:0]             ret_slot,
  output logic [127:0]           ret_data,
  output logic                   ret_last,
  output logic                   ret_err,

  // BIST access
  input  logic                   bist_sel,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic [127:0]           bist_wdata,
  output logic [127:0]           rdata
);

  // ----------------------------------------------------------
  // Beat requests and read pointers
  // ----------------------------------------------------------
  logic [6:0]            pending_q [SLOT_COUNT];
  logic [6:0]            pending_next [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] pending_nonzero_q;
  logic [5:0]            pointer_q [SLOT_COUNT];
  logic [1:0]            last_grant_q;

  logic [SLOT_COUNT-1:0] eligible;
  logic                  read_issue;
  logic [1:0]            grant;
  logic [1:0]            candidate;
  logic                  found;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      eligible[s] = slot_done[s] & pending_nonzero_q[s];
    end
  end

  // Round robin from the slot after the last grant
  always_comb begin
    grant     = 2'd0;
    found     = 1'b0;
    candidate = 2'd0;
    for (int i = 1; i <= SLOT_COUNT; i++) begin
      candidate = last_grant_q + 2'(i);
      if (!found && eligible[candidate]) begin
        grant = candidate;
        found = 1'b1;
      end
    end
  end

  // Decode writes win the port
  assign read_issue = found & ~rob_we;

  // The nonzero flags are kept in flops to keep the count out of the grant
  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      pending_next[s] = pending_q[s] + {6'd0, rel_beat[s]} - {6'd0, read_issue & (grant == s[1:0])};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        pending_q[s] <= 7'd0;
        pointer_q[s] <= 6'd0;
      end
      pending_nonzero_q <= '0;
      last_grant_q      <= 2'd0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        pending_q[s]         <= pending_next[s];
        pending_nonzero_q[s] <= (pending_next[s] != 7'd0);
      end

      if (read_issue) begin
        pointer_q[grant] <= pointer_q[grant] + 6'd1;
        last_grant_q     <= grant;
      end
    end
  end

  // ----------------------------------------------------------
  // Gated read pipeline and return registers
  // ----------------------------------------------------------
  logic         gated_clk;
  logic         gate_enable;

  logic         stage1_valid_q;
  logic [1:0]   stage1_slot_q;
  logic         stage1_last_q;
  logic         stage1_err_q;
  logic         stage2_valid_q;
  logic [1:0]   stage2_slot_q;
  logic         stage2_last_q;
  logic         stage2_err_q;

  logic         ret_valid_q;
  logic [1:0]   ret_slot_q;
  logic [127:0] ret_data_q;
  logic         ret_last_q;
  logic         ret_err_q;

  logic [127:0] rob_rdata;

  // Reset is in the enable so that gated flops clear
  assign gate_enable = reset | bist_sel | rob_we | read_issue | stage1_valid_q | stage2_valid_q | ret_valid_q;

  wdc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wdc_sram_256x128 u_rob (
    .clk        (gated_clk),
    .reset      (reset),
    .ce         (rob_we | read_issue),
    .we         (rob_we),
    .addr       (rob_we ? rob_addr : {grant, pointer_q[grant]}),
    .wdata      (rob_wdata),
    .rdata      (rob_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
      stage1_slot_q  <= 2'd0;
      stage1_last_q  <= 1'b0;
      stage1_err_q   <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_slot_q  <= 2'd0;
      stage2_last_q  <= 1'b0;
      stage2_err_q   <= 1'b0;
      ret_valid_q    <= 1'b0;
      ret_slot_q     <= 2'd0;
      ret_data_q     <= '0;
      ret_last_q     <= 1'b0;
      ret_err_q      <= 1'b0;
    end else begin
      stage1_valid_q <= read_issue;
      stage1_slot_q  <= grant;
      stage1_last_q  <= (pointer_q[grant] == 6'd63);
      stage1_err_q   <= slot_err[grant];

      stage2_valid_q <= stage1_valid_q;
      stage2_slot_q  <= stage1_slot_q;
      stage2_last_q  <= stage1_last_q;
      stage2_err_q   <= stage1_err_q;

      // Tiles in error return zero data
      ret_valid_q <= stage2_valid_q;
      ret_slot_q  <= stage2_slot_q;
      ret_last_q  <= stage2_last_q;
      ret_err_q   <= stage2_err_q;
      ret_data_q  <= stage2_err_q ? 128'd0 : rob_rdata;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_clear[s] = stage2_valid_q & stage2_last_q & (stage2_slot_q == s[1:0]);
    end
  end

  assign ret_valid = ret_valid_q;
  assign ret_slot  = ret_slot_q;
  assign ret_data  = ret_data_q;
  assign ret_last  = ret_last_q;
  assign ret_err   = ret_err_q;
  assign rdata     = rob_rdata;

endmodule
