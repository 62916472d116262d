// ============================================================
// wdc_hdr_parser.sv  Tile header reader and substream layout
// ============================================================

module wdc_hdr_parser (
  input  logic            clk,
  input  logic            reset,

  input  logic            start,
  input  logic [6:0]      units,

  output logic            rd_req,
  output logic [7:0]      rd_addr,
  input  logic            rd_valid,
  input  logic            rd_word,
  input  logic [63:0]     rd_data,

  output logic            busy,
  output logic            done,
  output logic [3:0][15:0] length,
  output logic            raw,
  output logic            err,
  output logic [3:0][7:0] start_addr
);

  typedef enum logic [2:0] {
    IDLE,
    READ0,
    READ1,
    WAIT,
    SUM1,
    SUM2,
    CHECK
  } state_t;

  state_t      state_q;
  logic [6:0]  units_q;
  logic [3:0][10:0] words_q;
  logic [12:0] start1_q;
  logic [12:0] start2_q;
  logic [12:0] start3_q;
  logic [12:0] end_q;
  logic        word1_seen_q;
  logic [3:0][10:0] words;
  logic [12:0] need_units;

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE    : state_q <= start ? READ0 : IDLE;
        READ0   : state_q <= READ1;
        READ1   : state_q <= WAIT;
        WAIT    : state_q <= word1_seen_q ? SUM1 : WAIT;
        SUM1    : state_q <= SUM2;
        SUM2    : state_q <= CHECK;
        default : state_q <= IDLE;
      endcase
    end
  end

  assign busy    = (state_q != IDLE);
  assign done    = (state_q == CHECK);
  assign rd_req  = (state_q == READ0) || (state_q == READ1);
  assign rd_addr = {7'd0, state_q == READ1};

  always_ff @(posedge clk) begin
    if (reset) begin
      units_q <= '0;
    end else if (start && (state_q == IDLE)) begin
      units_q <= units;
    end
  end

  // ----------------------------------------------------------
  // Header words
  // ----------------------------------------------------------
  // Word 0 holds the four lengths; word 1 holds the raw flag in
  // bit 0 and must be zero elsewhere.
  always_ff @(posedge clk) begin
    if (reset) begin
      length       <= '0;
      raw          <= 1'b0;
      word1_seen_q <= 1'b0;
    end else if (state_q == IDLE) begin
      word1_seen_q <= 1'b0;
    end else if (rd_valid && !rd_word) begin
      for (int k = 0; k < 4; k++) begin
        length[k] <= rd_data[16*k +: 16];
      end
    end else if (rd_valid && rd_word) begin
      raw          <= rd_data[0];
      word1_seen_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------
  // Substream starts in 64-bit words
  // ----------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      words[k] = 11'((17'(length[k]) + 17'd63) >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_q  <= '0;
      start1_q <= '0;
      start2_q <= '0;
      start3_q <= '0;
      end_q    <= '0;
    end else if (state_q == SUM1) begin
      words_q  <= words;
      start1_q <= 13'd2 + 13'(words[0]);
    end else if (state_q == SUM2) begin
      start2_q <= start1_q + 13'(words_q[1]);
      start3_q <= start1_q + 13'(words_q[1]) + 13'(words_q[2]);
      end_q    <= start1_q + 13'(words_q[1]) + 13'(words_q[2]) + 13'(words_q[3]);
    end
  end

  assign need_units = (end_q + 13'd1) >> 1;

  assign start_addr[0] = 8'd2;
  assign start_addr[1] = start1_q[7:0];
  assign start_addr[2] = start2_q[7:0];
  assign start_addr[3] = start3_q[7:0];

  // ----------------------------------------------------------
  // Format checks
  // ----------------------------------------------------------
  logic reserved_err_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_err_q <= 1'b0;
    end else if (state_q == IDLE) begin
      reserved_err_q <= 1'b0;
    end else if (rd_valid && rd_word) begin
      reserved_err_q <= (rd_data[63:1] != 63'd0);
    end
  end

  assign err = reserved_err_q || (need_units > 13'(units_q));

endmodule
