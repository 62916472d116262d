// ============================================================
// wdc_lane.sv  Decode lane with one-symbol-per-cycle window
// ============================================================

module wdc_lane (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Loop control, from flops in the decode control
  input  logic              en_coded,
  input  logic              en_raw,
  input  logic              en_hold,
  input  logic              en_load,
  input  logic              en_symbol,
  output logic              enough,

  // Loop copy of the code table
  input  logic [11:1][11:0] loop_limit,
  input  logic [10:0]       loop_esc_code,
  input  logic [10:0]       loop_esc_mask,
  input  logic              loop_esc_valid,
  input  logic [11:1]       loop_esc_len_oh,

  // Word FIFO of the tile in the lanes
  input  logic              cur_clear,
  input  logic              cur_issue,
  input  logic              cur_push,
  input  logic [63:0]       cur_data,
  output logic [7:0]        cur_addr,
  output logic              cur_want,

  // Word FIFO of the next tile
  input  logic              next_start,
  input  logic [7:0]        next_start_addr,
  input  logic              next_issue,
  input  logic              next_push,
  input  logic [63:0]       next_data,
  output logic [7:0]        next_addr,
  output logic              next_want,
  output logic              next_full,

  // Index stage
  input  logic              s1_valid,
  input  logic              s1_raw,
  input  logic [11:1][6:0]  view_first_index,
  input  logic [11:1][11:0] view_first_code,
  input  logic [11:1]       view_esc_len_oh,

  // Lookup and packing
  input  logic              s2_valid,
  input  logic              s2_first,
  input  logic [15:0]       s2_length,
  input  logic              s3_valid,
  input  logic              s3_word_end,
  input  logic [63:0][7:0]  sym_value,
  output logic              err,
  input  logic              hold_shift,
  input  logic [127:0]      hold_in,
  output logic [127:0]      hold_word
);

  // ----------------------------------------------------------
  // Word FIFOs
  // ----------------------------------------------------------
  // The next tile's FIFO holds four words. The window takes the
  // first two when the tile starts and the current FIFO the other
  // two, with the read address.
  logic             refill;
  logic             cur_head_valid;
  logic [2:0][63:0] cur_words;
  logic [63:0]      cur_head;
  logic [3:0][63:0] next_words;

  wdc_lane_fifo #(
    .DEPTH (3)
  ) u_cur_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (en_load),
    .start_addr  (next_addr),
    .start_fill  (1'b1),
    .start_words (next_words[3:2]),
    .clear       (cur_clear),
    .issue       (cur_issue),
    .push        (cur_push),
    .push_data   (cur_data),
    .pop         (refill),
    .take        (1'b0),
    .rd_addr     (cur_addr),
    .want        (cur_want),
    .head_valid  (cur_head_valid),
    .full        (),
    .words       (cur_words)
  );

  wdc_lane_fifo #(
    .DEPTH (4)
  ) u_next_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (next_start),
    .start_addr  (next_start_addr),
    .start_fill  (1'b0),
    .start_words ('0),
    .clear       (1'b0),
    .issue       (next_issue),
    .push        (next_push),
    .push_data   (next_data),
    .pop         (1'b0),
    .take        (en_load),
    .rd_addr     (next_addr),
    .want        (next_want),
    .head_valid  (),
    .full        (next_full),
    .words       (next_words)
  );

  assign cur_head = cur_words[0];

  // ----------------------------------------------------------
  // Bit window loop
  // ----------------------------------------------------------
  // window_q holds the next bits of the substream left-justified,
  // count_q says how many of them are valid.
  logic [127:0] window_q;
  logic [7:0]   count_q;
  logic [10:0]  top_bits;
  logic [11:1]  below;
  logic         esc_match;
  logic [11:1]  len_oh;
  logic [11:1]  esc_shift_en;
  logic         use_code;
  logic [127:0] code_window;
  logic [7:0]   code_count;
  logic         code_low;
  logic [127:0] alt_window;
  logic [7:0]   alt_count;
  logic         alt_low;
  logic         en_run;
  logic         count_low_q;
  logic [63:0]  refill_word;
  logic [127:0] fill_bits;
  logic [127:0] merged;
  logic [7:0]   count_merged;
  logic [127:0] preload;
  logic [127:0] window_next;
  logic [7:0]   count_next;
  logic         count_low_next;
  logic         window_clk;

  assign top_bits = window_q[127:117];
  assign en_run   = en_coded || en_raw || en_hold;

  // Compare with every limit and the escape code
  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      below[l] = ({1'b0, top_bits} < loop_limit[l]);
    end
  end

  assign esc_match = loop_esc_valid && ((top_bits & loop_esc_mask) == loop_esc_code);

  // One-hot length, an invalid code is taken as 11 bits
  always_comb begin
    len_oh[1] = below[1];
    for (int l = 2; l <= 10; l++) begin
      len_oh[l] = below[l] && !below[l-1];
    end
    len_oh[11] = !below[10];
  end

  // A code shifts by its length. Escapes, raw bytes, stalls and
  // loads use selects that come from flops, so the escape compare
  // only steers the last multiplexer.
  assign use_code = en_coded && !esc_match;

  always_comb begin
    for (int l = 1; l <= 11; l++) begin
      esc_shift_en[l] = loop_esc_len_oh[l] && en_coded;
    end
  end

  // Refill from the FIFO head when fewer than 64 bits remain
  assign refill       = count_low_q && cur_head_valid && en_run;
  assign refill_word  = cur_head & {64{refill}};
  assign fill_bits    = {refill_word, 64'd0} >> count_q[5:0];
  assign merged       = window_q | fill_bits;
  assign count_merged = {count_q[7], count_q[6] || refill, count_q[5:0]};

  // First two words of the next tile
  assign preload = {next_words[0], next_words[1]};

  // Shift by the selected length, no binary shifter. The low flag
  // is selected like the count, so the next refill starts at a flop.
  always_comb begin
    code_window = '0;
    code_count  = '0;
    code_low    = 1'b0;
    for (int l = 1; l <= 11; l++) begin
      code_window = code_window | ({128{len_oh[l]}} & (merged << l));
      code_count  = code_count | ({8{len_oh[l]}} & (count_merged - 8'(l)));
      code_low    = code_low | (len_oh[l] && ((count_merged - 8'(l)) < 8'd64));
    end
  end

  always_comb begin
    alt_window = en_load ? preload : 128'd0;
    alt_count  = en_load ? 8'd128 : 8'd0;
    alt_low    = 1'b0;
    alt_window = alt_window | ({128{en_hold}} & merged);
    alt_count  = alt_count | ({8{en_hold}} & count_merged);
    alt_low    = alt_low | (en_hold && (count_merged < 8'd64));
    alt_window = alt_window | ({128{en_raw}} & (merged << 8));
    alt_count  = alt_count | ({8{en_raw}} & (count_merged - 8'd8));
    alt_low    = alt_low | (en_raw && ((count_merged - 8'd8) < 8'd64));
    for (int e = 1; e <= 11; e++) begin
      alt_window = alt_window | ({128{esc_shift_en[e]}} & (merged << (e + 8)));
      alt_count  = alt_count | ({8{esc_shift_en[e]}} & (count_merged - 8'(e + 8)));
      alt_low    = alt_low | (esc_shift_en[e] && ((count_merged - 8'(e + 8)) < 8'd64));
    end
  end

  assign window_next    = use_code ? code_window : alt_window;
  assign count_next     = use_code ? code_count : alt_count;
  assign count_low_next = use_code ? code_low : alt_low;

  wdc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (en_run || en_load || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_q    <= '0;
      count_q     <= '0;
      count_low_q <= 1'b1;
    end else begin
      window_q    <= window_next;
      count_q     <= count_next;
      count_low_q <= count_low_next;
    end
  end

  // Enough bits for the next cycle. The symbol of this cycle is
  // taken as 19 bits, so the stall never waits for the compare.
  always_comb begin
    if (en_load || refill) begin
      enough = 1'b1;
    end else if (en_coded || en_raw) begin
      enough = (count_q >= 8'd38);
    end else begin
      enough = (count_q >= 8'd19);
    end
  end

  // ----------------------------------------------------------
  // Symbol register
  // ----------------------------------------------------------
  logic [18:0] s1_bits_q;
  logic [11:1] s1_len_oh_q;
  logic        s1_esc_q;
  logic        s1_below11_q;
  logic        s1_clk;

  wdc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (en_symbol || reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (reset) begin
      s1_bits_q    <= '0;
      s1_len_oh_q  <= '0;
      s1_esc_q     <= 1'b0;
      s1_below11_q <= 1'b0;
    end else begin
      s1_bits_q    <= window_q[127:109];
      s1_len_oh_q  <= len_oh;
      s1_esc_q     <= esc_match;
      s1_below11_q <= below[11];
    end
  end

  // ----------------------------------------------------------
  // Index stage
  // ----------------------------------------------------------
  logic [10:0] s1_top;
  logic [10:0] code;
  logic [6:0]  first_index;
  logic [11:0] first_code;
  logic [7:0]  esc_literal;
  logic [4:0]  code_length;
  logic [4:0]  esc_length;
  logic [4:0]  used_bits;
  logic        s1_bad;

  assign s1_top = s1_bits_q[18:8];

  always_comb begin
    code        = '0;
    first_index = '0;
    first_code  = '0;
    code_length = '0;
    esc_literal = '0;
    esc_length  = '0;
    for (int l = 1; l <= 11; l++) begin
      code        = code | ({11{s1_len_oh_q[l]}} & 11'(s1_top >> (11 - l)));
      first_index = first_index | ({7{s1_len_oh_q[l]}} & view_first_index[l]);
      first_code  = first_code | ({12{s1_len_oh_q[l]}} & view_first_code[l]);
      code_length = code_length | ({5{s1_len_oh_q[l]}} & 5'(l));
      esc_literal = esc_literal | ({8{view_esc_len_oh[l]}} & s1_bits_q[18-l -: 8]);
      esc_length  = esc_length | ({5{view_esc_len_oh[l]}} & 5'(l + 8));
    end
  end

  always_comb begin
    if (s1_raw) begin
      used_bits = 5'd8;
    end else if (s1_esc_q) begin
      used_bits = esc_length;
    end else begin
      used_bits = code_length;
    end
  end

  assign s1_bad = !s1_raw && !s1_below11_q;

  logic [10:0] s2_code_q;
  logic [6:0]  s2_first_index_q;
  logic [11:0] s2_first_code_q;
  logic [7:0]  s2_literal_q;
  logic        s2_is_literal_q;
  logic        s2_bad_q;
  logic [4:0]  s2_used_q;
  logic        s2_clk;

  wdc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (reset) begin
      s2_code_q        <= '0;
      s2_first_index_q <= '0;
      s2_first_code_q  <= '0;
      s2_literal_q     <= '0;
      s2_is_literal_q  <= 1'b0;
      s2_bad_q         <= 1'b0;
      s2_used_q        <= '0;
    end else begin
      s2_code_q        <= code;
      s2_first_index_q <= first_index;
      s2_first_code_q  <= first_code;
      s2_literal_q     <= s1_raw ? s1_bits_q[18:11] : esc_literal;
      s2_is_literal_q  <= s1_raw || s1_esc_q;
      s2_bad_q         <= s1_bad;
      s2_used_q        <= used_bits;
    end
  end

  // ----------------------------------------------------------
  // Symbol index
  // ----------------------------------------------------------
  logic [12:0] index;
  logic        index_bad;
  logic [16:0] remain_q;
  logic [16:0] remain_base;
  logic [16:0] remain_next;
  logic [5:0]  s3_index_q;
  logic [7:0]  s3_literal_q;
  logic        s3_is_literal_q;
  logic        s3_err_q;
  logic        s3_clk;

  assign index       = {6'd0, s2_first_index_q} + {2'd0, s2_code_q} - {1'b0, s2_first_code_q};
  assign index_bad   = !s2_is_literal_q && (index[12:6] != 7'd0);
  assign remain_base = s2_first ? {1'b0, s2_length} : remain_q;
  assign remain_next = remain_base - {12'd0, s2_used_q};

  wdc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // A negative remainder means the symbols ran past the substream
  always_ff @(posedge s3_clk) begin
    if (reset) begin
      remain_q        <= '0;
      s3_index_q      <= '0;
      s3_literal_q    <= '0;
      s3_is_literal_q <= 1'b0;
      s3_err_q        <= 1'b0;
    end else begin
      remain_q        <= remain_next;
      s3_index_q      <= index[5:0];
      s3_literal_q    <= s2_literal_q;
      s3_is_literal_q <= s2_is_literal_q;
      s3_err_q        <= s2_bad_q || index_bad || remain_next[16];
    end
  end

  // ----------------------------------------------------------
  // Weight lookup and packing
  // ----------------------------------------------------------
  logic [7:0]   weight;
  logic [127:0] pack_q;
  logic [127:0] hold_q;
  logic         pack_clk;
  logic         hold_load;
  logic         hold_clk;

  assign weight = s3_is_literal_q ? s3_literal_q : sym_value[s3_index_q];

  wdc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (s3_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  assign hold_load = s3_valid && s3_word_end;

  wdc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || hold_shift || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Weight 16b+i lands in bits 8i+7:8i after 16 shifts
  always_ff @(posedge pack_clk) begin
    if (reset) begin
      pack_q <= '0;
    end else begin
      pack_q <= {weight, pack_q[127:8]};
    end
  end

  // The four hold registers form a chain that lane 0 writes out
  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold_q <= '0;
    end else if (hold_load) begin
      hold_q <= {weight, pack_q[127:8]};
    end else begin
      hold_q <= hold_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err <= 1'b0;
    end else begin
      err <= s3_valid && s3_err_q;
    end
  end

  assign hold_word = hold_q;

endmodule
