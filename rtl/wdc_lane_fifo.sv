// ============================================================
// wdc_lane_fifo.sv  Word FIFO feeding one decode lane
// ============================================================

module wdc_lane_fifo #(
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [7:0]            start_addr,
  input  logic                  start_fill,
  input  logic [1:0][63:0]      start_words,
  input  logic                  clear,
  input  logic                  issue,
  input  logic                  push,
  input  logic [63:0]           push_data,
  input  logic                  pop,
  input  logic                  take,

  output logic [7:0]            rd_addr,
  output logic                  want,
  output logic                  head_valid,
  output logic                  full,
  output logic [DEPTH-1:0][63:0] words
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]  reserved_q;
  logic [COUNT_BITS-1:0]  count_q;
  logic [COUNT_BITS-1:0]  start_count;
  logic [7:0]             addr_q;
  logic [DEPTH-1:0][63:0] entry_q;
  logic [63:0]            push_swapped;
  logic [DEPTH-1:0]       write;

  // ----------------------------------------------------------
  // Byte order
  // ----------------------------------------------------------
  // Byte 0 of the memory word is the first byte of the stream.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      push_swapped[63-8*b -: 8] = push_data[8*b +: 8];
    end
  end

  // ----------------------------------------------------------
  // Read address and reservations
  // ----------------------------------------------------------
  // A start may hand over two words already read, which then
  // count as held.
  assign start_count = start_fill ? COUNT_BITS'(2) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      addr_q <= '0;
    end else if (start) begin
      addr_q <= start_addr;
    end else if (issue) begin
      addr_q <= addr_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_q <= '0;
    end else if (start) begin
      reserved_q <= start_count;
    end else if (clear || take) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + COUNT_BITS'(issue) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= start_count;
    end else if (clear || take) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign rd_addr    = addr_q;
  assign want       = (reserved_q != COUNT_BITS'(DEPTH));
  assign head_valid = (count_q != '0);
  assign full       = (count_q == COUNT_BITS'(DEPTH));
  assign words      = entry_q;

  // ----------------------------------------------------------
  // Entries, head first
  // ----------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] next_word;
    logic [63:0] word_q;
    logic        shift_in;
    logic        push_in;
    logic        entry_clk;

    assign shift_in = pop && (count_q > COUNT_BITS'(i + 1));
    assign push_in  = push && (count_q == COUNT_BITS'(pop ? i + 1 : i));

    if (i < 2) begin : g_start
      assign write[i] = (start && start_fill) || shift_in || push_in;
    end else begin : g_plain
      assign write[i] = shift_in || push_in;
    end

    always_comb begin
      if (start) begin
        next_word = (i < 2) ? start_words[i % 2] : 64'd0;
      end else if (shift_in) begin
        next_word = entry_q[(i + 1) % DEPTH];
      end else begin
        next_word = push_swapped;
      end
    end

    wdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        word_q <= '0;
      end else begin
        word_q <= next_word;
      end
    end

    assign entry_q[i] = word_q;
  end

endmodule
