// ============================================================
// wdc_decode.sv  Decode subsystem of one engine
// ============================================================

module wdc_decode
  import wdc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_buf,
  input  logic [1:0]   job_slot,
  input  logic         job_tsel,
  input  logic [6:0]   job_units,
  input  logic         job_err,

  output logic [1:0]   buf_release,

  output logic         ib0_ce,
  output logic [7:0]   ib0_addr,
  input  logic [63:0]  ib0_rdata,
  output logic         ib1_ce,
  output logic [7:0]   ib1_addr,
  input  logic [63:0]  ib1_rdata,

  output logic         rob_we,
  output logic [7:0]   rob_addr,
  output logic [127:0] rob_wdata,

  output logic         done_valid,
  output logic [1:0]   done_slot,
  output logic         done_err,

  input  logic         tbl_we,
  input  logic [5:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,

  output logic         busy
);

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_HEADER,
    CTX_PARSED,
    CTX_PRELOAD,
    CTX_READY,
    CTX_RUN,
    CTX_DRAIN
  } ctx_state_t;

  // ----------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------
  ctx_state_t            ctx_state_q  [2];
  logic [1:0]            ctx_slot_q   [2];
  logic                  ctx_tsel_q   [2];
  logic                  ctx_raw_q    [2];
  logic [3:0][15:0]      ctx_length_q [2];
  logic [3:0][7:0]       ctx_start_q  [2];
  logic [7:0]            ctx_words_q  [2];
  logic                  ctx_err_q    [2];
  logic [1:0]            waiting;
  logic [1:0]            preload;
  logic                  older_q;
  logic                  cand;
  logic                  cand_ready;
  logic                  preload_busy;
  logic                  next_start;

  logic                  job_fire;
  logic                  err_pend_q;
  logic [1:0]            err_slot_q;
  logic                  err_buf_q;

  logic                  par_start;
  logic                  par_buf_q;
  logic                  par_rd_req;
  logic [7:0]            par_rd_addr;
  logic                  par_rd_valid;
  logic                  par_rd_word;
  logic [63:0]           par_rd_data;
  logic                  par_busy;
  logic                  par_done;
  logic [3:0][15:0]      par_length;
  logic                  par_raw;
  logic                  par_err;
  logic [3:0][7:0]       par_start_addr;

  logic                  lane_busy_q;
  logic [7:0]            sym_q;
  logic                  cur_buf_q;
  logic                  load_buf_q;
  logic                  raw_q;
  logic                  en_coded_q;
  logic                  en_raw_q;
  logic                  en_hold_q;
  logic                  en_load_q;
  logic                  en_symbol_q;
  logic                  last_q;
  logic                  busy_next;
  logic [7:0]            sym_next;
  logic                  stall_next;
  logic                  dec_next;
  logic                  last_next;
  logic                  raw_next;
  logic                  load_next;
  logic [3:0]            lane_enough;

  logic                  s1_valid_q;
  logic                  s1_buf_q;
  logic [7:0]            s1_idx_q;
  logic                  s2_valid_q;
  logic                  s2_buf_q;
  logic [7:0]            s2_idx_q;
  logic                  s3_valid_q;
  logic                  s3_buf_q;
  logic [7:0]            s3_idx_q;
  logic                  s4_valid_q;
  logic                  s4_buf_q;
  logic [3:0]            lane_err;

  logic                  word_end;
  logic                  wr_valid_q;
  logic [1:0]            wr_lane_q;
  logic [3:0]            wr_word_q;
  logic [1:0]            wr_slot_q;
  logic                  wr_last_q;
  logic                  wr_buf_q;
  logic                  pipe_done;
  logic [3:0][127:0]     hold_word;

  logic [1:0]            phase_q;
  logic [1:0][63:0]      ib_rdata;
  logic [1:0]            ib_ce_q;
  logic [1:0][7:0]       ib_addr_q;
  logic [1:0][7:0]       issue_addr;
  logic [1:0]            issue_fetched;
  logic [1:0]            hdr_issue;
  logic [1:0]            lane_issue;
  logic [1:0]            run_port;
  logic [1:0]            preload_port;
  logic [1:0]            run_issue;
  logic [1:0]            preload_issue;
  logic [1:0]            tag_valid_q   [3];
  logic [1:0]            tag_hdr_q     [3];
  logic [1:0]            tag_word_q    [3];
  logic [1:0]            tag_next_q    [3];
  logic [1:0][1:0]       tag_lane_q    [3];
  logic [1:0]            tag_fetched_q [3];
  logic [1:0]            tag_kill;
  logic [3:0][7:0]       cur_addr;
  logic [3:0]            cur_want;
  logic [3:0]            cur_issue;
  logic [3:0]            cur_push;
  logic [63:0]           cur_data;
  logic [3:0][7:0]       next_addr;
  logic [3:0]            next_want;
  logic [3:0]            next_full;
  logic [3:0]            next_issue;
  logic [3:0]            next_push;
  logic [63:0]           next_data;
  logic [1:0]            release_q [2];
  logic [1:0]            release_err_q;

  logic [11:1][11:0]     loop_limit;
  logic [10:0]           loop_esc_code;
  logic [10:0]           loop_esc_mask;
  logic                  loop_esc_valid;
  logic [11:1]           loop_esc_len_oh;
  logic [11:1][6:0]      view_first_index;
  logic [11:1][11:0]     view_first_code;
  logic [11:1]           view_esc_len_oh;
  logic [63:0][7:0]      sym_value;

  // ----------------------------------------------------------
  // Job acceptance
  // ----------------------------------------------------------
  assign job_ready = !reset && !par_busy && !err_pend_q && (ctx_state_q[job_buf] == CTX_FREE);
  assign job_fire  = job_valid && job_ready;
  assign par_start = job_fire && !job_err;

  always_ff @(posedge clk) begin
    if (reset) begin
      par_buf_q <= 1'b0;
    end else if (par_start) begin
      par_buf_q <= job_buf;
    end
  end

  // A job that arrives in error is reported without decoding
  always_ff @(posedge clk) begin
    if (reset) begin
      err_pend_q <= 1'b0;
      err_slot_q <= '0;
      err_buf_q  <= 1'b0;
    end else if (job_fire && job_err) begin
      err_pend_q <= 1'b1;
      err_slot_q <= job_slot;
      err_buf_q  <= job_buf;
    end else if (!pipe_done) begin
      err_pend_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Header parser
  // ----------------------------------------------------------
  assign par_rd_valid = tag_valid_q[2][par_buf_q] && tag_hdr_q[2][par_buf_q];
  assign par_rd_word  = tag_word_q[2][par_buf_q];
  assign par_rd_data  = ib_rdata[par_buf_q];

  wdc_hdr_parser u_hdr_parser (
    .clk        (clk),
    .reset      (reset),
    .start      (par_start),
    .units      (job_units),
    .rd_req     (par_rd_req),
    .rd_addr    (par_rd_addr),
    .rd_valid   (par_rd_valid),
    .rd_word    (par_rd_word),
    .rd_data    (par_rd_data),
    .busy       (par_busy),
    .done       (par_done),
    .length     (par_length),
    .raw        (par_raw),
    .err        (par_err),
    .start_addr (par_start_addr)
  );

  // ----------------------------------------------------------
  // Tile contexts, one per input buffer
  // ----------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      waiting[b] = ctx_state_q[b] inside {CTX_HEADER, CTX_PARSED, CTX_PRELOAD, CTX_READY};
      preload[b] = ctx_state_q[b] inside {CTX_PRELOAD, CTX_READY};
    end
  end

  assign preload_busy = preload[0] || preload[1];

  // Oldest waiting tile goes first
  assign cand       = (waiting[0] && waiting[1]) ? older_q : waiting[1];
  assign cand_ready = (ctx_state_q[cand] == CTX_READY);
  assign next_start = (ctx_state_q[cand] == CTX_PARSED) && !preload_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      older_q <= 1'b0;
    end else if (par_start && !waiting[0] && !waiting[1]) begin
      older_q <= job_buf;
    end else if (load_next) begin
      older_q <= !cand;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        ctx_state_q[b]  <= CTX_FREE;
        ctx_slot_q[b]   <= '0;
        ctx_tsel_q[b]   <= 1'b0;
        ctx_raw_q[b]    <= 1'b0;
        ctx_length_q[b] <= '0;
        ctx_start_q[b]  <= '0;
        ctx_words_q[b]  <= '0;
        ctx_err_q[b]    <= 1'b0;
      end else begin
        if (par_start && (job_buf == 1'(b))) begin
          ctx_state_q[b] <= CTX_HEADER;
          ctx_slot_q[b]  <= job_slot;
          ctx_tsel_q[b]  <= job_tsel;
          ctx_words_q[b] <= {job_units, 1'b0};
        end else if (par_done && (par_buf_q == 1'(b))) begin
          ctx_state_q[b] <= CTX_PARSED;
        end else if (next_start && (cand == 1'(b))) begin
          ctx_state_q[b] <= CTX_PRELOAD;
        end else if ((ctx_state_q[b] == CTX_PRELOAD) && (next_full == 4'hF)) begin
          ctx_state_q[b] <= CTX_READY;
        end else if (load_next && (cand == 1'(b))) begin
          ctx_state_q[b] <= CTX_RUN;
        end else if (last_q && (cur_buf_q == 1'(b))) begin
          ctx_state_q[b] <= CTX_DRAIN;
        end else if (pipe_done && (wr_buf_q == 1'(b))) begin
          ctx_state_q[b] <= CTX_FREE;
        end

        if (par_done && (par_buf_q == 1'(b))) begin
          ctx_raw_q[b]    <= par_raw;
          ctx_length_q[b] <= par_length;
          ctx_start_q[b]  <= par_start_addr;
          ctx_err_q[b]    <= par_err;
        end else if (s4_valid_q && (s4_buf_q == 1'(b)) && (lane_err != 4'd0)) begin
          ctx_err_q[b] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Lane control, one cycle ahead
  // ----------------------------------------------------------
  // Every control input of the lane loop comes from a flop here.
  // The stall uses each lane's flag computed for a 19-bit symbol,
  // so the real length never reaches the stall.
  assign busy_next  = en_load_q || (lane_busy_q && !last_q);
  assign sym_next   = en_load_q ? 8'd0 : (sym_q + {7'd0, en_symbol_q});
  assign stall_next = busy_next && (lane_enough != 4'hF);
  assign dec_next   = busy_next && !stall_next;
  assign last_next  = dec_next && (sym_next == 8'd255);
  assign raw_next   = en_load_q ? ctx_raw_q[load_buf_q] : raw_q;
  assign load_next  = cand_ready && (!busy_next || last_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_busy_q <= 1'b0;
      sym_q       <= '0;
      cur_buf_q   <= 1'b0;
      load_buf_q  <= 1'b0;
      raw_q       <= 1'b0;
      en_coded_q  <= 1'b0;
      en_raw_q    <= 1'b0;
      en_hold_q   <= 1'b0;
      en_load_q   <= 1'b0;
      en_symbol_q <= 1'b0;
      last_q      <= 1'b0;
    end else begin
      lane_busy_q <= busy_next;
      sym_q       <= sym_next;
      cur_buf_q   <= en_load_q ? load_buf_q : cur_buf_q;
      load_buf_q  <= load_next ? cand : load_buf_q;
      raw_q       <= raw_next;
      en_coded_q  <= dec_next && !raw_next && !load_next;
      en_raw_q    <= dec_next && raw_next && !load_next;
      en_hold_q   <= busy_next && !dec_next && !load_next;
      en_load_q   <= load_next;
      en_symbol_q <= dec_next;
      last_q      <= last_next;
    end
  end

  // ----------------------------------------------------------
  // Stage valids and tile of each stage
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s1_buf_q   <= 1'b0;
      s1_idx_q   <= '0;
      s2_valid_q <= 1'b0;
      s2_buf_q   <= 1'b0;
      s2_idx_q   <= '0;
      s3_valid_q <= 1'b0;
      s3_buf_q   <= 1'b0;
      s3_idx_q   <= '0;
      s4_valid_q <= 1'b0;
      s4_buf_q   <= 1'b0;
    end else begin
      s1_valid_q <= en_symbol_q;
      s1_buf_q   <= cur_buf_q;
      s1_idx_q   <= sym_q;
      s2_valid_q <= s1_valid_q;
      s2_buf_q   <= s1_buf_q;
      s2_idx_q   <= s1_idx_q;
      s3_valid_q <= s2_valid_q;
      s3_buf_q   <= s2_buf_q;
      s3_idx_q   <= s2_idx_q;
      s4_valid_q <= s3_valid_q;
      s4_buf_q   <= s3_buf_q;
    end
  end

  // ----------------------------------------------------------
  // Code table
  // ----------------------------------------------------------
  wdc_code_table u_code_table (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .load             (en_load_q),
    .load_tsel        (ctx_tsel_q[load_buf_q]),
    .loop_limit       (loop_limit),
    .loop_esc_code    (loop_esc_code),
    .loop_esc_mask    (loop_esc_mask),
    .loop_esc_valid   (loop_esc_valid),
    .loop_esc_len_oh  (loop_esc_len_oh),
    .view_tsel        (ctx_tsel_q[s1_buf_q]),
    .view_first_index (view_first_index),
    .view_first_code  (view_first_code),
    .view_esc_len_oh  (view_esc_len_oh),
    .sym_tsel         (ctx_tsel_q[s3_buf_q]),
    .sym_value        (sym_value)
  );

  // ----------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------
  assign word_end = s3_valid_q && (s3_idx_q[3:0] == 4'd15);

  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    wdc_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .en_coded         (en_coded_q),
      .en_raw           (en_raw_q),
      .en_hold          (en_hold_q),
      .en_load          (en_load_q),
      .en_symbol        (en_symbol_q),
      .enough           (lane_enough[k]),
      .loop_limit       (loop_limit),
      .loop_esc_code    (loop_esc_code),
      .loop_esc_mask    (loop_esc_mask),
      .loop_esc_valid   (loop_esc_valid),
      .loop_esc_len_oh  (loop_esc_len_oh),
      .cur_clear        (last_q),
      .cur_issue        (cur_issue[k]),
      .cur_push         (cur_push[k]),
      .cur_data         (cur_data),
      .cur_addr         (cur_addr[k]),
      .cur_want         (cur_want[k]),
      .next_start       (next_start),
      .next_start_addr  (ctx_start_q[cand][k]),
      .next_issue       (next_issue[k]),
      .next_push        (next_push[k]),
      .next_data        (next_data),
      .next_addr        (next_addr[k]),
      .next_want        (next_want[k]),
      .next_full        (next_full[k]),
      .s1_valid         (s1_valid_q),
      .s1_raw           (ctx_raw_q[s1_buf_q]),
      .view_first_index (view_first_index),
      .view_first_code  (view_first_code),
      .view_esc_len_oh  (view_esc_len_oh),
      .s2_valid         (s2_valid_q),
      .s2_first         (s2_idx_q == 8'd0),
      .s2_length        (ctx_length_q[s2_buf_q][k]),
      .s3_valid         (s3_valid_q),
      .s3_word_end      (s3_idx_q[3:0] == 4'd15),
      .sym_value        (sym_value),
      .err              (lane_err[k]),
      .hold_shift       (wr_valid_q),
      .hold_in          ((k == LANE_COUNT - 1) ? 128'd0 : hold_word[(k + 1) % LANE_COUNT]),
      .hold_word        (hold_word[k])
    );
  end

  // ----------------------------------------------------------
  // Input buffer reads
  // ----------------------------------------------------------
  // Each port serves the header read first, else the lane whose
  // turn it is. Data returns three cycles after the decision.
  assign ib_rdata[0] = ib0_rdata;
  assign ib_rdata[1] = ib1_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // The tile in the lanes reads for the current FIFOs, the oldest
  // waiting tile for the next FIFOs. The current FIFOs take their
  // address from the next FIFOs in the load cycle, so they wait.
  always_comb begin
    cur_issue  = '0;
    next_issue = '0;
    for (int b = 0; b < 2; b++) begin
      run_port[b]      = (ctx_state_q[b] == CTX_RUN);
      preload_port[b]  = (ctx_state_q[b] == CTX_PRELOAD);
      hdr_issue[b]     = par_rd_req && (par_buf_q == 1'(b));
      run_issue[b]     = run_port[b] && !en_load_q && cur_want[phase_q];
      preload_issue[b] = preload_port[b] && next_want[phase_q];
      lane_issue[b]    = !hdr_issue[b] && (run_issue[b] || preload_issue[b]);
      tag_kill[b]      = last_q && (cur_buf_q == 1'(b));
    end
    for (int k = 0; k < 4; k++) begin
      cur_issue[k]  = (phase_q == 2'(k)) && ((run_port[0] && lane_issue[0]) || (run_port[1] && lane_issue[1]));
      next_issue[k] = (phase_q == 2'(k)) && ((preload_port[0] && lane_issue[0]) || (preload_port[1] && lane_issue[1]));
    end
  end

  // A lane reads ahead past its substream. A word beyond the
  // fetched length was never written, so it enters the FIFO as
  // zero padding and can't steer the window's length compare.
  always_comb begin
    cur_push  = '0;
    next_push = '0;
    cur_data  = '0;
    next_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (tag_valid_q[2][b] && !tag_hdr_q[2][b] && (tag_lane_q[2][b] == 2'(k))) begin
          cur_push[k]  = cur_push[k] || !tag_next_q[2][b];
          next_push[k] = next_push[k] || tag_next_q[2][b];
        end
      end
      if (tag_valid_q[2][b] && !tag_hdr_q[2][b] && !tag_next_q[2][b]) begin
        cur_data = ib_rdata[b] & {64{tag_fetched_q[2][b]}};
      end
      if (tag_valid_q[2][b] && !tag_hdr_q[2][b] && tag_next_q[2][b]) begin
        next_data = ib_rdata[b] & {64{tag_fetched_q[2][b]}};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (hdr_issue[b]) begin
        issue_addr[b] = par_rd_addr;
      end else if (run_port[b]) begin
        issue_addr[b] = cur_addr[phase_q];
      end else begin
        issue_addr[b] = next_addr[phase_q];
      end
      issue_fetched[b] = (issue_addr[b] < ctx_words_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        ib_ce_q[b]   <= 1'b0;
        ib_addr_q[b] <= '0;
      end else begin
        ib_ce_q[b]   <= hdr_issue[b] || lane_issue[b];
        ib_addr_q[b] <= issue_addr[b];
      end
    end
  end

  // Read tags; a cleared FIFO drops the reads still in flight
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset || tag_kill[b]) begin
        for (int t = 0; t < 3; t++) begin
          tag_valid_q[t][b]   <= 1'b0;
          tag_hdr_q[t][b]     <= 1'b0;
          tag_word_q[t][b]    <= 1'b0;
          tag_next_q[t][b]    <= 1'b0;
          tag_lane_q[t][b]    <= '0;
          tag_fetched_q[t][b] <= 1'b0;
        end
      end else begin
        tag_valid_q[0][b]   <= hdr_issue[b] || lane_issue[b];
        tag_hdr_q[0][b]     <= hdr_issue[b];
        tag_word_q[0][b]    <= par_rd_addr[0];
        tag_next_q[0][b]    <= preload_port[b];
        tag_lane_q[0][b]    <= phase_q;
        tag_fetched_q[0][b] <= issue_fetched[b];
        for (int t = 1; t < 3; t++) begin
          tag_valid_q[t][b]   <= tag_valid_q[t-1][b];
          tag_hdr_q[t][b]     <= tag_hdr_q[t-1][b];
          tag_word_q[t][b]    <= tag_word_q[t-1][b];
          tag_next_q[t][b]    <= tag_next_q[t-1][b];
          tag_lane_q[t][b]    <= tag_lane_q[t-1][b];
          tag_fetched_q[t][b] <= tag_fetched_q[t-1][b];
        end
      end
    end
  end

  assign ib0_ce   = ib_ce_q[0];
  assign ib0_addr = ib_addr_q[0];
  assign ib1_ce   = ib_ce_q[1];
  assign ib1_addr = ib_addr_q[1];

  // ----------------------------------------------------------
  // Reorder-buffer writes, one lane word a cycle
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid_q <= 1'b0;
      wr_lane_q  <= '0;
      wr_word_q  <= '0;
      wr_slot_q  <= '0;
      wr_last_q  <= 1'b0;
      wr_buf_q   <= 1'b0;
    end else if (word_end) begin
      wr_valid_q <= 1'b1;
      wr_lane_q  <= '0;
      wr_word_q  <= s3_idx_q[7:4];
      wr_slot_q  <= ctx_slot_q[s3_buf_q];
      wr_last_q  <= (s3_idx_q[7:4] == 4'hF);
      wr_buf_q   <= s3_buf_q;
    end else if (wr_valid_q) begin
      wr_valid_q <= (wr_lane_q != 2'd3);
      wr_lane_q  <= wr_lane_q + 2'd1;
    end
  end

  assign rob_we    = wr_valid_q;
  assign rob_addr  = {wr_slot_q, wr_lane_q, wr_word_q};
  assign rob_wdata = hold_word[0];
  assign pipe_done = wr_valid_q && (wr_lane_q == 2'd3) && wr_last_q;

  // ----------------------------------------------------------
  // Completion and buffer release
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_slot  <= '0;
      done_err   <= 1'b0;
    end else if (pipe_done) begin
      done_valid <= 1'b1;
      done_slot  <= wr_slot_q;
      done_err   <= ctx_err_q[wr_buf_q];
    end else if (err_pend_q) begin
      done_valid <= 1'b1;
      done_slot  <= err_slot_q;
      done_err   <= 1'b1;
    end else begin
      done_valid <= 1'b0;
    end
  end

  // Release two cycles after the last read decision of the tile
  always_ff @(posedge clk) begin
    if (reset) begin
      release_q[0]  <= '0;
      release_q[1]  <= '0;
      release_err_q <= '0;
    end else begin
      release_q[0]  <= tag_kill;
      release_q[1]  <= release_q[0];
      release_err_q <= {err_pend_q && !pipe_done && err_buf_q, err_pend_q && !pipe_done && !err_buf_q};
    end
  end

  assign buf_release = release_q[1] | release_err_q;

  assign busy = (ctx_state_q[0] != CTX_FREE) || (ctx_state_q[1] != CTX_FREE) || err_pend_q || wr_valid_q || done_valid;

endmodule
