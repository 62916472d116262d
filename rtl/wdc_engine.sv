// ============================================================
// wdc_engine.sv  Decode engine partition
// ============================================================

module wdc_engine
  import wdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Dispatch
  input  logic                   dsp_valid,
  input  logic [TILE_BITS-1:0]   dsp_tile,
  input  logic [BASE_BITS-1:0]   dsp_base,
  input  logic [GLEN_BITS-1:0]   dsp_glen,
  input  logic                   dsp_tsel,
  input  logic [1:0]             dsp_slot,

  // Burst requests
  output logic                   fch_ar_valid,
  output logic [BASE_BITS-1:0]   fch_ar_addr,
  output logic [1:0]             fch_ar_len,
  input  logic                   fch_ar_pop,

  // Read beats
  input  logic                   fch_r_valid,
  input  logic [127:0]           fch_r_data,
  input  logic                   fch_r_err,
  input  logic                   fch_r_last,

  // Status
  output logic                   sts_credit,
  output logic [SLOT_COUNT-1:0]  sts_done,
  output logic                   sts_idle,

  // Returned beats
  input  logic [SLOT_COUNT-1:0]  rel_beat,
  output logic                   ret_valid,
  output logic [1:0]             ret_slot,
  output logic [127:0]           ret_data,
  output logic                   ret_last,
  output logic                   ret_err,

  // Configuration writes
  input  logic                   cfg_valid,
  input  logic                   cfg_sel,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_data,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [3:0]             bist_fail,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------
  // Reset
  // ----------------------------------------------------------
  logic [1:0] reset_pipe_q;
  logic       reset;

  always_ff @(posedge clk) begin
    reset_pipe_q <= {reset_pipe_q[0], rst_n};
  end

  assign reset = ~reset_pipe_q[1];

  // Chains are stitched after placement
  assign scan_out = '0;

  // test_mode is unused. The reset bypass is at the top, and rst_n is
  // already synchronous to clk when it reaches the reset flops above.

  // ----------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------
  logic                   dsp_valid_q;
  logic [TILE_BITS-1:0]   dsp_tile_q;
  logic [BASE_BITS-1:0]   dsp_base_q;
  logic [GLEN_BITS-1:0]   dsp_glen_q;
  logic                   dsp_tsel_q;
  logic [1:0]             dsp_slot_q;
  logic                   fch_ar_pop_q;
  logic                   fch_r_valid_q;
  logic [127:0]           fch_r_data_q;
  logic                   fch_r_err_q;
  logic [SLOT_COUNT-1:0]  rel_beat_q;
  logic                   cfg_valid_q;
  logic                   cfg_sel_q;
  logic [9:0]             cfg_addr_q;
  logic [31:0]            cfg_data_q;
  logic                   bist_start_q;

  // The beat count of each burst is known, so RLAST is not used
  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_valid_q   <= 1'b0;
      dsp_tile_q    <= '0;
      dsp_base_q    <= '0;
      dsp_glen_q    <= '0;
      dsp_tsel_q    <= 1'b0;
      dsp_slot_q    <= 2'd0;
      fch_ar_pop_q  <= 1'b0;
      fch_r_valid_q <= 1'b0;
      fch_r_data_q  <= '0;
      fch_r_err_q   <= 1'b0;
      rel_beat_q    <= '0;
      cfg_valid_q   <= 1'b0;
      cfg_sel_q     <= 1'b0;
      cfg_addr_q    <= '0;
      cfg_data_q    <= '0;
      bist_start_q  <= 1'b0;
    end else begin
      dsp_valid_q   <= dsp_valid;
      dsp_tile_q    <= dsp_tile;
      dsp_base_q    <= dsp_base;
      dsp_glen_q    <= dsp_glen;
      dsp_tsel_q    <= dsp_tsel;
      dsp_slot_q    <= dsp_slot;
      fch_ar_pop_q  <= fch_ar_pop;
      fch_r_valid_q <= fch_r_valid;
      fch_r_data_q  <= fch_r_data;
      fch_r_err_q   <= fch_r_err;
      rel_beat_q    <= rel_beat;
      cfg_valid_q   <= cfg_valid;
      cfg_sel_q     <= cfg_sel;
      cfg_addr_q    <= cfg_addr;
      cfg_data_q    <= cfg_data;
      bist_start_q  <= bist_start;
    end
  end

  // ----------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------
  logic          bist_sel;
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_wdata;
  logic [127:0]  fine_rdata;
  logic [127:0]  rob_rdata;
  logic [63:0]   ib0_rdata;
  logic [63:0]   ib1_rdata;

  wdc_mbist u_mbist (
    .clk        (clk),
    .reset      (reset),
    .start      (bist_start_q),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_sel   (bist_sel),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .rdata_fine (fine_rdata),
    .rdata_rob  (rob_rdata),
    .rdata_ib0  (ib0_rdata),
    .rdata_ib1  (ib1_rdata)
  );

  // ----------------------------------------------------------
  // Dispatch queue
  // ----------------------------------------------------------
  logic                   queue_valid;
  logic [TILE_BITS-1:0]   queue_tile;
  logic [BASE_BITS-1:0]   queue_base;
  logic [GLEN_BITS-1:0]   queue_glen;
  logic                   queue_tsel;
  logic [1:0]             queue_slot;
  logic                   queue_take;

  wdc_eng_dispatch u_dispatch (
    .clk      (clk),
    .reset    (reset),
    .in_valid (dsp_valid_q),
    .in_tile  (dsp_tile_q),
    .in_base  (dsp_base_q),
    .in_glen  (dsp_glen_q),
    .in_tsel  (dsp_tsel_q),
    .in_slot  (dsp_slot_q),
    .out_valid (queue_valid),
    .out_tile (queue_tile),
    .out_base (queue_base),
    .out_glen (queue_glen),
    .out_tsel (queue_tsel),
    .out_slot (queue_slot),
    .out_take (queue_take)
  );

  // ----------------------------------------------------------
  // Fine-index lookup
  // ----------------------------------------------------------
  logic                   fine_ce;
  logic                   fine_we;
  logic [7:0]             fine_addr;
  logic [127:0]           fine_wdata;

  logic                   result_valid;
  logic [BASE_BITS-1:0]   result_start;
  logic [UNIT_BITS-1:0]   result_units;
  logic                   result_err;
  logic                   result_more;
  logic [1:0]             result_first_len;
  logic                   result_tsel;
  logic [1:0]             result_slot;
  logic                   result_take;

  wdc_eng_lookup u_lookup (
    .clk              (clk),
    .reset            (reset),
    .tile_valid       (queue_valid),
    .tile_number      (queue_tile),
    .tile_base        (queue_base),
    .tile_glen        (queue_glen),
    .tile_tsel        (queue_tsel),
    .tile_slot        (queue_slot),
    .tile_take        (queue_take),
    .index_write      (cfg_valid_q & ~cfg_sel_q),
    .index_word       (cfg_addr_q),
    .index_data       (cfg_data_q),
    .sram_ce          (fine_ce),
    .sram_we          (fine_we),
    .sram_addr        (fine_addr),
    .sram_wdata       (fine_wdata),
    .sram_rdata       (fine_rdata),
    .result_valid     (result_valid),
    .result_start     (result_start),
    .result_units     (result_units),
    .result_err       (result_err),
    .result_more      (result_more),
    .result_first_len (result_first_len),
    .result_tsel      (result_tsel),
    .result_slot      (result_slot),
    .result_take      (result_take)
  );

  wdc_sram_256x128 u_fine_index (
    .clk        (clk),
    .reset      (reset),
    .ce         (fine_ce),
    .we         (fine_we),
    .addr       (fine_addr),
    .wdata      (fine_wdata),
    .rdata      (fine_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}})
  );

  // ----------------------------------------------------------
  // Fetch generator
  // ----------------------------------------------------------
  logic buffer_free;
  logic fetch_busy;

  wdc_eng_fetch u_fetch (
    .clk              (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result_start     (result_start),
    .result_units     (result_units),
    .result_err       (result_err),
    .result_more      (result_more),
    .result_first_len (result_first_len),
    .result_take      (result_take),
    .buffer_free      (buffer_free),
    .head_valid       (fch_ar_valid),
    .head_addr        (fch_ar_addr),
    .head_len         (fch_ar_len),
    .head_pop         (fch_ar_pop_q),
    .busy             (fetch_busy)
  );

  // ----------------------------------------------------------
  // Fill FIFO and input buffers
  // ----------------------------------------------------------
  logic                   fifo_empty;
  logic [63:0]            fifo_data;
  logic                   fifo_err;
  logic                   fifo_drain;
  logic                   beat_drained;
  logic                   sts_credit_q;

  logic                   job_valid;
  logic                   job_ready;
  logic                   job_buf;
  logic [1:0]             job_slot;
  logic                   job_tsel;
  logic [UNIT_BITS-1:0]   job_units;
  logic                   job_err;
  logic [1:0]             buf_release;

  logic                   ib0_dec_ce;
  logic [7:0]             ib0_dec_addr;
  logic                   ib1_dec_ce;
  logic [7:0]             ib1_dec_addr;
  logic [1:0]             ib_ce;
  logic [1:0]             ib_we;
  logic [1:0][7:0]        ib_addr;
  logic [1:0][63:0]       ib_wdata;
  logic                   fill_busy;

  wdc_fill_fifo u_fill_fifo (
    .clk          (clk),
    .reset        (reset),
    .push         (fch_r_valid_q),
    .push_data    (fch_r_data_q),
    .push_err     (fch_r_err_q),
    .empty        (fifo_empty),
    .half_data    (fifo_data),
    .head_err     (fifo_err),
    .drain        (fifo_drain),
    .beat_drained (beat_drained)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_credit_q <= 1'b0;
    end else begin
      sts_credit_q <= beat_drained;
    end
  end

  assign sts_credit = sts_credit_q;

  wdc_eng_fill u_fill (
    .clk         (clk),
    .reset       (reset),
    .buffer_free (buffer_free),
    .alloc       (result_take),
    .alloc_units (result_units),
    .alloc_err   (result_err),
    .alloc_tsel  (result_tsel),
    .alloc_slot  (result_slot),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_data),
    .fifo_err    (fifo_err),
    .fifo_drain  (fifo_drain),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_buf     (job_buf),
    .job_slot    (job_slot),
    .job_tsel    (job_tsel),
    .job_units   (job_units),
    .job_err     (job_err),
    .buf_release (buf_release),
    .dec_ce      ({ib1_dec_ce, ib0_dec_ce}),
    .dec_addr    ({ib1_dec_addr, ib0_dec_addr}),
    .ib_ce       (ib_ce),
    .ib_we       (ib_we),
    .ib_addr     (ib_addr),
    .ib_wdata    (ib_wdata),
    .busy        (fill_busy)
  );

  wdc_sram_256x64 u_inbuf0 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ib_ce[0]),
    .we         (ib_we[0]),
    .addr       (ib_addr[0]),
    .wdata      (ib_wdata[0]),
    .rdata      (ib0_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}})
  );

  wdc_sram_256x64 u_inbuf1 (
    .clk        (clk),
    .reset      (reset),
    .ce         (ib_ce[1]),
    .we         (ib_we[1]),
    .addr       (ib_addr[1]),
    .wdata      (ib_wdata[1]),
    .rdata      (ib1_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}})
  );

  // ----------------------------------------------------------
  // Decode
  // ----------------------------------------------------------
  logic                   rob_we;
  logic [7:0]             rob_addr;
  logic [127:0]           rob_wdata;
  logic                   done_valid;
  logic [1:0]             done_slot;
  logic                   done_err;
  logic                   decode_busy;

  wdc_decode u_decode (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_buf     (job_buf),
    .job_slot    (job_slot),
    .job_tsel    (job_tsel),
    .job_units   (job_units),
    .job_err     (job_err),
    .buf_release (buf_release),
    .ib0_ce      (ib0_dec_ce),
    .ib0_addr    (ib0_dec_addr),
    .ib0_rdata   (ib0_rdata),
    .ib1_ce      (ib1_dec_ce),
    .ib1_addr    (ib1_dec_addr),
    .ib1_rdata   (ib1_rdata),
    .rob_we      (rob_we),
    .rob_addr    (rob_addr),
    .rob_wdata   (rob_wdata),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_err    (done_err),
    .tbl_we      (cfg_valid_q & cfg_sel_q),
    .tbl_addr    (cfg_addr_q[5:0]),
    .tbl_wdata   (cfg_data_q),
    .busy        (decode_busy)
  );

  // ----------------------------------------------------------
  // Slot state and status
  // ----------------------------------------------------------
  logic [SLOT_COUNT-1:0] slot_done;
  logic [SLOT_COUNT-1:0] slot_err;
  logic [SLOT_COUNT-1:0] slot_clear;

  wdc_eng_slots u_slots (
    .clk           (clk),
    .reset         (reset),
    .dispatch      (dsp_valid_q),
    .dispatch_slot (dsp_slot_q),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_err      (done_err),
    .slot_clear    (slot_clear),
    .unit_busy     (fetch_busy | fill_busy | decode_busy),
    .slot_done     (slot_done),
    .slot_err      (slot_err),
    .sts_done      (sts_done),
    .sts_idle      (sts_idle)
  );

  // ----------------------------------------------------------
  // Reorder buffer and return streamer
  // ----------------------------------------------------------
  wdc_reorder u_reorder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .rob_we     (rob_we),
    .rob_addr   (rob_addr),
    .rob_wdata  (rob_wdata),
    .slot_done  (slot_done),
    .slot_err   (slot_err),
    .slot_clear (slot_clear),
    .rel_beat   (rel_beat_q),
    .ret_valid  (ret_valid),
    .ret_slot   (ret_slot),
    .ret_data   (ret_data),
    .ret_last   (ret_last),
    .ret_err    (ret_err),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}}),
    .rdata      (rob_rdata)
  );

endmodule
