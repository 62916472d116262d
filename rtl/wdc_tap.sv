// ============================================================
// wdc_tap.sv  JTAG TAP with IDCODE, BYPASS and BIST registers
// ============================================================

module wdc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST control and status
  output logic        bist_start,
  input  logic [7:0]  bist_done,
  input  logic [31:0] bist_fail
);

  import wdc_pkg::*;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  // ----------------------------------------------------------
  // Controller
  // ----------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ----------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'b0001;
      ir_q       <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // ----------------------------------------------------------
  // BIST status crossing
  // ----------------------------------------------------------
  // Fail bits of an engine are taken only while its done flag, which
  // rises after them, is seen through the synchronizer.
  logic [7:0]  done_sync;
  logic [39:0] status_word;

  wdc_sync #(.WIDTH(8), .ASYNC_RESET(1'b1)) u_done_sync (
    .clk   (tck),
    .reset (~trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_comb begin
    status_word[7:0] = done_sync;
    for (int e = 0; e < 8; e++) begin
      status_word[8 + 4 * e +: 4] = bist_fail[4 * e +: 4] & {4{done_sync[e]}};
    end
  end

  // ----------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------
  logic [39:0] dr_shift_q;
  logic        start_q;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        dr_out;

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_ctrl   = (ir_q == IR_MBIST_CTRL);
  assign select_status = (ir_q == IR_MBIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
      start_q    <= 1'b0;
    end else begin
      if (state_q == CAPTURE_DR) begin
        if (select_idcode) begin
          dr_shift_q <= {8'd0, JTAG_IDCODE};
        end else if (select_ctrl) begin
          dr_shift_q <= {39'd0, start_q};
        end else if (select_status) begin
          dr_shift_q <= status_word;
        end else begin
          dr_shift_q <= '0;
        end
      end else if (state_q == SHIFT_DR) begin
        if (select_idcode) begin
          dr_shift_q <= {8'd0, tdi, dr_shift_q[31:1]};
        end else if (select_status) begin
          dr_shift_q <= {tdi, dr_shift_q[39:1]};
        end else begin
          dr_shift_q <= {39'd0, tdi};
        end
      end
      if (state_q == TEST_LOGIC_RESET) begin
        start_q <= 1'b0;
      end else if (state_q == UPDATE_DR && select_ctrl) begin
        start_q <= dr_shift_q[0];
      end
    end
  end

  assign bist_start = start_q;

  // ----------------------------------------------------------
  // TDO on the falling edge
  // ----------------------------------------------------------
  logic tdo_q;

  assign dr_out = dr_shift_q[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
