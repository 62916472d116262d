// ============================================================
// wdc_code_table.sv  Double-buffered code table for four lanes
// ============================================================

module wdc_code_table (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              tbl_we,
  input  logic [5:0]        tbl_addr,
  input  logic [31:0]       tbl_wdata,

  input  logic              load,
  input  logic              load_tsel,
  output logic [11:1][11:0] loop_limit,
  output logic [10:0]       loop_esc_code,
  output logic [10:0]       loop_esc_mask,
  output logic              loop_esc_valid,
  output logic [11:1]       loop_esc_len_oh,

  input  logic              view_tsel,
  output logic [11:1][6:0]  view_first_index,
  output logic [11:1][11:0] view_first_code,
  output logic [11:1]       view_esc_len_oh,

  input  logic              sym_tsel,
  output logic [63:0][7:0]  sym_value
);

  logic [11:0] limit_q       [2][1:11];
  logic [6:0]  first_index_q [2][1:11];
  logic [10:0] esc_code_q    [2];
  logic [3:0]  esc_len_q     [2];
  logic [7:0]  symbol_q      [2][64];

  logic [11:1]       esc_len_oh [2];
  logic [10:0]       esc_mask   [2];
  logic [11:1][11:0] limit_sel;
  logic              active_clk;

  // ----------------------------------------------------------
  // Table copies, one clock gate per word
  // ----------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_copy

    for (genvar w = 0; w < 11; w++) begin : g_limit_word
      logic        word_clk;
      logic [11:0] limit_word_q;
      logic [6:0]  first_index_word_q;

      wdc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((tbl_we && (tbl_addr == 6'(32*c + w))) || reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          limit_word_q       <= '0;
          first_index_word_q <= '0;
        end else begin
          limit_word_q       <= tbl_wdata[11:0];
          first_index_word_q <= tbl_wdata[22:16];
        end
      end

      assign limit_q[c][w+1]       = limit_word_q;
      assign first_index_q[c][w+1] = first_index_word_q;
    end

    if (1) begin : g_escape_word
      logic        word_clk;
      logic [10:0] esc_code_word_q;
      logic [3:0]  esc_len_word_q;

      wdc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((tbl_we && (tbl_addr == 6'(32*c + 11))) || reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          esc_code_word_q <= '0;
          esc_len_word_q  <= '0;
        end else begin
          esc_code_word_q <= tbl_wdata[10:0];
          esc_len_word_q  <= tbl_wdata[19:16];
        end
      end

      assign esc_code_q[c] = esc_code_word_q;
      assign esc_len_q[c]  = esc_len_word_q;
    end

    for (genvar w = 0; w < 16; w++) begin : g_symbol_word
      logic        word_clk;
      logic [31:0] symbol_word_q;

      wdc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((tbl_we && (tbl_addr == 6'(32*c + 16 + w))) || reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          symbol_word_q <= '0;
        end else begin
          symbol_word_q <= tbl_wdata;
        end
      end

      for (genvar j = 0; j < 4; j++) begin : g_symbol
        assign symbol_q[c][4*w+j] = symbol_word_q[8*j +: 8];
      end
    end

  end

  // ----------------------------------------------------------
  // Escape length decode
  // ----------------------------------------------------------
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 1; e <= 11; e++) begin
        esc_len_oh[c][e]  = (esc_len_q[c] == 4'(e));
        esc_mask[c][11-e] = (esc_len_q[c] >= 4'(e));
      end
    end
  end

  // ----------------------------------------------------------
  // Loop copy, loaded when a tile enters the lanes
  // ----------------------------------------------------------
  // The lane loop compares against these flops, never against the
  // copy multiplexer, so the table select stays out of the loop.
  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      limit_sel[l] = limit_q[load_tsel][l];
    end
  end

  wdc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      loop_limit      <= '0;
      loop_esc_code   <= '0;
      loop_esc_mask   <= '0;
      loop_esc_valid  <= 1'b0;
      loop_esc_len_oh <= '0;
    end else begin
      loop_limit      <= limit_sel;
      loop_esc_code   <= esc_code_q[load_tsel] & esc_mask[load_tsel];
      loop_esc_mask   <= esc_mask[load_tsel];
      loop_esc_valid  <= |esc_len_oh[load_tsel];
      loop_esc_len_oh <= esc_len_oh[load_tsel];
    end
  end

  // ----------------------------------------------------------
  // Index view for the stage after the loop
  // ----------------------------------------------------------
  // First code of length L is limit[L-1] right-aligned to L bits.
  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      view_first_index[l] = first_index_q[view_tsel][l];
      if (l == 1) begin
        view_first_code[l] = '0;
      end else begin
        view_first_code[l] = limit_q[view_tsel][l-1] >> (11 - l);
      end
    end
    view_esc_len_oh = esc_len_oh[view_tsel];
  end

  // ----------------------------------------------------------
  // Symbol view for the weight lookup
  // ----------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      sym_value[s] = symbol_q[sym_tsel][s];
    end
  end

endmodule
